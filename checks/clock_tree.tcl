# ============================================================================
# clock_tree.tcl
# Clock insertion and skew of the routed levels
# ============================================================================

set check clock_tree
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

setting build_dir          $root_dir/build
setting tile_netlist       [handed_over pea_tile v]
setting tile_spef          [handed_over pea_tile spef]
setting slice_netlist      [handed_over pea_slice v]
setting slice_spef         [handed_over pea_slice spef]
setting tile_sdc           $root_dir/constraints/pea_tile_func.sdc
setting slice_sdc          $root_dir/constraints/pea_slice_func.sdc
setting level              [expr {[file exists $slice_netlist] ? "slice" : "tile"}]
setting corner             slow
setting clock              clk
setting tile_insertion_ns  2.7
setting slice_insertion_ns 5.1
setting skew_ns            0.8
setting tile_pin_spread_ns 0.15
setting sram_advance_ns    0.30
setting tile_synth         [synthesized_netlist $tile_netlist pea_tile]
setting slice_synth        [synthesized_netlist $slice_netlist pea_slice]
setting gate_roots         [expr {$level eq "slice" ? {clk pclk} : {clk}}]
setting level_masters      {pea_tile}
setting sink_pairs         {spare65_sdfrbpq_1_0 u_seq.illegal_flag$_SDFFE_PP0P_}
setting shown              20
refuse_unknown_settings

set name [expr {$level eq "slice" ? "clock_tree_$corner" : "clock_tree_tile_$corner"}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$level eq "slice"} {
    load_slice $corner ""
    note "slice $slice_netlist with $slice_spef"
    note "tiles $tile_netlist with $tile_spef"
} else {
    load_tile $corner
    note "tile $tile_netlist with $tile_spef"
}
note "corner $corner, capacitance times $rc_scale($corner), late arrivals of $clock with the constraints' derates"
note "unannotated drivers [unannotated_drivers]"

# ----------------------------------------------------------------------------
# Clock gates of every sink
# ----------------------------------------------------------------------------
# A tree edit must leave each sink behind the gates that synthesis gave it.
# The gate sets are read from the netlists alone, so they hold at every
# corner and grade.
if {[catch {
    if {$level eq "slice"} {
        check_gate_sets gate_sets pea_slice $slice_synth $slice_netlist $gate_roots $sink_pairs
    }
    check_gate_sets gate_sets_tile pea_tile $tile_synth $tile_netlist clk {}
} message]} {
    puts "$check: FAIL  input  the clock gates could not be compared: $message"
    exit 2
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every register and memory clock pin, by the edge that triggers it. Clock
# gates are left out, since their latch is part of the tree.
set arrival {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} {
            continue
        }
        set time [get_property $pin arrival_max_$edge]
        if {[string is double -strict $time]} {
            dict set arrival [get_full_name $pin] $time
        }
    }
}

# Group by tile instance, memory and the level's own registers
set tiles [expr {$level eq "slice" ? [tile_instances] : {}}]
set groups {}
dict for {pin time} $arrival {
    set group registers
    foreach tile $tiles {
        if {[string first $tile/ $pin] == 0} {
            set group $tile
        }
    }
    set ref [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {$ref in $srams} {
        set group memories
    }
    dict lappend groups $group $pin
}

proc times {pins} {
    lmap pin $pins { dict get $::arrival $pin }
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ns {value} {
    format %.3f $value
}

proc list_sinks {} {
    set ranked [lsort -real -stride 2 -index 1 $::arrival]
    quiet_note ""
    quiet_note "earliest sinks"
    foreach {pin time} [lrange $ranked 0 19] {
        quiet_note [format "  %8s  %s" [ns $time] $pin]
    }
    quiet_note "latest sinks"
    foreach {pin time} [lrange $ranked end-19 end] {
        quiet_note [format "  %8s  %s" [ns $time] $pin]
    }
}

quiet_note ""
quiet_note [format "%-12s %7s %10s %10s" group sinks "first (ns)" "last (ns)"]
dict for {group pins} $groups {
    set values [times $pins]
    quiet_note [format "%-12s %7d %10s %10s" $group [llength $pins] \
        [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
}
quiet_note ""

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------
# A hierarchical pin has no arrival of its own, so a tile's clock pin is
# timed at the first cells behind it, the root of the tile's own tree. The
# tile alone is timed the same way, without the constraints' driving cell.
proc clock_pin_arrival {net} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_max_rise }]
}

if {$level eq "tile"} {
    set pin_time  [clock_pin_arrival clk]
    set values    [times [dict get $groups registers]]
    set insertion [expr {[tcl::mathfunc::max {*}$values] - $pin_time}]
    verdict tile_insertion [expr {$insertion <= $tile_insertion_ns}] \
        "[ns $insertion] ns from the clock pin at [ns $pin_time] to the last flop, limit $tile_insertion_ns"
    set tile_skew [spread $values]
    note [format "share  %-38s %8s %8s  %s" "Skew inside a tile ([llength $values] sinks)" [ns $tile_skew] 0.25 \
        [expr {$tile_skew <= 0.25 ? "inside" : "outside"}]]
    note "slice limits need the routed slice: insertion $slice_insertion_ns, skew $skew_ns, tile pins $tile_pin_spread_ns"
    list_sinks
    finish $name
}

set pin_times {}
foreach tile $tiles {
    set pin_time  [clock_pin_arrival $tile/clk]
    set values    [times [dict get $groups $tile]]
    set insertion [expr {[tcl::mathfunc::max {*}$values] - $pin_time}]
    lappend pin_times $pin_time
    verdict "tile_insertion $tile" [expr {$insertion <= $tile_insertion_ns}] \
        "[ns $insertion] ns from the clock pin at [ns $pin_time] to the last flop, limit $tile_insertion_ns"
}
set pin_spread [spread $pin_times]
verdict tile_pin_spread [expr {$pin_spread <= $tile_pin_spread_ns}] \
    "[ns $pin_spread] ns between the four tile clock pins, limit $tile_pin_spread_ns"

# ----------------------------------------------------------------------------
# Slice insertion and skew
# ----------------------------------------------------------------------------
set all_times [dict values $arrival]
set last      [tcl::mathfunc::max {*}$all_times]
set skew      [spread $all_times]
verdict slice_insertion [expr {$last <= $slice_insertion_ns}] \
    "[ns $last] ns from the clk port to the last sink, limit $slice_insertion_ns"
verdict skew [expr {$skew <= $skew_ns}] \
    "[ns $skew] ns over [llength $all_times] register and memory clock pins, limit $skew_ns"

# ----------------------------------------------------------------------------
# Tile and register spreads
# ----------------------------------------------------------------------------
set tile_times {}
set inner {}
foreach tile $tiles {
    set values [times [dict get $groups $tile]]
    lappend tile_times {*}$values
    lappend inner [spread $values]
}
set tile_mean [mean $tile_times]
set register_gaps [lmap time [times [dict get $groups registers]] { expr {abs($time - $tile_mean)} }]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The advance of each SRAM clock pin is the tiles' mean arrival less its own.
# Neither the constraints nor their document give SRAM inputs a hold budget
# of their own, so the advance is held to its share of the skew budget.
set largest_advance ""
if {![dict exists $groups memories]} {
    verdict sram_advance 0 "no SRAM clock pin found"
} else {
    set memory_pins     [lsort -dictionary [dict get $groups memories]]
    set memory_times    [times $memory_pins]
    set advances        [lmap time $memory_times { expr {$tile_mean - $time} }]
    set largest_advance [tcl::mathfunc::max {*}$advances]
    set first_memory    [lindex $memory_pins [lsearch -exact $advances $largest_advance]]
    verdict sram_advance [expr {$largest_advance <= $sram_advance_ns}] \
        "[llength $memory_pins] SRAM clock pins [ns [tcl::mathfunc::min {*}$memory_times]] to [ns [tcl::mathfunc::max {*}$memory_times]] ns, spread [ns [spread $memory_times]], advance on the tiles' mean up to [ns $largest_advance] at $first_memory, limit $sram_advance_ns"
    note [format "      %-44s %8s %8s" "SRAM clock pin" "arrival" "advance"]
    foreach pin $memory_pins time $memory_times advance $advances {
        note [format "      %-44s %8s %8s" $pin [ns $time] [ns $advance]]
    }
}

# ----------------------------------------------------------------------------
# Skew budget shares
# ----------------------------------------------------------------------------
# The specification's shares, each against its own figure. The pin spread,
# the SRAM advance and the total are limits above. The other two shares are
# reported only, because the total holds the tree to the skew limit.
set shares [list \
    "Skew inside a tile"                    [tcl::mathfunc::max {*}$inner]         0.25 \
    "Spread of the four tile clock pins"    $pin_spread                            $tile_pin_spread_ns \
    "Top registers against the tiles' mean" [tcl::mathfunc::max {*}$register_gaps] 0.10 \
    "SRAM clock advance"                    $largest_advance                       $sram_advance_ns \
    "Total"                                 $skew                                  $skew_ns]
note [format "share  %-38s %8s %8s" "budget share (tiles' mean [ns $tile_mean] ns)" figure budget]
foreach {label figure budget} $shares {
    if {$figure eq ""} {
        note [format "share  %-38s %8s %8s  %s" $label - $budget "not measured"]
        continue
    }
    note [format "share  %-38s %8s %8s  %s" $label [ns $figure] [format %.2f $budget] \
        [expr {$figure <= $budget ? "inside" : "outside"}]]
}

list_sinks
finish $name
