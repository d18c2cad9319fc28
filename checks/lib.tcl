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
    typ   sg13g2_stdcell_typ_1p20V_25C.lib
    fast  sg13g2_stdcell_fast_1p32V_m40C.lib
}
array set sram_corner {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}

# The kit has one set of extraction rules. Sign-off and the tile views take
# the slow and fast corners as the nominal capacitance scaled by these
# factors, so the checks read each SPEF the same way.
array set rc_scale {
    slow  1.12
    typ   1.00
    fast  0.88
}

# Reports go to build/checks, or to CHECK_REPORTS for the fault runs
set report_dir [env_or CHECK_REPORTS [file join $root_dir build checks]]
file mkdir $report_dir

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

# The hand-over files and functional constraints of both levels
proc level_settings {} {
    setting tile_netlist  [handed_over pea_tile v]
    setting tile_spef     [handed_over pea_tile spef]
    setting slice_netlist [handed_over pea_slice v]
    setting slice_spef    [handed_over pea_slice spef]
    setting tile_sdc      $::root_dir/constraints/pea_tile_func.sdc
    setting slice_sdc     $::root_dir/constraints/pea_slice_func.sdc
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

proc first_existing {args} {
    foreach path $args {
        if {[file exists $path]} {
            return $path
        }
    }
    return ""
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
    file mkdir $::report_dir
    set path   [file join $::report_dir $name.rpt]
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
# With offsets, every port delay is counted from a fixed time instead of the
# mean-arrival register (see port_offsets below).
proc read_functional_sdc {sdc {offsets {}}} {
    unset -nocomplain ::env(PEA_SCAN_FREE) ::env(PEA_NO_DRIVERS)
    if {[dict size $offsets] == 0} {
        set ::clock_tree_built 1
        read_sdc $sdc
    } else {
        with_port_offsets $offsets [list read_sdc $sdc]
    }
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# The register nearest the mean clock arrival, which the constraints count
# the port delays from, depends on what a session links. A comparison of two
# sessions therefore adds the flat reference's early and late arrival to
# every port delay as a fixed offset from the ideal edge, in both sessions.
proc port_offsets {} {
    set offsets {}
    foreach clock [lmap object [all_clocks] { get_name $object }] {
        set options [at_mean_arrival $clock]
        set at [lsearch $options -reference_pin]
        if {$at < 0} {
            dict set offsets $clock [list pin "" early 0.0 late 0.0]
            continue
        }
        set pin [lindex $options $at+1]
        dict set offsets $clock [list pin [get_full_name $pin] \
            early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
    }
    return $offsets
}

proc describe_offsets {offsets} {
    set text {}
    dict for {clock reference} $offsets {
        dict with reference {
            if {$pin eq ""} {
                lappend text "$clock from its ideal edge"
            } else {
                lappend text [format "%s from %s, early %.3f ns, late %.3f ns" $clock $pin $early $late]
            }
        }
    }
    join $text "; "
}

proc write_offsets {path offsets} {
    set out [open $path w]
    dict for {clock reference} $offsets {
        puts $out [list $clock $reference]
    }
    close $out
}

proc read_offsets {path} {
    set in [open [need_file $path]]
    set offsets [string map {\n " "} [read $in]]
    close $in
    return $offsets
}

# Runs script with the port delay commands shifted by the offsets. The
# constraints' mean-arrival reference sees no built tree while the script runs,
# so it names the clock alone and the delays start at the ideal edge.
proc with_port_offsets {offsets script} {
    set ::port_offset_table $offsets
    set ::clock_tree_built 0
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        proc ::$command {args} "shifted_port_delay $command \$args"
    }
    catch {uplevel #0 $script} result options
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        namespace eval :: [list namespace import ::sta::$command]
    }
    set ::clock_tree_built 1
    return -options $options $result
}

# Input delays move by the reference's arrival of the same kind, late for
# -max and early for -min. Output delays are met at the capture edge, which
# is the early arrival for -max and the late one for -min.
proc shifted_port_delay {command words} {
    set clock ""
    set kinds {}
    set value ""
    set kept {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
                lappend kept -clock $clock
            }
            -reference_pin {
                error "$command: a reference pin is given while the port offsets apply"
            }
            -max - -min {
                lappend kinds [string range $word 1 end]
            }
            default {
                set last [expr {$index == [llength $words] - 1}]
                if {$value eq "" && !$last && [string is double -strict $word]} {
                    set value $word
                } else {
                    lappend kept $word
                }
            }
        }
    }
    if {$clock eq ""} {
        return [::sta::$command {*}$words]
    }
    if {![dict exists $::port_offset_table $clock]} {
        error "$command: no port offset for clock $clock"
    }
    if {$kinds eq ""} {
        set kinds {max min}
    }
    set reference [dict get $::port_offset_table $clock]
    foreach kind $kinds {
        set side [expr {($command eq "set_input_delay") == ($kind eq "max") ? "late" : "early"}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set shifted [expr {$value + $sign * [dict get $reference $side]}]
        set objects [lindex $kept end]
        ::sta::$command {*}[lrange $kept 0 end-1] -$kind $shifted $objects
    }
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

# A copy of a nominal SPEF whose capacitance unit carries the corner's
# scale, kept in build/checks while it is newer than its source
proc corner_spef {path corner} {
    need_file $path
    set scale $::rc_scale($corner)
    if {$scale == 1.0} {
        return $path
    }
    set copy [file join $::report_dir spef [file rootname [file tail $path]]_$corner.spef]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
        return $copy
    }
    file mkdir [file dirname $copy]
    set in  [open $path]
    set out [open $copy.part w]
    set found 0
    while {[gets $in line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {$found} {
        fcopy $in $out
    }
    close $in
    close $out
    if {!$found} {
        file delete $copy.part
        error "$path has no *C_UNIT line in its header"
    }
    file rename -force $copy.part $copy
    return $copy
}

# Drivers on a net that carries no parasitics. An output left open, such as
# a spare cell's, has no net and is not counted.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        return 0
    }
    set count 0
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ ""} $name]]
        if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
            incr count
        }
    }
    return $count
}

# The slice linked with the tile netlist under each tile instance, or with
# the tile's timing view in its place
proc load_slice {corner tile_view {offsets {}}} {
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
    read_spef [corner_spef $::slice_spef $corner]
    if {$tile_view eq ""} {
        set tile_spef [corner_spef $::tile_spef $corner]
        foreach tile [tile_instances] {
            read_spef -path $tile $tile_spef
        }
    }
    read_functional_sdc $::slice_sdc $offsets
}

# A level's timing view placed alone in a host netlist whose ports carry the
# level's port names, so that the level's own constraints apply unchanged
proc write_host {netlist module path} {
    set in [open [need_file $netlist]]
    set text [read $in]
    close $in
    if {![regexp -indices "module\\s+$module\\s*\\(" $text found]} {
        error "no module $module in $netlist"
    }
    set body [string range $text [lindex $found 1] end]
    set declarations {}
    set names {}
    foreach line [split [string range $body 0 [string first endmodule $body]] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[[^]]*\]\s*)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations " $direction ${range}$name;"
            lappend names $name
        } elseif {[llength $names] > 0 && [string trim $line] ne ""} {
            break
        }
    }
    set out [open $path w]
    puts $out "// Written by checks/lib.tcl from $module's port declarations"
    puts $out "module ${module}_host ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out " $module u_$module ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    return [llength $names]
}

proc load_host {corner view netlist module sdc offsets} {
    read_cell_timing $corner
    read_liberty [need_file $view]
    set host [file join $::report_dir ${module}_host.v]
    file mkdir $::report_dir
    write_host $netlist $module $host
    read_verilog $host
    link_design ${module}_host
    read_functional_sdc $sdc $offsets
}

proc load_tile {corner} {
    read_cell_timing $corner
    read_verilog [need_file $::tile_netlist]
    link_design pea_tile
    read_spef [corner_spef $::tile_spef $corner]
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
            lappend found {*}[worst_paths $pin [expr {$input && $model ? "-to" : "-through"}] $object]
        }
    }
    return $found
}

proc worst_paths {name how object} {
    set rows {}
    foreach kind {max min} {
        set ends [find_timing_paths $how $object -path_delay $kind]
        if {[llength $ends] == 0} {
            lappend rows [list $name $kind "" "" "" "" ""]
            continue
        }
        # One path comes for each path group, such as a port's own clock,
        # path delay and asynchronous groups: the worst of them is kept.
        set end [lindex $ends 0]
        foreach other [lrange $ends 1 end] {
            if {[get_property $other slack] < [get_property $end slack]} {
                set end $other
            }
        }
        lappend rows [list $name $kind [get_property $end slack] \
            [expr {1e9 * [$end data_arrival_time]}] [expr {1e9 * [$end data_required_time]}] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    return $rows
}

# The worst path of one kind from each input port and to each output port,
# in the same form, and then the worst from each input port to each output
# port that it reaches, named INPUT->OUTPUT. Such a path passes no register
# on its way, or passes one through its clear, as rst_n does to
# s_axis_tready. Clock ports have no path of their own.
set pair_paths_per_output 20

proc top_port_paths {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found  {}
    set inputs {}
    foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
        if {$port in $clock_ports} {
            continue
        }
        set object [get_ports $port]
        set input  [expr {[get_property $object direction] eq "input"}]
        if {$input} {
            lappend inputs $port
        }
        lappend found {*}[worst_paths $port [expr {$input ? "-from" : "-to"}] $object]
    }
    lappend found {*}[port_pair_paths $inputs]
    return $found
}

proc port_pair_paths {inputs} {
    set outputs [get_ports -filter "direction == output"]
    set pairs   {}
    foreach kind {max min} {
        set ends [find_timing_paths -from [get_ports $inputs] -to $outputs -path_delay $kind \
            -group_path_count 100000 -endpoint_path_count $::pair_paths_per_output -unique_paths_to_endpoint]
        set per_output {}
        foreach end $ends {
            set from [get_full_name [get_property $end startpoint]]
            set to   [get_full_name [get_property $end endpoint]]
            dict incr per_output $to
            set key  "$from->$to"
            if {[dict exists $pairs $key $kind]} {
                continue
            }
            dict set pairs $key $kind [list [get_property $end slack] \
                [expr {1e9 * [$end data_arrival_time]}] [expr {1e9 * [$end data_required_time]}] $from $to]
        }
        dict for {to count} $per_output {
            if {$count >= $::pair_paths_per_output} {
                error "port pairs: $count paths to $to, the most that are read; more inputs may reach it"
            }
        }
    }
    set rows {}
    foreach key [lsort -dictionary [dict keys $pairs]] {
        foreach kind {max min} {
            if {[dict exists $pairs $key $kind]} {
                lappend rows [list $key $kind {*}[dict get $pairs $key $kind]]
            } else {
                lappend rows [list $key $kind "" "" "" "" ""]
            }
        }
    }
    return $rows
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
