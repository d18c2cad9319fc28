# ============================================================================
# model_vs_flat.tcl
# Timing views of a level against flat timing
# ============================================================================

set check model_vs_flat
source [file join [file dirname [info script]] lib.tcl]

setting build_dir     $root_dir/build
setting level         tile
setting corner        slow
setting session       view
setting tile_netlist  [handed_over pea_tile v]
setting tile_spef     [handed_over pea_tile spef]
setting slice_netlist [handed_over pea_slice v]
setting slice_spef    [handed_over pea_slice spef]
setting slice_sdc     $root_dir/constraints/pea_slice_func.sdc
setting view_lib      [expr {$level eq "tile" ? "$build_dir/pea_tile/views/pea_tile_$corner.lib" :
                             [first_existing $build_dir/pea_slice/views/pea_slice_$corner.lib \
                                 $build_dir/handoff/pea_slice/pea_slice_$corner.lib]}]
setting offsets       $report_dir/flat_timing_$corner.offsets
setting flat_paths    $report_dir/model_vs_flat_${level}_$corner.flat
setting limit_ns      0.100
# The slice's two asynchronous inputs are bounded in the constraints with
# set_max_delay -ignore_clock_latency, which a Liberty view can't carry: the
# view's checks against clk and pclk count the clock arrival at the capture
# register, which flat timing leaves out. The worst path from each of them
# may therefore differ by up to the latest arrival of its capture clock at a
# register in the flat session of the same corner, which the flat session
# writes beside its table. Every other path, their paths to output
# ports too, has limit_ns.
setting exceptions    {rst_n clk presetn pclk}
setting latest_arrivals [file rootname $flat_paths].latest
setting listed        25
refuse_unknown_settings

if {$level ni {tile slice} || $session ni {flat view}} {
    puts "$check: FAIL  settings  level is tile or slice, session is flat or view"
    exit 2
}
set name model_vs_flat_${level}_$corner

# ----------------------------------------------------------------------------
# Port offsets
# ----------------------------------------------------------------------------
# Both sessions count the port delays from the flat session's reference
# arrival, written by the flat timing check of the same corner.
set port_offset_values [read_offsets $offsets]
note "port delays from fixed offsets of $offsets: [describe_offsets $port_offset_values]"

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------
# The slice with the tile netlists. Its port paths become the table that the
# view session compares against.
if {$session eq "flat"} {
    load_slice $corner "" $port_offset_values
    note "slice $slice_netlist with $slice_spef"
    note "tiles $tile_netlist with $tile_spef under [join [tile_instances] {, }]"
    note "corner $corner, capacitance times $rc_scale($corner), unannotated drivers [unannotated_drivers]"
    note [format "flat setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
    set paths [expr {$level eq "tile" ? [tile_port_paths 0] : [top_port_paths]}]
    write_path_table $flat_paths $paths
    if {$level eq "slice"} {
        set out [open $latest_arrivals w]
        foreach clock [lsort -unique [dict values $exceptions]] {
            set latest 0.0
            foreach pin [all_registers -clock $clock -clock_pins] {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne "" && $arrival > $latest} {
                    set latest $arrival
                }
            }
            puts $out [list $clock $latest]
            note [format "latest %s arrival at a register %.3f ns, written to %s" $clock $latest $latest_arrivals]
        }
        close $out
    }
    set timed [llength [lsearch -all -not -exact -index 2 $paths ""]]
    verdict flat_paths [expr {$timed > 0}] "$timed of [llength $paths] $level port and kind pairs timed, table $flat_paths"
    finish ${name}_flat
}

# ----------------------------------------------------------------------------
# View session
# ----------------------------------------------------------------------------
# At the tile level the slice is linked with the tile view under each
# instance. At the slice level the slice view stands alone in a host whose
# ports carry the slice's port names, as a chip would place it.
if {$view_lib eq ""} {
    puts "$check: FAIL  input  no pea_slice view of corner $corner in pea_slice/views or handoff/pea_slice"
    exit 2
}
if {$level eq "tile"} {
    load_slice $corner $view_lib $port_offset_values
    note "slice $slice_netlist with $slice_spef"
    note "tile view $view_lib under [join [tile_instances] {, }]"
    note "corner $corner, capacitance times $rc_scale($corner), unannotated drivers [unannotated_drivers]"
} else {
    load_host $corner $view_lib $slice_netlist pea_slice $slice_sdc $port_offset_values
    note "slice view $view_lib in a host with the ports of $slice_netlist"
    note "corner $corner"
}
note "flat paths $flat_paths"
note [format "view setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

set model {}
foreach path [expr {$level eq "tile" ? [tile_port_paths 1] : [top_port_paths]}] {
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
set flat_keys   {}
foreach path [read_path_table $flat_paths] {
    lassign $path pin kind flat_slack flat_arrival flat_required flat_start flat_end
    set key [list $pin $kind]
    dict set flat_keys $key 1
    if {![dict exists $model $key]} {
        if {$flat_slack ne ""} {
            lappend one_sided "$pin $kind: not a pin of the $level view"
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
dict for {key timing} $model {
    if {![dict exists $flat_keys $key] && [lindex $timing 0] ne ""} {
        lappend one_sided "[join $key { }]: timed only in the view"
    }
}
set differences [lsort -real -decreasing -index 0 $differences]

# The worst path from each excepted pin is judged against its own bound, and
# every other path against limit_ns.
set excepted {}
set over     0
set judged   0
set worst    {0 0 none -}
foreach entry $differences {
    lassign $entry size difference pin kind
    if {$level eq "slice" && [dict exists $exceptions $pin] && $kind eq "max"} {
        dict set excepted $pin $entry
        continue
    }
    incr judged
    if {$size > $limit_ns} {
        incr over
    }
    if {[lindex $worst 2] eq "none"} {
        set worst $entry
    }
}
verdict slack_difference [expr {$over == 0 && $judged > 0}] \
    [format "%d of %d %s port paths within %.3f ns, worst %+.3f ns at %s %s, %d over" \
        [expr {$judged - $over}] $judged $level $limit_ns [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] $over]
if {$level eq "slice"} {
    set in [open [need_file $latest_arrivals]]
    set latest [string map {\n " "} [read $in]]
    close $in
    dict for {pin clock} $exceptions {
        if {![dict exists $latest $clock] || ![string is double -strict [dict get $latest $clock]]} {
            verdict exception_$pin 0 "no latest $clock arrival in $latest_arrivals"
            continue
        }
        set bound [dict get $latest $clock]
        if {![dict exists $excepted $pin]} {
            verdict exception_$pin 0 "$pin has no worst path timed on both sides"
            continue
        }
        lassign [dict get $excepted $pin] size difference
        verdict exception_$pin [expr {$bound > 0 && $size <= $bound}] \
            [format "worst path from %s %+.3f ns in the view against flat, bound %.3f ns, the latest %s arrival" \
                $pin $difference $bound $clock]
    }
}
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
