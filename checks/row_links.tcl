# ============================================================================
# row_links.tcl
# Links between abutted slices, with neighbour clock skew
# ============================================================================

set check row_links
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] link_lib.tcl]

set sessions {view flat window}

setting build_dir           $root_dir/build
setting corner              slow
link_settings
setting slices              3
setting slice_netlist       $build_dir/handoff/pea_slice/pea_slice.v
setting slice_spef          $build_dir/handoff/pea_slice/pea_slice_$corner.spef
setting tile_view           $build_dir/pea_tile/views/pea_tile_$corner.lib
setting tile_netlist        $build_dir/handoff/pea_tile/pea_tile.v
setting tile_spef           $build_dir/handoff/pea_tile/pea_tile_$corner.spef
setting view_table          $report_dir/row_links_$corner.links
setting difference_limit_ns 0.100
refuse_unknown_settings

if {$session ni $sessions} {
    puts "$check: FAIL  settings  session is view, flat or window"
    exit 2
}
if {![string is integer -strict $slices] || $slices < 2} {
    puts "$check: FAIL  settings  slices must be 2 or more"
    exit 2
}
foreach value [list $skew_ns $period_ns $setup_uncertainty $hold_uncertainty $cell_derate $difference_limit_ns] {
    if {![string is double -strict $value]} {
        puts "$check: FAIL  settings  $value is not a number"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Row netlist
# ----------------------------------------------------------------------------
# Slices abutted west to east, each with a clock port of its own so that
# its clock can carry its own latency. Every slice pin that is not a link,
# the outer stream and mesh pins of the end slices included, goes to a row
# port of its own, named with the slice index, and is left unconstrained.
proc write_row {path ports} {
    set ::row_link_nets {}
    set ::row_wires {}
    foreach entry $::link_groups {
        lassign $entry group direction width driver load
        set net [string map {m_axis_t stream_ s_axis_t stream_ _e_out _east _w_out _west} $driver]
        set east_edge [expr {$direction eq "east" ? $driver : $load}]
        set west_edge [expr {$direction eq "east" ? $load : $driver}]
        dict set ::row_link_nets $east_edge [list $net 0]
        dict set ::row_link_nets $west_edge [list $net -1]
    }
    lassign [slice_instances $ports row_connection] row_ports declarations instances
    write_module $path "checks/row_links.tcl, a row of $::slices abutted slices" pea_row $row_ports \
        [list $declarations $::row_wires $instances]
}

# A link pin joins the net of its boundary, which the west slice declares
proc row_connection {index name width} {
    if {![dict exists $::row_link_nets $name]} {
        return ""
    }
    lassign [dict get $::row_link_nets $name] net offset
    set boundary [expr {$index + $offset}]
    if {$boundary < 0 || $boundary >= $::slices - 1} {
        return ""
    }
    if {$offset == 0} {
        set range [expr {$width == 0 ? "" : "\[[expr {$width - 1}]:0\] "}]
        lappend ::row_wires "  wire ${range}${net}_$boundary;"
    }
    return ".$name\(${net}_$boundary\)"
}

# ----------------------------------------------------------------------------
# Link slacks
# ----------------------------------------------------------------------------
# A view pin ends the path. In the flat row the link pins are hierarchical
# pins of one net, which the timer takes as a single point, so the path is
# found through the load pin and ends at a register inside.
proc link_slack {driver load kind} {
    if {$::session eq "flat"} {
        set ends [find_timing_paths -through [get_pins $load] -path_delay $kind]
    } else {
        set ends [find_timing_paths -through [get_pins $driver] -to [get_pins $load] -path_delay $kind]
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Every link pin must be there, and each driver must reach its load on one
# net
proc check_wiring {links} {
    set faults {}
    foreach link $links {
        lassign $link boundary group direction driver load
        set driver_pin [get_pins -quiet $driver]
        set load_pin   [get_pins -quiet $load]
        if {$driver_pin eq "" || $load_pin eq ""} {
            lappend faults "$driver -> $load: pin missing"
            continue
        }
        if {[get_property $driver_pin direction] ne "output" || [get_property $load_pin direction] ne "input"} {
            lappend faults "$driver -> $load: wrong direction"
            continue
        }
        set driver_net [get_full_name [get_nets -of_objects $driver_pin]]
        set load_net   [get_full_name [get_nets -of_objects $load_pin]]
        if {$driver_net ne $load_net} {
            lappend faults "$driver -> $load: on nets $driver_net and $load_net"
        }
    }
    return $faults
}

# Every link at the applied skew as
# {boundary group direction driver load setup hold}
proc time_links {links} {
    set rows {}
    foreach link $links {
        lassign $link boundary group direction driver load
        lappend rows [list $boundary $group $direction $driver $load \
            [link_slack $driver $load max] [link_slack $driver $load min]]
    }
    return $rows
}

proc untimed_links {rows} {
    set missing {}
    foreach row $rows {
        if {[lindex $row 5] eq "" || [lindex $row 6] eq ""} {
            lappend missing "[lindex $row 3] -> [lindex $row 4]"
        }
    }
    return $missing
}

# The skew k moves the capture clock of an east link later, so its setup
# slack grows by k and its hold slack shrinks by k. A west link moves the
# other way. Returns {early late early_link late_link}.
proc skew_window {rows} {
    set early -Inf
    set late  Inf
    set early_link ""
    set late_link  ""
    foreach row $rows {
        lassign $row boundary group direction driver load setup hold
        if {$direction eq "east"} {
            set low  [expr {-$setup}]
            set high $hold
            set low_kind setup
            set high_kind hold
        } else {
            set low  [expr {-$hold}]
            set high $setup
            set low_kind hold
            set high_kind setup
        }
        if {$low > $early} {
            set early $low
            set early_link "$group $low_kind $driver -> $load"
        }
        if {$high < $late} {
            set late $high
            set late_link "$group $high_kind $driver -> $load"
        }
    }
    list $early $late $early_link $late_link
}

# Full paths of the worst setup and hold link of each group
proc report_worst_paths {rows} {
    foreach group $::group_names {
        foreach column {5 6} kind {max min} {
            lassign [worst_of $rows $group $column] boundary group direction driver load
            if {$::session eq "flat"} {
                set through [list -through [get_pins $load]]
            } else {
                set through [list -through [get_pins $driver] -to [get_pins $load]]
            }
            with_output_to_variable text {
                report_checks {*}$through -path_delay $kind -format full_clock_expanded -digits 3
            }
            quiet_note ""
            quiet_note "worst $group link, [expr {$kind eq "max" ? "setup" : "hold"}], $driver -> $load"
            foreach line [split $text \n] {
                quiet_note $line
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Window over every corner
# ----------------------------------------------------------------------------
if {$session eq "window"} {
    set all_rows {}
    quiet_note [format "%-6s %9s %9s  %s" corner "early" "late" "limiting links"]
    foreach each [split $corners ,] {
        set rows [read_link_rows $report_dir/row_links_$each.links 7 5]
        lassign [skew_window $rows] corner_early corner_late early_link late_link
        note [format "info  %-5s window %+.3f to %+.3f ns, early edge %s, late edge %s" \
            $each $corner_early $corner_late $early_link $late_link]
        quiet_note [format "%-6s %+9.3f %+9.3f  %s / %s" $each $corner_early $corner_late $early_link $late_link]
        foreach row $rows {
            lappend all_rows [lreplace $row 1 1 "$each [lindex $row 1]"]
        }
    }
    lassign [skew_window $all_rows] early late early_where late_where
    note [format "info  window %+.3f to %+.3f ns over %s, early edge at %s, late edge at %s" \
        $early $late [join [split $corners ,] {, }] $early_where $late_where]
    verdict skew_window [expr {$early <= -$skew_ns && $late >= $skew_ns}] \
        [format "neighbour skew +-%.3f ns within %+.3f to %+.3f ns, margin %.3f ns early, %.3f ns late" \
            $skew_ns $early $late [expr {-$skew_ns - $early}] [expr {$late - $skew_ns}]]
    finish row_links
}

# ----------------------------------------------------------------------------
# Row
# ----------------------------------------------------------------------------
set row_netlist [file join $report_dir pea_row_$slices.v]
write_row $row_netlist [slice_ports $slice_rtl]
set links [all_links]

if {$session eq "view"} {
    read_liberty [need_file $view_lib]
    note "slice view $view_lib"
} else {
    read_cell_timing $corner
    if {$tile_netlist eq ""} {
        read_liberty [need_file $tile_view]
        note "tile view $tile_view under each tile instance"
    } else {
        read_verilog [need_file $tile_netlist]
        note "tile netlist $tile_netlist with $tile_spef under each tile instance"
    }
    read_verilog [need_file $slice_netlist]
    note "slice netlist $slice_netlist with $slice_spef"
}
read_verilog $row_netlist
# The slice SPEF names nets that leave the slice by a port, which read_spef
# -path takes only from a design that keeps its hierarchy
if {$session eq "flat"} {
    link_design -hier pea_row
} else {
    link_design pea_row
}
note "row $row_netlist, $slices slices, corner $corner, [llength $links] links"

set faults [check_wiring $links]
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
        puts "$check: FAIL  input  $fault"
    }
    puts "$check: FAIL  input  [llength $faults] links are not wired slice to slice"
    exit 2
}

# The flat row reads each slice's SPEF, and each tile's when the tiles are
# netlists, under its own instance path.
if {$session eq "flat"} {
    set tile_instances {}
    for {set index 0} {$index < $slices} {incr index} {
        read_spef -path [slice_name $index] [need_file $slice_spef]
        foreach tile [get_cells -quiet -filter "ref_name == pea_tile" [slice_name $index]/*] {
            lappend tile_instances [get_full_name $tile]
        }
    }
    if {[llength $tile_instances] == 0} {
        puts "$check: FAIL  input  no pea_tile instance in $slice_netlist"
        exit 2
    }
    if {$tile_netlist ne ""} {
        foreach tile $tile_instances {
            read_spef -path $tile [need_file $tile_spef]
        }
    }
    set_timing_derate -early -net_delay [expr {1.0 - $cell_derate}]
    set_timing_derate -late  -net_delay [expr {1.0 + $cell_derate}]
    for {set index 0} {$index < $slices} {incr index} {
        set_case_analysis 0 [get_pins [slice_name $index]/scan_en]
        set_case_analysis 0 [get_pins [slice_name $index]/test_mode]
    }
    note "[llength $tile_instances] tile instances, unannotated drivers [unannotated_drivers]"
}

# The views' clock-to-output arcs carry no derate, while their setup and
# hold arcs do. Both sessions therefore derate cell delays as the slice
# constraints do, which leaves the check arcs as they are.
set_timing_derate -early -cell_delay [expr {1.0 - $cell_derate}]
set_timing_derate -late  -cell_delay [expr {1.0 + $cell_derate}]
note [format "cell delays derated by %.0f%%, early and late" [expr {100 * $cell_derate}]]
make_clocks

# ----------------------------------------------------------------------------
# Slack at zero skew
# ----------------------------------------------------------------------------
set rows [time_links $links]
set untimed [untimed_links $rows]
verdict timed [expr {[llength $untimed] == 0}] \
    "[expr {[llength $rows] - [llength $untimed]}] of [llength $rows] links timed for setup and hold"
foreach link [lrange $untimed 0 9] {
    note "      untimed $link"
}
if {[llength $untimed] > 0} {
    finish row_links_${session}_$corner
}

quiet_note ""
quiet_note "worst link of each group at zero skew (ns)"
group_lines $rows 1

# ----------------------------------------------------------------------------
# Flat against view
# ----------------------------------------------------------------------------
if {$session eq "flat"} {
    set view_rows {}
    foreach row [read_link_rows $view_table 7 5] {
        dict set view_rows [lrange $row 3 4] $row
    }
    set differences {}
    set missing 0
    foreach row $rows {
        set key [lrange $row 3 4]
        if {![dict exists $view_rows $key]} {
            incr missing
            continue
        }
        set view [dict get $view_rows $key]
        lappend differences [list [expr {[lindex $view 5] - [lindex $row 5]}] \
            [expr {[lindex $view 6] - [lindex $row 6]}] {*}$row [lindex $view 5] [lindex $view 6]]
    }
    verdict compared [expr {$missing == 0 && [llength $differences] > 0}] \
        "[llength $differences] links in both tables, $missing only in the flat row"
    set over 0
    set largest {0 {}}
    foreach entry $differences {
        foreach column {0 1} {
            set size [expr {abs([lindex $entry $column])}]
            if {$size > $difference_limit_ns} {
                incr over
            }
            if {$size > [lindex $largest 0]} {
                set largest [list $size $entry $column]
            }
        }
    }
    lassign $largest size entry column
    verdict slack_difference [expr {$over == 0}] \
        [format "view less flat within %.3f ns on %d of %d slacks, largest %+.3f ns %s at %s" \
            $difference_limit_ns [expr {2 * [llength $differences] - $over}] [expr {2 * [llength $differences]}] \
            [expr {$size eq "0" ? 0 : [lindex $entry $column]}] [expr {$column == 0 ? "setup" : "hold"}] \
            [lindex $entry 6]]
    foreach group $group_names {
        foreach column {0 1} kind {setup hold} {
            set values {}
            foreach entry $differences {
                if {[lindex $entry 3] eq $group} {
                    lappend values [lindex $entry $column]
                }
            }
            note [format "info  %-11s %-5s view less flat %+.3f to %+.3f ns over %d links" $group $kind \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
        }
    }
    write_path_table [file join $report_dir row_links_flat_$corner.links] $rows
    lassign [skew_window $rows] early late early_link late_link
    note [format "info  flat window %+.3f to %+.3f ns, early edge %s, late edge %s" $early $late $early_link $late_link]
    quiet_note ""
    quiet_note "every link, flat and view slack (ns)"
    quiet_note [format "  %-32s %-32s %8s %8s %8s %8s" driver load "flat su" "view su" "flat ho" "view ho"]
    foreach entry $differences {
        quiet_note [format "  %-32s %-32s %8.3f %8.3f %8.3f %8.3f" [lindex $entry 5] [lindex $entry 6] \
            [lindex $entry 7] [lindex $entry 9] [lindex $entry 8] [lindex $entry 10]]
    }
    report_worst_paths $rows
    finish row_links_flat_$corner
}

# ----------------------------------------------------------------------------
# Skew window
# ----------------------------------------------------------------------------
write_path_table $view_table $rows
lassign [skew_window $rows] early late early_link late_link
note [format "info  window %+.3f to %+.3f ns, early edge %s, late edge %s" $early $late $early_link $late_link]

# The window edges and the chip's skew are applied to the clocks and the
# links timed again, so the window is confirmed by the timer.
proc skew_run {skew} {
    apply_skew $skew
    set rows [time_links $::links]
    apply_skew 0.0
    return $rows
}

foreach edge [list $early $late] name {early_edge late_edge} {
    set worst [worst_slack [skew_run $edge]]
    verdict $name [expr {abs($worst) <= $edge_tolerance_ns}] \
        [format "skew %+.3f ns applied, worst link slack %+.4f ns, expected 0 within %.3f" $edge $worst $edge_tolerance_ns]
}

quiet_note ""
foreach skew [list [expr {-$skew_ns}] $skew_ns] name {skew_early skew_late} {
    set skewed [skew_run $skew]
    set worst [worst_slack $skewed]
    set missed 0
    foreach row $skewed {
        if {[lindex $row 5] < 0 || [lindex $row 6] < 0} {
            incr missed
        }
    }
    verdict $name [expr {$worst >= 0}] \
        [format "skew %+.3f ns applied, worst link slack %.3f ns, %d of %d links miss" $skew $worst $missed [llength $skewed]]
    quiet_note [format "worst link of each group at skew %+.3f ns (ns)" $skew]
    group_lines $skewed
    quiet_note ""
}

quiet_note "every link at zero skew (ns)"
quiet_note [format "  %-3s %-12s %-32s %-32s %8s %8s" row group driver load setup hold]
foreach row $rows {
    lassign $row boundary group direction driver load setup hold
    quiet_note [format "  %-3s %-12s %-32s %-32s %8.3f %8.3f" $boundary $group $driver $load $setup $hold]
}
report_worst_paths $rows
finish row_links_$corner
