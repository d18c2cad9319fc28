# ============================================================================
# hold_cells.tcl
# Hold delay cells of a level by path class
# ============================================================================

set check hold_cells
source [file join [file dirname [info script]] lib.tcl]

# A slice build other than pea_slice keeps its files under its own folder,
# such as build/pea_slice_row/final/pea_slice.v.
proc slice_file {stage extension} {
    file join $::build_dir $::slice_build $stage pea_slice.$extension
}

proc level_stage_file {stage extension} {
    if {$::level eq "slice"} {
        return [slice_file $stage $extension]
    }
    level_file pea_tile $stage $extension
}

proc last_stage {} {
    foreach stage {final repair supply metal eco route} {
        if {[file exists [slice_file $stage v]]} {
            return $stage
        }
    }
    return final
}

setting build_dir        $root_dir/build
setting level            slice
setting slice_build      pea_slice
setting tile_netlist     [handed_over pea_tile v]
setting tile_spef        [handed_over pea_tile spef]
setting slice_netlist    [slice_file [last_stage] v]
setting slice_spef       [slice_file [last_stage] spef]
setting tile_sdc         $root_dir/constraints/pea_tile_func.sdc
setting slice_sdc        $root_dir/constraints/pea_slice_func.sdc
setting corner           fast
setting stage            final
setting tile_view        $build_dir/pea_tile/views/pea_tile_$corner.lib
setting cells            hold*
setting masters          sg13g2_dlygate*
setting repair           hold*
setting tile_model       netlist
setting mode             layout
setting shown            5
setting path_limit       200
setting hold_margin_ns   0.05
setting sram_advance_ns  0.30
refuse_unknown_settings

if {$level ni {slice tile}} {
    puts "$check: FAIL  settings  level $level is not slice or tile"
    exit 2
}
if {$tile_model ni {netlist view}} {
    puts "$check: FAIL  settings  tile_model $tile_model is not netlist or view"
    exit 2
}
if {$mode ni {layout functional}} {
    puts "$check: FAIL  settings  mode $mode is not layout or functional"
    exit 2
}
set name [expr {$level eq "slice" ? "hold_cells" : "hold_cells_tile"}]
if {$level eq "slice" && $slice_build ne "pea_slice"} {
    append name _$slice_build
}
if {$stage ne "final"} {
    append name _$stage
}
if {$tile_model eq "view"} {
    append name _view
}
if {$corner ne "fast"} {
    append name _$corner
}
set top [expr {$level eq "slice" ? "pea_slice" : "pea_tile"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Hold repair timed the level with scan_en and test_mode free, so the layout
# mode reads the constraints the same way and the shift paths are timed.
proc read_layout_sdc {sdc} {
    unset -nocomplain ::env(PEA_NO_DRIVERS)
    if {$::mode eq "layout"} {
        set ::env(PEA_SCAN_FREE) 1
    } else {
        unset -nocomplain ::env(PEA_SCAN_FREE)
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# An earlier stage is timed as its repair saw it: the stage database with
# the tile views, and wires estimated from placement where the stage has no
# extraction of its own.
proc load_stage_database {} {
    set database [need_file [level_stage_file $::stage odb]]
    set spef [level_stage_file $::stage spef]
    read_cell_timing $::corner
    if {$::level eq "slice"} {
        read_liberty [need_file $::tile_view]
    }
    read_db $database
    source $::platform_dir/setRC.tcl
    if {[file exists $spef]} {
        read_spef [corner_spef $spef $::corner]
    } else {
        estimate_parasitics -placement
    }
    read_layout_sdc [expr {$::level eq "slice" ? $::slice_sdc : $::tile_sdc}]
    return $database
}

if {[catch {
    if {$stage ne "final"} {
        set database [load_stage_database]
    } elseif {$level eq "slice"} {
        read_cell_timing $corner
        if {$tile_model eq "view"} {
            read_liberty [need_file $tile_view]
        } else {
            read_verilog [need_file $tile_netlist]
        }
        read_verilog [need_file $slice_netlist]
        link_design pea_slice
        read_spef [corner_spef $slice_spef $corner]
        if {$tile_model eq "netlist"} {
            set tile_copy [corner_spef $tile_spef $corner]
            foreach tile [tile_instances] {
                read_spef -path $tile $tile_copy
            }
        }
        read_layout_sdc $slice_sdc
    } else {
        read_cell_timing $corner
        read_verilog [need_file $tile_netlist]
        link_design pea_tile
        read_spef [corner_spef $tile_spef $corner]
        read_layout_sdc $tile_sdc
    }
} message]} {
    puts "$check: FAIL  input  the design could not be loaded: $message"
    exit 2
}

if {$stage ne "final"} {
    note "stage $stage, $database with [expr {[file exists [level_stage_file $stage spef]] ? "its extraction" : "wires estimated from placement"}]"
    if {$level eq "slice"} {
        note "tiles as the view $tile_view"
    }
    set netlist $database
} elseif {$level eq "slice"} {
    note "slice $slice_netlist with $slice_spef"
    if {$tile_model eq "view"} {
        note "tiles as the view $tile_view"
    } else {
        note "tiles $tile_netlist with $tile_spef under [join [tile_instances] {, }]"
    }
    set netlist $slice_netlist
} else {
    note "tile $tile_netlist with $tile_spef"
    set netlist $tile_netlist
}
note "corner $corner, capacitance times $rc_scale($corner), constraints in $mode mode"
note "unannotated drivers [unannotated_drivers]"

# An error past this point means the check could not run, not a failure
# of the layout, so it ends with status 2.
if {[catch {

    # ------------------------------------------------------------------------
    # Cells after each stage
    # ------------------------------------------------------------------------
    # Counted in each stage's netlist, since the final netlist alone does not
    # show which repair added a cell.
    proc count_in_netlist {path} {
        set in [open $path]
        set counts {}
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\(} $line -> master instance]
                    && [string match $::cells $instance]} {
                set kind [expr {[string match $::masters $master] ? "delay" : "other"}]
                dict incr counts $kind
            }
        }
        close $in
        return $counts
    }

    quiet_note ""
    quiet_note [format "%-8s %12s %14s  %s" stage "delay cells" "other $cells" netlist]
    foreach counted {clock route eco metal supply repair final} {
        set path [level_stage_file $counted v]
        if {![file exists $path] && $counted ne "final"} {
            continue
        }
        if {![file exists $path]} {
            quiet_note [format "%-8s %12s %14s  %s" $counted - - "$path not found"]
            continue
        }
        set counts [count_in_netlist $path]
        set delay [expr {[dict exists $counts delay] ? [dict get $counts delay] : 0}]
        set other [expr {[dict exists $counts other] ? [dict get $counts other] : 0}]
        quiet_note [format "%-8s %12d %14d  %s" $counted $delay $other $path]
    }
    quiet_note ""

    # ------------------------------------------------------------------------
    # Selected cells
    # ------------------------------------------------------------------------
    set selected {}
    set masters_found {}
    foreach cell [get_cells $cells] {
        set master [get_property $cell ref_name]
        if {[string match $masters $master]} {
            lappend selected [get_full_name $cell]
            dict incr masters_found $master
        }
    }
    set others 0
    foreach cell [get_cells $repair] {
        if {![string match $masters [get_property $cell ref_name]]} {
            incr others
        }
    }
    if {[llength $selected] == 0} {
        puts "$check: FAIL  cells  no instance $cells of $masters in $netlist"
        exit 2
    }
    set by_master [join [lmap {master count} [lsort -stride 2 $masters_found] { string cat "$master $count" }] ", "]
    note "cells [llength $selected] instances $cells of $masters ($by_master), and $others $repair cells of other masters"

    # ------------------------------------------------------------------------
    # Pin kinds
    # ------------------------------------------------------------------------
    set tiles [expr {$level eq "slice" ? [tile_instances] : {}}]

    proc cell_kind {ref} {
        if {$ref in $::srams} {
            return sram
        } elseif {$ref eq "pea_tile"} {
            return tile
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $ref]} {
            return pass
        } elseif {[regexp {^sg13g2_(antenna|fill|decap)} $ref]} {
            return none
        } elseif {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $ref]} {
            return register
        }
        return logic
    }

    proc in_tile {name} {
        foreach tile $::tiles {
            if {[string first $tile/ $name] == 0} {
                return 1
            }
        }
        return 0
    }

    # Kind of a path's first or last pin: port, sram, tile, register or logic,
    # with the scan data pin of a flop named apart
    proc pin_kind {pin} {
        if {[llength [get_ports -quiet [get_full_name $pin]]] && ![string match */* [get_full_name $pin]]} {
            return port
        }
        set cell [get_cells -of_objects $pin]
        set kind [cell_kind [get_property $cell ref_name]]
        if {$kind eq "tile" || [in_tile [get_full_name $pin]]} {
            return tile
        }
        if {$kind eq "register" && [get_property $pin lib_pin_name] eq "SCD"} {
            return scan
        }
        return $kind
    }

    # ------------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------------
    # Forward through buffers, inverters and delay cells to the first pins that
    # are none of these, and backward to the first driver that is none of these.
    # A tile pin ends a trace, since the tile's inside is its own level.
    proc output_pin {cell} {
        lindex [get_pins -of_objects $cell -filter "direction == output"] 0
    }

    proc input_pin {cell} {
        lindex [get_pins -of_objects $cell -filter "direction == input"] 0
    }

    proc net_ports {net direction} {
        set found {}
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq $direction} {
                lappend found $port
            }
        }
        return $found
    }

    proc trace_forward {cell} {
        set ends {}
        set front [list $cell]
        set seen [dict create $cell 1]
        while {[llength $front] && [llength $ends] < 1000} {
            set next {}
            foreach current $front {
                set net [get_nets -quiet -of_objects [output_pin [get_cells $current]]]
                if {$net eq ""} {
                    continue
                }
                foreach port [net_ports $net output] {
                    lappend ends [list port [get_full_name $port]]
                }
                foreach pin [get_pins -of_objects $net] {
                    if {[get_property $pin direction] ne "input"} {
                        continue
                    }
                    set load [get_cells -of_objects $pin]
                    set kind [cell_kind [get_property $load ref_name]]
                    set load_name [get_full_name $load]
                    if {$kind eq "pass"} {
                        if {![dict exists $seen $load_name]} {
                            dict set seen $load_name 1
                            lappend next $load_name
                        }
                    } elseif {$kind ne "none"} {
                        lappend ends [list [pin_kind $pin] [get_full_name $pin]]
                    }
                }
            }
            set front $next
        }
        return $ends
    }

    proc trace_backward {cell} {
        set current $cell
        for {set step 0} {$step < 100} {incr step} {
            set net [get_nets -quiet -of_objects [input_pin [get_cells $current]]]
            if {$net eq ""} {
                return [list none $current]
            }
            set ports [net_ports $net input]
            if {[llength $ports]} {
                return [list port [get_full_name [lindex $ports 0]]]
            }
            set driver ""
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    set driver $pin
                }
            }
            if {$driver eq ""} {
                return [list none $current]
            }
            set source [get_cells -of_objects $driver]
            if {[cell_kind [get_property $source ref_name]] ne "pass"} {
                return [list [pin_kind $driver] [get_full_name $driver]]
            }
            set current [get_full_name $source]
        }
        return [list none $current]
    }

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------
    set class_names {
        sram_read   "SRAM read data into registers"
        sram_input  "SRAM inputs"
        tile_port   "tile ports"
        scan_shift  "scan shift"
    }
    if {$level eq "tile"} {
        dict set class_names tile_port "tile ports (the tile's own)"
    }

    # A path into a scan data pin is shift, whatever starts it. An SRAM start
    # goes before an SRAM end, and both before a tile pin.
    proc classify {start_kind end_kinds} {
        if {"scan" in $end_kinds} {
            return scan_shift
        }
        if {$start_kind eq "sram"} {
            return sram_read
        }
        if {"sram" in $end_kinds} {
            return sram_input
        }
        if {$start_kind eq "tile" || "tile" in $end_kinds} {
            return tile_port
        }
        if {$::level eq "tile" && ($start_kind eq "port" || "port" in $end_kinds)} {
            return tile_port
        }
        return ""
    }

    proc port_base {name} {
        regsub {\[\d+\]$} $name {} base
        return $base
    }

    # A timed path's own class, and for the rest a name built from its ends,
    # such as "other: port s_axis_tdata to register D"
    proc path_class {row} {
        set class [classify [dict get $row start_kind] [list [dict get $row end_kind]]]
        if {$class ne ""} {
            return $class
        }
        set start [dict get $row start_kind]
        if {$start eq "port"} {
            set start "port [port_base [dict get $row start]]"
        }
        set end [dict get $row end_kind]
        if {$end eq "port"} {
            set end "port [port_base [dict get $row end]]"
        } else {
            set end "$end [dict get $row end_pin]"
        }
        return "other: $start to $end"
    }

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------
    # The worst hold paths through a cell, one to each endpoint, as dicts. The
    # path ends are read at once, since the next search frees them.
    proc clock_pin_arrival {cell} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {CLK A_CLK GATE clk}} {
                return [get_property $pin arrival_min_rise]
            }
        }
        return ""
    }

    proc cell_delay {cell} {
        set cell [get_cells $cell]
        set edge [get_timing_edges -from [input_pin $cell] -to [output_pin $cell]]
        expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2.0}
    }

    # Hold repair names its cells of every master alike, and sizes other
    # buffers into delay cells, so both count as inserted delay on a path.
    proc repair_cell {cell} {
        set leaf [lindex [split [get_full_name $cell] /] end]
        expr {[string match $::repair $leaf] || [string match $::masters [get_property $cell ref_name]]}
    }

    proc paths_through {cell} {
        set rows {}
        set ends [find_timing_paths -through [output_pin [get_cells $cell]] -path_delay min \
                      -group_path_count $::path_limit -endpoint_path_count 1]
        foreach end $ends {
            set points [get_property $end points]
            # The points are read with their own methods, because the property
            # lookup fails on some paths in the router.
            set pins     [lmap point $points { $point pin }]
            set arrivals [lmap point $points { expr {1e9 * [$point arrival]} }]
            set first    [lindex $pins 0]
            set last     [lindex $pins end]

            set inserted 0.0
            set count 0
            for {set index 1} {$index < [llength $pins]} {incr index} {
                set owner [get_cells -quiet -of_objects [lindex $pins $index]]
                if {$owner eq "" || ![repair_cell $owner]} {
                    continue
                }
                if {[get_property [lindex $pins $index] direction] eq "output"} {
                    set inserted [expr {$inserted + [lindex $arrivals $index] - [lindex $arrivals $index-1]}]
                    incr count
                }
            }

            set start_kind [pin_kind $first]
            set end_kind   [pin_kind $last]
            if {$start_kind eq "port"} {
                set launch [lindex $arrivals 0]
            } else {
                set launch [clock_pin_arrival [get_cells -of_objects $first]]
                if {$launch eq ""} {
                    set launch [lindex $arrivals 0]
                }
            }
            set capture  [expr {1e9 * [$end target_clk_delay]}]
            set hold     [expr {1e9 * [$end margin]}]
            set crpr     [expr {1e9 * [$end check_crpr]}]
            set required [expr {1e9 * [$end data_required_time]}]
            set arrival  [expr {1e9 * [$end data_arrival_time]}]
            lappend rows [dict create \
                start [get_full_name $first] end [get_full_name $last] \
                start_kind $start_kind end_kind $end_kind \
                end_pin [expr {$end_kind eq "port" ? "" : [get_property $last lib_pin_name]}] \
                slack [get_property $end slack] launch $launch capture $capture \
                hold $hold crpr $crpr uncertainty [expr {$required - $capture - $hold - $crpr}] \
                need [expr {$required - $launch}] path [expr {$arrival - $launch}] \
                inserted $inserted cells $count]
        }
        return $rows
    }

    # ------------------------------------------------------------------------
    # Each cell
    # ------------------------------------------------------------------------
    # The structure gives the cell one class, or several where it drives ends of
    # different kinds or reaches logic. The worst timed path through the cell,
    # the one that the repair had to meet, then settles the class.
    set cell_class   {}
    set cell_delays  {}
    set endpoints    {}
    set unclassified {}
    set by_structure 0
    set by_timing    0
    set disagreeing  0
    set capped       0

    foreach cell $selected {
        set ends  [trace_forward $cell]
        set start [trace_backward $cell]
        set traced {}
        foreach end_kind [lsort -unique [lmap item $ends { lindex $item 0 }]] {
            lappend traced [classify [lindex $start 0] [list $end_kind]]
        }
        set traced [lsort -unique $traced]

        set rows [paths_through $cell]
        if {[llength $rows] >= $path_limit} {
            incr capped
        }
        set worst ""
        foreach row $rows {
            dict set row class [path_class $row]
            if {$worst eq "" || [dict get $row slack] < [dict get $worst slack]} {
                set worst $row
            }
            set key [list [dict get $row class] [dict get $row end]]
            if {![dict exists $endpoints $key] || [dict get $row slack] < [dict get $endpoints $key slack]} {
                dict set endpoints $key $row
            }
        }

        if {[llength $traced] == 1 && [lindex $traced 0] ne ""} {
            set class [lindex $traced 0]
            incr by_structure
            if {$worst ne "" && [dict get $worst class] ne $class} {
                incr disagreeing
            }
        } elseif {$worst ne ""} {
            set class [dict get $worst class]
            incr by_timing
        } else {
            lappend unclassified $cell
            continue
        }
        dict set cell_class $cell $class
        dict set cell_delays $cell [cell_delay $cell]
    }

    set classified [dict size $cell_class]
    if {$classified == 0} {
        puts "$check: FAIL  classes  none of the [llength $selected] cells could be classified"
        exit 2
    }

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------
    verdict classified [expr {[llength $unclassified] == 0}] \
        "$classified of [llength $selected] cells, [llength $unclassified] with no trace or timed path"
    if {$stage eq "final" || [file exists [level_stage_file $stage spef]]} {
        set unannotated [unannotated_drivers]
        verdict annotated [expr {$unannotated == 0}] "$unannotated drivers without parasitics"
    }
    note "info  $by_structure cells classed by their traced ends, $by_timing by their worst timed path among ends of several kinds or logic"
    note "info  $disagreeing cells whose worst timed path is of another class than their traced ends, $capped cells with $path_limit timed endpoints or more"
    foreach cell [lrange $unclassified 0 9] {
        note "      no class: $cell"
    }

    # ------------------------------------------------------------------------
    # Class table
    # ------------------------------------------------------------------------
    proc median {values} {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        if {$count == 0} {
            return ""
        }
        if {$count % 2} {
            return [lindex $sorted [expr {$count / 2}]]
        }
        expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
    }

    proc ns {value} {
        if {$value eq ""} {
            return -
        }
        format %.3f $value
    }

    set counts {}
    set sums {}
    dict for {cell class} $cell_class {
        dict incr counts $class
        dict set sums $class [expr {([dict exists $sums $class] ? [dict get $sums $class] : 0.0) + [dict get $cell_delays $cell]}]
    }
    set order {sram_read sram_input tile_port scan_shift}
    foreach class $order {
        if {![dict exists $counts $class]} {
            dict set counts $class 0
            dict set sums $class 0.0
        }
    }
    foreach class [lsort [dict keys $counts]] {
        if {$class ni $order} {
            lappend order $class
        }
    }

    proc label {class} {
        if {[dict exists $::class_names $class]} {
            return [dict get $::class_names $class]
        }
        return $class
    }

    quiet_note [format "%-44s %6s %7s %9s %12s" class cells share endpoints "inserted ns"]
    set summary {}
    set total_delay 0.0
    foreach class $order {
        set count [dict get $counts $class]
        set ends 0
        foreach key [dict keys $endpoints] {
            if {[lindex $key 0] eq $class} {
                incr ends
            }
        }
        quiet_note [format "%-44s %6d %6.1f%% %9d %12.1f" [label $class] $count \
            [expr {100.0 * $count / $classified}] $ends [dict get $sums $class]]
        set total_delay [expr {$total_delay + [dict get $sums $class]}]
        lappend summary "[label $class] $count"
    }
    quiet_note [format "%-44s %6d %7s %9s %12.1f" total $classified "" "" $total_delay]
    note "summary [llength $selected] cells, [format %.1f $total_delay] ns: [join $summary {, }]"

    # ------------------------------------------------------------------------
    # Endpoints of each class
    # ------------------------------------------------------------------------
    # Launch is the early arrival at the launching clock pin (or the port's input
    # arrival), capture the late arrival at the capturing one. The check needs a
    # data path of at least skew + crpr + hold + uncertainty ("need"). Inserted
    # is the delay of the repair's cells on the path, "without" the path less
    # it, and "short" the need less that. Setup is the endpoint's worst setup
    # slack at the same corner.
    set fields {launch capture skew crpr hold uncertainty need path inserted without short slack setup}
    set columns [format "%8s %8s %6s %6s %6s %5s %6s %6s %8s %7s %6s %6s %6s" \
        launch capture skew crpr hold unc need path inserted without short slack setup]

    proc endpoint_line {row} {
        format "%8s %8s %6s %6s %6s %5s %6s %6s %8s %7s %6s %6s %6s" \
            {*}[lmap field $::fields { ns [dict get $row $field] }]
    }

    proc setup_slack {name} {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports $name]
        }
        set ends [find_timing_paths -to $object -path_delay max]
        if {[llength $ends] == 0} {
            return ""
        }
        get_property [lindex $ends 0] slack
    }

    dict for {key row} $endpoints {
        set without [expr {[dict get $row path] - [dict get $row inserted]}]
        dict set row skew    [expr {[dict get $row capture] - [dict get $row launch]}]
        dict set row without $without
        dict set row short   [expr {[dict get $row need] - $without}]
        dict set row setup   [setup_slack [dict get $row end]]
        dict set endpoints $key $row
    }

    foreach class $order {
        set rows {}
        dict for {key row} $endpoints {
            if {[lindex $key 0] eq $class} {
                lappend rows $row
            }
        }
        quiet_note ""
        quiet_note "[label $class]: [dict get $counts $class] cells, [llength $rows] endpoints (ns)"
        if {[llength $rows] == 0} {
            continue
        }
        set medians {}
        foreach field $fields {
            dict set medians $field [median [lsearch -all -inline -not [lmap row $rows { dict get $row $field }] {}]]
        }
        set short_count  [llength [lsearch -all -inline -not [lmap row $rows { expr {[dict get $row short] > 0} }] 0]]
        set margin_count [llength [lsearch -all -inline -not [lmap row $rows { expr {[dict get $row short] > -$::hold_margin_ns} }] 0]]
        quiet_note "  $columns"
        quiet_note "  [endpoint_line $medians]  median of each column"
        set ranked [lsort -decreasing -real -index 1 [lmap row $rows { list $row [dict get $row inserted] }]]
        foreach item [lrange $ranked 0 [expr {$shown - 1}]] {
            set row [lindex $item 0]
            quiet_note "  [endpoint_line $row]  [dict get $row cells] cells"
            quiet_note "      from [dict get $row start] ([dict get $row start_kind])"
            quiet_note "      to   [dict get $row end] ([dict get $row end_kind])"
        }
        set kinds {}
        foreach row $rows {
            dict incr kinds "[dict get $row start_kind] to [dict get $row end_kind]"
        }
        quiet_note "  paths: [join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { string cat "$kind $count" }] {, }]"
        quiet_note "  short of their need without the repair's cells: $short_count of [llength $rows], and $margin_count with the margin of $hold_margin_ns"
    }

    # ------------------------------------------------------------------------
    # SRAM inputs by macro
    # ------------------------------------------------------------------------
    # An SRAM clock pin moved earlier by its room, the advance limit less the
    # advance it has on the tiles' mean, takes that much off each shortfall.
    # An endpoint is covered when the room exceeds its shortfall and the
    # repair's margin. The read hold slack is what the earlier launch eats
    # into on the paths out of the macro.
    set macros {}
    dict for {key row} $endpoints {
        if {[lindex $key 0] eq "sram_input"} {
            dict lappend macros [get_full_name [get_cells -of_objects [get_pins [dict get $row end]]]] $row
        }
    }
    set tile_mean ""
    if {[llength $tiles] && $stage eq "final" && $tile_model eq "netlist"} {
        set times {}
        foreach pin [all_registers -rise_clock clk -clock_pins] {
            if {[in_tile [get_full_name $pin]]} {
                set time [get_property $pin arrival_max_rise]
                if {[string is double -strict $time]} {
                    lappend times $time
                }
            }
        }
        if {[llength $times]} {
            set tile_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        }
    }

    proc least {values} {
        set values [lsearch -all -inline -not $values {}]
        if {[llength $values] == 0} {
            return -
        }
        ns [tcl::mathfunc::min {*}$values]
    }

    if {[dict size $macros]} {
        quiet_note ""
        if {$tile_mean eq ""} {
            quiet_note "SRAM inputs by macro (ns), with no room, since the tiles' mean needs the tile netlists at the final stage"
        } else {
            quiet_note "SRAM inputs by macro (ns), tiles' mean clock arrival [ns $tile_mean], advance limit $sram_advance_ns, margin $hold_margin_ns"
        }
        quiet_note [format "  %-34s %5s %7s %7s %6s %6s %7s %6s %6s %6s %7s %6s %6s" \
            macro ends clock advance room hold without short "max" covered "read" setup cells]
        set macro_cells {}
        dict for {cell class} $cell_class {
            if {$class eq "sram_input"} {
                foreach item [trace_forward $cell] {
                    if {[lindex $item 0] eq "sram"} {
                        dict set macro_cells [file dirname [lindex $item 1]] $cell 1
                    }
                }
            }
        }
        foreach macro [lsort -dictionary [dict keys $macros]] {
            set rows [dict get $macros $macro]
            set clock_pin [get_pins $macro/A_CLK]
            set arrival [get_property $clock_pin arrival_max_rise]
            set shorts [lmap row $rows { dict get $row short }]
            if {$tile_mean eq ""} {
                set advance -
                set room -
                set covered -
            } else {
                set advance [expr {$tile_mean - $arrival}]
                set room [expr {$sram_advance_ns - $advance}]
                set covered [llength [lsearch -all -inline -not [lmap short $shorts { expr {$short + $hold_margin_ns <= $room} }] 0]]
                set advance [ns $advance]
                set room [ns $room]
            }
            set reads [find_timing_paths -from $clock_pin -path_delay min]
            set read_hold -
            if {[llength $reads]} {
                set read_hold [ns [get_property [lindex $reads 0] slack]]
            }
            set count [expr {[dict exists $macro_cells $macro] ? [dict size [dict get $macro_cells $macro]] : 0}]
            quiet_note [format "  %-34s %5d %7s %7s %6s %6s %7s %6s %6s %6s %7s %6s %6d" $macro [llength $rows] \
                [ns $arrival] $advance $room [ns [median [lmap row $rows { dict get $row hold }]]] \
                [ns [median [lmap row $rows { dict get $row without }]]] [ns [median $shorts]] \
                [ns [tcl::mathfunc::max {*}$shorts]] $covered $read_hold \
                [least [lmap row $rows { dict get $row setup }]] $count]
        }
        quiet_note "  clock: late arrival at A_CLK; hold, without, short: medians; max: largest shortfall; read: worst hold slack"
        quiet_note "  from the macro; setup: least setup slack into it at this corner; cells: delay cells on its inputs"
    }

} message]} {
    puts "$check: FAIL  run  $message"
    exit 2
}

finish $name
