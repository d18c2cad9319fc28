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
