# ============================================================================
# clock_fault.tcl
# SRAM clock pin moved behind another unit's gate
# ============================================================================

set check clock_fault
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

setting build_dir     $root_dir/build
setting slice_netlist [handed_over pea_slice v]
setting fault_dir     $report_dir
setting sram          u_store.u_sram.u_macro
setting clock_pin     A_CLK
setting gate          u_seq.u_gate_reply.u_cell
setting gate_output   GCLK
refuse_unknown_settings

# ----------------------------------------------------------------------------
# Nets of the move
# ----------------------------------------------------------------------------
if {[catch {
    set netlist [read_flat_netlist $slice_netlist pea_slice]
    set pins    [dict get $netlist pins]
    foreach instance [list $sram $gate] {
        if {![dict exists $pins $instance]} {
            error "no instance $instance in $slice_netlist"
        }
    }
    set old_net [dict get $pins $sram $clock_pin]
    set new_net [dict get $pins $gate $gate_output]
} message]} {
    puts "$check: FAIL  input  $message"
    exit 2
}

# ----------------------------------------------------------------------------
# Copy with the clock pin moved
# ----------------------------------------------------------------------------
# The text is edited inside the SRAM's own statement, so every other
# connection stays as written.
proc written_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

proc quoted {text} {
    regsub -all {[][\\.$()*+?^{}|]} $text {\\&}
}

set in [open $slice_netlist]
set text [read $in]
close $in

set name_pattern [string trimright [quoted [written_name $sram]]]
if {![regexp -indices "\\s${name_pattern}\\s*\\(\[^;\]*;" $text found]} {
    puts "$check: FAIL  input  the statement of $sram was not found in $slice_netlist"
    exit 2
}
lassign $found start end
set statement [string range $text $start $end]
set pattern "\\.$clock_pin\\(\\s*[string trimright [quoted [written_name $old_net]]]\\s*\\)"
set replacement [string map {\\ \\\\ & \\&} ".$clock_pin\([written_name $new_net])"]
set moved [regsub -all $pattern $statement $replacement statement]
if {$moved != 1} {
    puts "$check: FAIL  input  $moved connections of $sram/$clock_pin to $old_net were found, not one"
    exit 2
}

file mkdir $fault_dir
set path [file join $fault_dir pea_slice_gate_moved.v]
set out [open $path w]
puts -nonewline $out [string replace $text $start $end $statement]
close $out

note "$sram/$clock_pin moved from $old_net to $new_net, the $gate_output of $gate"
note "written $path"
finish clock_fault
