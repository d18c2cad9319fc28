# ============================================================================
# model_vs_flat.tcl
# Tile timing views against flat timing
# ============================================================================

set check model_vs_flat
source [file join [file dirname [info script]] lib.tcl]

setting build_dir     $root_dir/build
setting corner        slow
setting tile_lib      $build_dir/pea_tile/views/pea_tile_$corner.lib
setting slice_netlist [handed_over pea_slice v]
setting slice_spef    [handed_over pea_slice spef]
setting slice_sdc     $root_dir/constraints/pea_slice_func.sdc
setting flat_paths    $root_dir/build/checks/flat_timing_$corner.paths
setting limit_ns      0.100
setting listed        25
refuse_unknown_settings

set name model_vs_flat_$corner

# ----------------------------------------------------------------------------
# Slice on the tile view
# ----------------------------------------------------------------------------
load_slice $corner $tile_lib
note "slice $slice_netlist with $slice_spef"
note "tile view $tile_lib under [join [tile_instances] {, }]"
note "flat paths $flat_paths"
note "corner $corner, unannotated drivers [unannotated_drivers]"
note "port delays from [port_reference clk]"
note [format "model setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

set model {}
foreach path [tile_port_paths 1] {
    dict set model [lrange $path 0 1] [lrange $path 2 end]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# A difference is the view's slack less the flat one. The arrival and
# required times are kept beside it to tell the launch side from capture.
set differences {}
set one_sided   {}
set compared    0
foreach path [read_path_table $flat_paths] {
    lassign $path pin kind flat_slack flat_arrival flat_required flat_start flat_end
    set key [list $pin $kind]
    if {![dict exists $model $key]} {
        if {$flat_slack ne ""} {
            lappend one_sided "$pin $kind: not a pin of the tile view"
        }
        continue
    }
    lassign [dict get $model $key] model_slack model_arrival model_required
    if {$flat_slack eq "" && $model_slack eq ""} {
        continue
    }
    if {$flat_slack eq "" || $model_slack eq ""} {
        set side [expr {$flat_slack eq "" ? "view" : "flat netlist"}]
        lappend one_sided "$pin $kind: timed only in the $side"
        continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    lappend differences [list [expr {abs($difference)}] $difference $pin $kind $flat_slack $model_slack \
        [expr {$model_arrival - $flat_arrival}] [expr {$model_required - $flat_required}] $flat_start $flat_end]
}
set differences [lsort -real -decreasing -index 0 $differences]

set over 0
foreach entry $differences {
    if {[lindex $entry 0] > $limit_ns} {
        incr over
    }
}
set worst [lindex $differences 0]
verdict slack_difference [expr {$over == 0}] \
    [format "%d of %d tile-port paths within %.3f ns, worst %+.3f ns at %s %s" \
        [expr {$compared - $over}] $compared $limit_ns [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
verdict timed_alike [expr {[llength $one_sided] == 0}] \
    "[llength $one_sided] pin and kind pairs timed on one side only"
foreach fault [lrange $one_sided 0 9] {
    note "      $fault"
}

# Signed differences by kind and by the far end of the path, to tell a bias
# from scatter
foreach kind {max min} title {setup hold} {
    foreach far {port register} {
        set values {}
        foreach entry $differences {
            lassign $entry size difference pin path_kind
            set start [lindex $entry end-1]
            set end   [lindex $entry end]
            set at_port [expr {[string first / $start] < 0 || [string first / $end] < 0}]
            if {$path_kind eq $kind && $at_port == ($far eq "port")} {
                lappend values $difference
            }
        }
        if {[llength $values] > 0} {
            note [format "info  %s to or from a slice %s, view minus flat %+.3f to %+.3f ns over %d paths" \
                $title $far [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
        }
    }
}

quiet_note ""
quiet_note "worst differences, view minus flat, with the differences of arrival and required time"
quiet_note [format "  %-24s %-4s %9s %9s %9s %9s %9s  %s" pin kind "flat" "view" "slack" "arrival" "required" "flat path"]
foreach entry [lrange $differences 0 $listed-1] {
    lassign $entry size difference pin kind flat_slack model_slack arrival required start end
    quiet_note [format "  %-24s %-4s %9.3f %9.3f %+9.3f %+9.3f %+9.3f  %s -> %s" \
        $pin $kind $flat_slack $model_slack $difference $arrival $required $start $end]
}

finish $name
