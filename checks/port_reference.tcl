# ============================================================================
# port_reference.tcl
# Port slack with the project's and the resolved constraints
# ============================================================================

set check port_reference
source [file join [file dirname [info script]] lib.tcl]

setting level        pea_tile
setting final_dir    $root_dir/build/$level/final
setting tile_views   $root_dir/build/pea_tile/views
setting sdc          $root_dir/constraints/${level}_func.sdc
setting resolved_sdc ""
setting corner       slow
setting variant      project
setting role         time
setting corners      {slow typ fast}
setting tolerance_ns 0.100
refuse_unknown_settings

set mode [file rootname [file tail $sdc]]

proc slack_table {mode corner variant} {
    file join $::report_dir $mode.$corner.$variant.slack
}

# The clock of the port's own delay, which launches at an input and
# captures at an output
proc port_clock {path direction} {
    set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    expr {$clock in {NULL ""} ? "none" : [get_name $clock]}
}

# ----------------------------------------------------------------------------
# Port slack at one corner
# ----------------------------------------------------------------------------
# One corner a session, as sign-off times them, because several corners in
# one session mix their clock latencies.
proc time_ports {} {
    global level final_dir tile_views sdc resolved_sdc corner variant mode

    set constraints [expr {$variant eq "resolved" ? $resolved_sdc : $sdc}]
    need_file $constraints
    need_file $final_dir/$level.odb

    read_cell_timing $corner
    if {$level eq "pea_slice"} {
        read_liberty [need_file $tile_views/pea_tile_$corner.lib]
    }
    read_db $final_dir/$level.odb
    read_spef [corner_spef $final_dir/$level.spef $corner]
    read_functional_sdc $constraints
    note "$mode $variant at $corner from $constraints"

    if {$variant eq "resolved"} {
        set text [read [open $constraints]]
        if {[string match "*source /opt/signoff/*" $text] || [string match "*at_mean_arrival*" $text]} {
            verdict resolved_form 0 "$constraints still sources the sign-off helper"
        }
    }

    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }

    set out [open [slack_table $mode $corner $variant] w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} kind {setup hold} {
            set worst "-"
            set clock none
            foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "-" || $slack < $worst} {
                    set worst $slack
                    set clock [port_clock $path $direction]
                }
            }
            puts $out [list $name $direction $kind $clock $worst]
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Comparison of the two tables at every corner
# ----------------------------------------------------------------------------
proc read_table {path} {
    need_file $path
    set table {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 5} {
            close $handle
            verdict table 0 "unread line in $path: $line"
            return $table
        }
        lassign $line port direction kind clock slack
        dict set table "$port $kind" [list "$clock $direction $kind" $slack]
    }
    close $handle
    if {[dict size $table] == 0} {
        verdict table 0 "$path holds no port"
    }
    return $table
}

proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

# A port can move by more than the two references' latencies differ, when
# its register shares more of the clock tree with one reference than with
# the other, because the common path's early and late difference is
# credited back. The median of each clock, direction and check is reported
# to show the shift that a reference register alone gives.
proc compare_corner {corner} {
    global mode tolerance_ns
    set project  [read_table [slack_table $mode $corner project]]
    set resolved [read_table [slack_table $mode $corner resolved]]

    set largest   0.0
    set where     ""
    set timed     0
    set one_sided {}
    set by_group  {}
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $resolved]]] {
        lassign [expr {[dict exists $project $key] ? [dict get $project $key] : "none absent"}] clock before
        lassign [expr {[dict exists $resolved $key] ? [dict get $resolved $key] : "none absent"}] other after
        if {$before eq "-" && $after eq "-"} {
            continue
        }
        if {![string is double -strict $before] || ![string is double -strict $after] || $clock ne $other} {
            lappend one_sided "$key ($clock $before, $other $after)"
            continue
        }
        incr timed
        set difference [expr {$after - $before}]
        dict lappend by_group $clock $difference
        if {abs($difference) >= $largest} {
            set largest [expr {abs($difference)}]
            set where   $key
        }
    }

    set shift 0.0
    set group ""
    dict for {name differences} $by_group {
        set offset [median $differences]
        if {abs($offset) >= abs($shift)} {
            set shift $offset
            set group $name
        }
    }
    verdict ${mode}_$corner [expr {$largest <= $tolerance_ns && [llength $one_sided] == 0}] \
        [format "largest difference %.4f ns at %s, largest median %+.4f ns at %s, %d port checks timed, limit %.3f" \
             $largest $where $shift $group $timed $tolerance_ns]
    if {[llength $one_sided]} {
        verdict ${mode}_${corner}_ports 0 "timed in one only or by another clock: [join [lrange $one_sided 0 9] {, }]"
    }
}

if {$role eq "time"} {
    time_ports
    finish $mode.$corner.$variant
}

foreach corner $corners {
    compare_corner $corner
}
finish $mode
