# ============================================================================
# grade_paths.tcl
# Failing endpoints of a slice layout by class
# ============================================================================

source [file join [file dirname [info script]] pea_slice setup.tcl]

set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set out_dir  $::env(FLOW_OUT)
set margin   [expr {[info exists ::env(FLOW_MARGIN)] ? $::env(FLOW_MARGIN) : 0.0}]
set corners  [list $corner]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Functional mode as sign-off reads it: scan_en and test_mode held at 0.
read_timing_views
read_db $::env(FLOW_START)
set ::env(PEA_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set spef $out_dir/[file tail [file rootname $::env(FLOW_START)]]_$corner.spef
write_corner_spef [file rootname $::env(FLOW_START)].spef $corner $spef
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc path_class {start end} {
    if {[string match "u_pemem*.u_macro/*" $start]} {
        return pe_sram_read
    }
    if {[string match "u_store.u_sram.u_macro/*" $start] || [string match "u_store.ir*" $start]} {
        return store_read_and_ir
    }
    if {[string match "*.u_macro/*" $start]} {
        return stage_sram_read
    }
    if {[string match "*.u_macro/*" $end]} {
        return sram_input
    }
    if {[string match "u_tile*" $start] || [string match "u_tile*" $end]} {
        return tile_port
    }
    return rest
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $margin]
set classes {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict lappend classes [path_class $start $end] [list $slack $start $end $path]
}

set report [open $out_dir/classes_$corner.rpt w]
puts $report [format "endpoints with setup slack below %.3f ns at %s, %s" $margin $corner $::env(FLOW_SDC)]
puts $report [format "%-20s %9s %11s %11s" class endpoints "worst (ns)" "total (ns)"]
foreach class {pe_sram_read store_read_and_ir stage_sram_read sram_input tile_port rest} {
    if {![dict exists $classes $class]} {
        puts $report [format "%-20s %9d %11s %11s" $class 0 - -]
        continue
    }
    set rows  [lsort -real -index 0 [dict get $classes $class]]
    set total [tcl::mathop::+ {*}[lmap row $rows { expr {min(0.0, [lindex $row 0])} }]]
    puts $report [format "%-20s %9d %11.3f %11.3f" $class [llength $rows] [lindex $rows 0 0] $total]
}
puts $report ""
foreach class [dict keys $classes] {
    puts $report "$class"
    foreach row [lsort -real -index 0 [dict get $classes $class]] {
        puts $report [format "  %8.3f  %s -> %s" {*}[lrange $row 0 2]]
    }
}
close $report

# Worst path of each class, clock paths expanded
proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return $object
}

set detail [open $out_dir/worst_paths_$corner.rpt w]
close $detail
foreach class [dict keys $classes] {
    set row [lindex [lsort -real -index 0 [dict get $classes $class]] 0]
    set end [lindex $row 2]
    set start [lindex $row 1]
    set text "\n===== $class: [lindex $row 1] -> $end\n"
    set file [open $out_dir/worst_paths_$corner.rpt a]
    puts $file $text
    close $file
    report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
        -format full_clock_expanded -fields {cap slew fanout} -digits 3 >> $out_dir/worst_paths_$corner.rpt
}
puts "grade_paths: [llength $paths] endpoints below $margin ns, report in $out_dir"
