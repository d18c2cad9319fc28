# ============================================================================
# place.tcl
# Slice placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The sequencer and the store meet under the store's west corner, where the
# instruction register, write data and stack registers cross to the
# sequencer's decode. Padding spreads their cells and the wires between them.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach unit $padded_units {
        if {[string match "$unit.*" [$inst getName]]} {
            lappend padded [$inst getName]
            break
        }
    }
}
set_placement_padding -instances [get_cells $padded] -left $unit_padding -right $unit_padding
puts "place: [llength $padded] cells of $padded_units padded by $unit_padding sites"
global_placement -density $place_density
save_step place 1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 32 to 39 hold the slice's own clk flops and chain 40 its pclk flops.
# The tiles' chains pass straight through on ports of their own.
set chain_report [stage_dir place]/scan_chains.txt
file delete $chain_report
scan_stitch clk \
    [bus_bits scan_in  $core_chains $core_chain_first] \
    [bus_bits scan_out $core_chains $core_chain_first] \
    $scan_style $scan_bin_um $scan_max_length $chain_report
scan_stitch pclk [bus_bits scan_in 1 $apb_chain] [bus_bits scan_out 1 $apb_chain] \
    $scan_style $scan_bin_um $scan_max_length $chain_report
save_step place 2_stitch

# ----------------------------------------------------------------------------
# Core reset clear
# ----------------------------------------------------------------------------
# The synchronizer's output resets most core registers through their logic
# and registered copies, and clears a few flops at once: s_axis_tready,
# m_axis_tvalid, done and the core side of the APB handshake. Their clear
# pins go on nets of their own, reset_clear_0 to reset_clear_2 for the west,
# middle and east thirds of the slice's width, each from a buffer beside the
# synchronizer, so that rst_n reaches the three ports within their budgets
# instead of at the end of the chain that repair builds through the other
# loads. Timing repair may rebuffer these nets later, and their loads then
# need not stay in their thirds.

# Clear pins behind a net, through the buffers and inverter pairs that
# synthesis put after the synchronizer
proc clear_pins_behind {net {inverted 0}} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
            lappend pins {*}[clear_pins_behind [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
            lappend pins {*}[clear_pins_behind [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {$pin eq "RESET_B"} {
            if {$inverted} {
                error "place: [$inst getName]/RESET_B takes the core reset inverted"
            }
            lappend pins $iterm
        }
    }
    return $pins
}

proc split_reset_clear {source master} {
    set block  [ord::get_db_block]
    set driver [[$block findInst [lindex [split $source /] 0]] findITerm [lindex [split $source /] 1]]
    set root   [$driver getNet]
    set width  [[$block getDieArea] dx]
    lassign [[$driver getInst] getLocation] x y
    set groups {}
    foreach iterm [clear_pins_behind $root] {
        set third [expr {min(2, int(3 * [lindex [[$iterm getInst] getLocation] 0] / $width))}]
        dict lappend groups $third $iterm
    }
    if {[dict size $groups] == 0} {
        error "place: no clear pin behind $source"
    }
    foreach third [lsort -integer [dict keys $groups]] {
        set net    [odb::dbNet_create $block reset_clear_$third]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_clear_driver_$third]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        foreach iterm [dict get $groups $third] {
            $iterm disconnect
            $iterm connect $net
        }
        puts "place: reset_clear_driver_$third drives [llength [dict get $groups $third]] clear pins:\
            [join [lmap iterm [dict get $groups $third] { [$iterm getInst] getName }] {, }]"
    }
}

split_reset_clear u_rstsync_core.u_bypass/X $reset_clear_buffer

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, and repair builds the
# buffer tree on scan_en, which reaches every flop.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

save_stage place
report_stage place

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route after the database is saved, for its overflow only
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file [stage_dir place]/congestion.rpt
