# ============================================================================
# slice_view_faults.tcl
# Wrong slice timing views that the view check must fail on
# ============================================================================

set check faults
source [file join [file dirname [info script]] lib.tcl]

setting build_dir  $root_dir/build
setting corner     slow
setting fault_dir  $report_dir
setting view_lib   $build_dir/handoff/pea_slice/pea_slice_$corner.lib
setting arc_pin    {m_axis_tdata[5]}
setting arc_ns     0.300
setting reset_pin  rst_n
refuse_unknown_settings

file mkdir $fault_dir

proc read_lines {path} {
    set in [open [need_file $path]]
    set text [read $in]
    close $in
    split $text \n
}

proc write_lines {path lines} {
    set out [open $path w]
    puts -nonewline $out [join $lines \n]
    close $out
}

# The timing groups of a pin as {first last related type} line ranges, found
# by brace depth
proc timing_groups {lines pin} {
    set groups {}
    set depth  0
    set in_pin 0
    set start  -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("?([^")]*)"?\)\s*\{} $line -> name]} {
            set in_pin [expr {$name eq $pin}]
            set pin_depth $depth
        }
        if {$in_pin && $start < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set start $index
            set group_depth $depth
            set related ""
            set type ""
        }
        if {$start >= 0} {
            regexp {related_pin : "([^"]*)"} $line -> related
            regexp {timing_type : (\w+);} $line -> type
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$start >= 0 && $depth == $group_depth} {
            lappend groups [list $start $index $related $type]
            set start -1
        }
        if {$in_pin && $depth == $pin_depth} {
            set in_pin 0
        }
    }
    return $groups
}

set lines [read_lines $view_lib]
set stem  [file join $fault_dir [file rootname [file tail $view_lib]]]

# ----------------------------------------------------------------------------
# One data arc later
# ----------------------------------------------------------------------------
# Every delay value of the clk arcs of one output, early and late, grows by
# arc_ns. Transitions stay.
set changed 0
set tables  0
set moved   $lines
foreach group [timing_groups $lines $arc_pin] {
    lassign $group first last related type
    if {$related ne "clk" || $type ne "rising_edge"} {
        continue
    }
    set in_delay 0
    for {set index $first} {$index <= $last} {incr index} {
        set line [lindex $moved $index]
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set in_delay 1
            incr tables
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set in_delay 0
        } elseif {$in_delay && [regexp {"([^"]*)"} $line quoted row]} {
            set shifted [lmap value [split $row ,] {
                incr changed
                format %.5f [expr {$value + $arc_ns}]
            }]
            lset moved $index [string map [list $quoted "\"[join $shifted ,]\""] $line]
        }
    }
}
write_lines ${stem}_arc.lib $moved
verdict moved_arc [expr {$tables >= 2 && $changed > 0}] \
    "clk to $arc_pin $arc_ns ns later in $tables delay tables, $changed values, ${stem}_arc.lib"

# ----------------------------------------------------------------------------
# No arcs from the reset to the outputs
# ----------------------------------------------------------------------------
# Every combinational timing group whose related pin is reset_pin goes, as in
# a view written without the clear arcs.
set removed {}
foreach pin [lmap line $lines { expr {[regexp {^\s*pin\("?([^")]*)"?\)\s*\{} $line -> name] ? $name : [continue]} }] {
    foreach group [timing_groups $lines $pin] {
        lassign $group first last related type
        if {$related eq $reset_pin && $type eq "combinational"} {
            lappend removed [list $first $last $pin]
        }
    }
}
set kept $lines
foreach group [lsort -integer -decreasing -index 0 $removed] {
    lassign $group first last
    set kept [lreplace $kept $first $last]
}
write_lines ${stem}_no_$reset_pin.lib $kept
set outputs [lsort -unique [lmap group $removed { lindex $group 2 }]]
verdict removed_arcs [expr {[llength $removed] > 0}] \
    "[llength $removed] timing groups from $reset_pin removed, at [join $outputs {, }], ${stem}_no_$reset_pin.lib"

# ----------------------------------------------------------------------------
# Exception bounds too small
# ----------------------------------------------------------------------------
# Latest clock arrivals of 0.1 ns, far under the slice's, bound the worst
# paths from rst_n and presetn too tightly for the hand-off view.
set low_bound 0.100
set out [open ${stem}_low.latest w]
puts $out [list clk $low_bound]
puts $out [list pclk $low_bound]
close $out
verdict low_bounds 1 "latest clk and pclk arrivals of $low_bound ns, ${stem}_low.latest"

finish slice_view_faults
