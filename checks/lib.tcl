# ============================================================================
# lib.tcl
# Settings, views and verdicts shared by the checks
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set check_dir [file dirname [file normalize [info script]]]
set root_dir  [file dirname $check_dir]

proc env_or {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir     [env_or SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set srams        {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

array set cell_lib {
    slow  sg13g2_stdcell_slow_1p08V_125C.lib
    fast  sg13g2_stdcell_fast_1p32V_m40C.lib
}
array set sram_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A setting or a limit can be given as name=value in CHECK_ARGS, for example
# to point a check at a wrong file or to tighten a limit and see it fail.
# check.name=value goes to that check alone, since make runs the flat timing
# ahead of the comparison with the same arguments.
set given {}
foreach assignment [env_or CHECK_ARGS ""] {
    set split [string first = $assignment]
    if {$split < 1} {
        puts "$check: FAIL  settings  $assignment is not name=value"
        exit 2
    }
    set name [string range $assignment 0 $split-1]
    if {[regexp {^(\w+)\.(\w+)$} $name -> owner setting]} {
        if {$owner ne $check} {
            continue
        }
        set name $setting
    }
    dict set given $name [string range $assignment $split+1 end]
}
set taken {}

proc setting {name default} {
    upvar #0 $name value
    lappend ::taken $name
    if {[dict exists $::given $name]} {
        set value [dict get $::given $name]
        puts "$::check: given $name = $value"
    } else {
        set value $default
    }
}

proc refuse_unknown_settings {} {
    foreach name [dict keys $::given] {
        if {$name ni $::taken} {
            puts "$::check: FAIL  settings  $name is not a setting of this check"
            exit 2
        }
    }
}

proc level_file {level stage extension} {
    file join $::build_dir $level $stage $level.$extension
}

# Takes the final hand-over of a level, else its last routed stage.
proc handed_over {level extension} {
    foreach stage {final eco route} {
        set path [level_file $level $stage $extension]
        if {[file exists $path]} {
            return $path
        }
    }
    return [level_file $level final $extension]
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "$::check: FAIL  input  $path cannot be read"
        exit 2
    }
    return $path
}

# ----------------------------------------------------------------------------
# Verdicts and report
# ----------------------------------------------------------------------------
set report_lines {}
set failures     0

proc note {line} {
    lappend ::report_lines $line
    puts "$::check: $line"
}

proc quiet_note {line} {
    lappend ::report_lines $line
}

proc verdict {item pass detail} {
    set word [expr {$pass ? "pass" : "FAIL"}]
    note [format "%-4s  %-24s %s" $word $item $detail]
    if {!$pass} {
        incr ::failures
    }
}

proc finish {name} {
    set report_dir [file join $::root_dir build checks]
    file mkdir $report_dir
    set path   [file join $report_dir $name.rpt]
    set result [expr {$::failures ? "FAIL, $::failures failed" : "pass"}]
    set out [open $path w]
    puts $out "$name: $result"
    puts $out ""
    foreach line $::report_lines {
        puts $out $line
    }
    close $out
    puts "$::check: $result, report $path"
    exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
proc read_cell_timing {corner} {
    if {![info exists ::cell_lib($corner)]} {
        error "corner $corner is not one of [array names ::cell_lib]"
    }
    read_liberty $::platform_dir/lib/$::cell_lib($corner)
    foreach sram $::srams {
        read_liberty $::sram_dir/lib/${sram}_$::sram_corner($corner).lib
    }
}

# The checks time the functional mode as sign-off reads it, so the layout
# flow's switches for free scan pins and views without drivers are cleared.
proc read_functional_sdc {sdc} {
    unset -nocomplain ::env(PEA_SCAN_FREE) ::env(PEA_NO_DRIVERS)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The register that the port delays are counted from, as the constraints
# chose it for this session
proc port_reference {clock} {
    set options [at_mean_arrival $clock]
    set at [lsearch $options -reference_pin]
    if {$at < 0} {
        return "the clock's ideal edge"
    }
    set pin [lindex $options $at+1]
    format "%s, late arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]
}

proc tile_instances {} {
    lsort [lmap cell [get_cells -filter "ref_name == pea_tile" *] { get_full_name $cell }]
}

proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
        return $count
    }
    return 0
}

# The slice linked with the tile netlist under each tile instance, or with
# the tile's timing view in its place
proc load_slice {corner tile_view} {
    read_cell_timing $corner
    if {$tile_view eq ""} {
        read_verilog [need_file $::tile_netlist]
    } else {
        read_liberty [need_file $tile_view]
    }
    read_verilog [need_file $::slice_netlist]
    link_design pea_slice

    # Parasitics go first, because the constraints count the port delays
    # from a register that they pick by its routed clock arrival.
    read_spef [need_file $::slice_spef]
    if {$tile_view eq ""} {
        foreach tile [tile_instances] {
            read_spef -path $tile [need_file $::tile_spef]
        }
    }
    read_functional_sdc $::slice_sdc
}

proc load_tile {corner} {
    read_cell_timing $corner
    read_verilog [need_file $::tile_netlist]
    link_design pea_tile
    read_spef [need_file $::tile_spef]
    read_functional_sdc $::tile_sdc
}

# ----------------------------------------------------------------------------
# Tile-port paths
# ----------------------------------------------------------------------------
# The worst path of one kind through each signal pin of each tile instance,
# as {pin kind slack arrival required startpoint endpoint}. A pin with no
# timed path gets empty fields. A path ends at an input pin of a timing
# view, so inputs are found by -to there, and by -through across a tile
# netlist. Clock pins are named, because asking a hierarchical pin whether
# it is a clock has crashed the standalone timer.
set tile_clock_ports {clk}

proc tile_port_paths {model} {
    set found {}
    foreach tile [tile_instances] {
        set pins [get_pins -of_objects [get_cells $tile]]
        foreach pin [lsort -dictionary [lmap object $pins { get_full_name $object }]] {
            if {[lindex [port_group $pin] 1] in $::tile_clock_ports} {
                continue
            }
            set object [get_pins $pin]
            set input [expr {[get_property $object direction] eq "input"}]
            set how   [expr {$input && $model ? "-to" : "-through"}]
            foreach kind {max min} {
                set ends [find_timing_paths $how $object -path_delay $kind]
                if {[llength $ends] == 0} {
                    lappend found [list $pin $kind "" "" "" "" ""]
                    continue
                }
                set end [lindex $ends 0]
                lappend found [list $pin $kind [get_property $end slack] \
                    [expr {1e9 * [$end data_arrival_time]}] [expr {1e9 * [$end data_required_time]}] \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    return $found
}

proc write_path_table {path rows} {
    set out [open $path w]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
}

proc read_path_table {path} {
    set in   [open [need_file $path]]
    set rows {}
    foreach line [split [string trimright [read $in] \n] \n] {
        lappend rows [split $line \t]
    }
    close $in
    return $rows
}

# Port group of a pin such as u_tile2/mem_rdata[17], here u_tile2 mem_rdata
proc port_group {pin} {
    regexp {^(.*)/([^/\[]+)} $pin -> tile port
    list $tile $port
}
