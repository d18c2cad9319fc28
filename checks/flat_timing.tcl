# ============================================================================
# flat_timing.tcl
# Slice timed flat with the tile netlists
# ============================================================================

set check flat_timing
source [file join [file dirname [info script]] lib.tcl]

setting build_dir          $root_dir/build
setting tile_netlist       [handed_over pea_tile v]
setting tile_spef          [handed_over pea_tile spef]
setting slice_netlist      [handed_over pea_slice v]
setting slice_spef         [handed_over pea_slice spef]
setting slice_sdc          $root_dir/constraints/pea_slice_func.sdc
setting corner             slow
setting min_setup_slack_ns 0.0
setting min_hold_slack_ns  0.0
refuse_unknown_settings

set name flat_timing_$corner

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
load_slice $corner ""
note "slice $slice_netlist with $slice_spef"
note "tiles $tile_netlist with $tile_spef under [join [tile_instances] {, }]"
note "corner $corner, capacitance times $rc_scale($corner), functional constraints $slice_sdc"
note "unannotated drivers [unannotated_drivers]"
note "port delays from [port_reference clk]"

# The reference arrivals that the view comparison applies as fixed offsets
set offsets [port_offsets]
write_offsets [file join $report_dir $name.offsets] $offsets
note "reference arrivals: [describe_offsets $offsets]"

# ----------------------------------------------------------------------------
# Whole slice
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
verdict setup [expr {$setup_wns >= $min_setup_slack_ns}] \
    [format "WNS %.3f ns, TNS %.3f ns, limit %.3f" $setup_wns $setup_tns $min_setup_slack_ns]
verdict hold [expr {$hold_wns >= $min_hold_slack_ns}] \
    [format "WNS %.3f ns, TNS %.3f ns, limit %.3f" $hold_wns $hold_tns $min_hold_slack_ns]

# ----------------------------------------------------------------------------
# Tile-port paths
# ----------------------------------------------------------------------------
set paths [tile_port_paths 0]
write_path_table [file join $report_dir $name.paths] $paths

proc timed {paths kind} {
    set kept {}
    foreach path $paths {
        if {[lindex $path 1] eq $kind && [lindex $path 2] ne ""} {
            lappend kept $path
        }
    }
    lsort -real -index 2 $kept
}

set untimed 0
foreach path $paths {
    if {[lindex $path 2] eq ""} {
        incr untimed
    }
}
foreach kind {max min} item {tile_port_setup tile_port_hold} limit [list $min_setup_slack_ns $min_hold_slack_ns] {
    set worst [lindex [timed $paths $kind] 0]
    verdict $item [expr {[lindex $worst 2] >= $limit}] \
        [format "worst %.3f ns at %s, %d pins timed" [lindex $worst 2] [lindex $worst 0] [llength [timed $paths $kind]]]
}
note "info  $untimed pin and kind pairs have no timed path"

# Worst slack by tile and port, setup and hold
set groups {}
foreach path $paths {
    lassign $path pin kind slack
    if {$slack eq ""} {
        continue
    }
    set key [list {*}[port_group $pin] $kind]
    if {![dict exists $groups $key] || $slack < [dict get $groups $key]} {
        dict set groups $key $slack
    }
}
quiet_note ""
quiet_note [format "%-8s %-12s %11s %11s" tile port "setup (ns)" "hold (ns)"]
set ports {}
dict for {key slack} $groups {
    lappend ports [lrange $key 0 1]
}
proc group_slack {groups key} {
    if {[dict exists $groups $key]} {
        return [format %.3f [dict get $groups $key]]
    }
    return -
}
foreach entry [lsort -unique $ports] {
    lassign $entry tile port
    quiet_note [format "%-8s %-12s %11s %11s" $tile $port \
        [group_slack $groups [list $tile $port max]] [group_slack $groups [list $tile $port min]]]
}

foreach kind {max min} title {setup hold} {
    quiet_note ""
    quiet_note "worst tile-port paths, $title"
    foreach path [lrange [timed $paths $kind] 0 19] {
        lassign $path pin kind slack arrival required start end
        quiet_note [format "  %8.3f  %-24s %s -> %s" $slack $pin $start $end]
    }
}

foreach kind {max min} {
    with_output_to_variable text {report_checks -path_delay $kind -format full_clock_expanded -digits 3}
    quiet_note ""
    foreach line [split $text \n] {
        quiet_note $line
    }
}

quiet_note ""
quiet_note "every tile-port path"
quiet_note [format "  %-24s %-4s %8s  %s" pin kind "slack" "start -> end"]
foreach path $paths {
    lassign $path pin kind slack arrival required start end
    if {$slack eq ""} {
        quiet_note [format "  %-24s %-4s %8s" $pin $kind -]
    } else {
        quiet_note [format "  %-24s %-4s %8.3f  %s -> %s" $pin $kind $slack $start $end]
    }
}

finish $name
