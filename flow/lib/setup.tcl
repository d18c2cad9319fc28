# ============================================================================
# setup.tcl
# Views, corners and stage databases
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set block        $::env(FLOW_BLOCK)
set build_dir    $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set flow_dir     [file normalize [file join [file dirname [info script]] ..]]

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set corners {slow fast}

array set cell_lib {
    slow  sg13g2_stdcell_slow_1p08V_125C.lib
    typ   sg13g2_stdcell_typ_1p20V_25C.lib
    fast  sg13g2_stdcell_fast_1p32V_m40C.lib
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}

# The kit's extraction rules are nominal. The slow and fast corners take the
# nominal capacitance scaled by these factors, as sign-off does, so that the
# views and the project's timing checks see sign-off's wiring load.
array set rc_scale {
    slow  1.12
    typ   1.00
    fast  0.88
}

# Filled in by each block's setup
set sram_macros {}
set block_lefs  {}
array set block_libs {slow {} typ {} fast {}}

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set tie_high       sg13g2_tiehi/L_HI
set tie_low        sg13g2_tielo/L_LO
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell   sg13g2_antennanp

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach macro $::sram_macros {
        read_lef $::sram_dir/lef/$macro.lef
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

proc read_timing_views {{corners ""}} {
    if {$corners eq ""} {
        set corners $::corners
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $::platform_dir/lib/$::cell_lib($corner)
        foreach macro $::sram_macros {
            read_liberty -corner $corner $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
        }
        foreach lib $::block_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free in the layout, so that shift paths get hold
# repair at the functional period.
proc read_constraints {{clock_tree_built 0}} {
    set ::env(PEA_SCAN_FREE) 1
    set ::clock_tree_built $clock_tree_built
    read_sdc $::env(FLOW_SDC)
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform_dir/setRC.tcl
    unset_dont_use sg13g2_slgcp_1
    set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's tracks miss the cell pin grid. Metal1 to Metal5 take the
# site pitch across and the 0.42 um half-row grid along the rows.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc write_corner_spef {nominal corner scaled} {
    exec python3 [file join $::flow_dir scale_spef.py] $nominal $scaled $::rc_scale($corner)
}

proc read_corner_spefs {nominal} {
    foreach corner $::corners {
        set scaled [file rootname $nominal]_$corner.spef
        write_corner_spef $nominal $corner $scaled
        read_spef -corner $corner $scaled
    }
}

proc stage_dir {stage} {
    file join $::build_dir $stage
}

proc save_step {stage step} {
    set dir [stage_dir $stage]
    file mkdir $dir
    write_db  $dir/$step.odb
    write_def $dir/$step.def
}

# A net that kept a port's name after the port moved to a buffer's net is
# written as a second driver of that port, so it gets a name of its own.
proc rename_stray_port_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name  [$net getName]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
            $net rename "${name}_internal"
        }
    }
}

proc save_stage {stage} {
    rename_stray_port_nets
    save_step $stage $::block
    write_verilog [stage_dir $stage]/$::block.v
}

proc load_stage {stage {clock_tree_built 0}} {
    read_timing_views
    read_db [stage_dir $stage]/$::block.odb
    read_constraints $clock_tree_built
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# A hook holds settings that belong to one tool and is read only if present.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The setup margin of every clock gate's enable (the clock gating check,
# with the SDC's uncertainty and derates), worst first, with the register
# or port that starts the path
proc report_gating {file} {
    set rows {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
        if {[string match "${::spare_prefix}*" [get_full_name $cell]]} {
            continue
        }
        set pin   [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
        set paths [find_timing_paths -to $pin -path_delay max]
        if {[llength $paths] == 0} {
            lappend rows [list [get_full_name $cell] 1e9 unconstrained]
            continue
        }
        set path [lindex $paths 0]
        lappend rows [list [get_full_name $cell] [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]]]
    }
    set out [open $file w]
    puts $out [format "%-56s %10s  %s" gate "slack (ns)" "path start"]
    foreach row [lsort -real -index 1 $rows] {
        lassign $row name slack start
        if {$start eq "unconstrained"} {
            puts $out [format "%-56s %10s  %s" $name - "no path: unconstrained enable"]
        } else {
            puts $out [format "%-56s %10.3f  %s" $name $slack $start]
        }
    }
    close $out
}

proc report_stage {stage} {
    set dir [stage_dir $stage]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $dir/setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators           > $dir/limits.rpt
    report_gating $dir/gating.rpt

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cells 0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isFiller]} {
            continue
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # Utilization counts cells and macros over the core, density the cells
    # over the core that macros leave free.
    set summary [open $dir/summary.txt w]
    puts $summary [format "%-22s %s"   stage          $stage]
    puts $summary [format "%-22s %d"   cells          $cells]
    puts $summary [format "%-22s %.0f" cell_area_um2  $cell_area]
    puts $summary [format "%-22s %.3f" utilization    [expr {($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "%-22s %.3f" cell_density   [expr {$cell_area / ($core_area - $macro_area)}]]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $summary [format "%-22s %.3f" ${corner}_setup_wns_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
        puts $summary [format "%-22s %.3f" ${corner}_setup_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
        puts $summary [format "%-22s %.3f" ${corner}_hold_wns_ns  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    close $summary
    puts [read [open $dir/summary.txt]]
}
