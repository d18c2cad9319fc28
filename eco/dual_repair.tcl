# ============================================================================
# dual_repair.tcl
# Timing repair of the two-grade slice on extracted wires
# ============================================================================

source [file join [file dirname [info script]] .. flow pea_slice setup.tcl]

read_timing_views
read_db [stage_dir clock]/$block.odb
read_constraints 1
read_corner_spefs [stage_dir clock]/$block.spef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The stage times the 135 MHz constraints, which bound every path at least
# as tightly as the 125 MHz ones. Its worst SRAM read came within 0.025 ns
# of sign-off's, on either side, so setup keeps 0.1 ns.
set grade_setup_margin 0.1
file mkdir [stage_dir repair]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [record_places]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $grade_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
remove_wires [touched_nets $before]
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_dir repair]/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
filler_placement $fill_cells
global_connect
check_antennas -report_file [stage_dir repair]/antenna.rpt
save_stage repair

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir repair]/$block.spef
read_corner_spefs [stage_dir repair]/$block.spef
report_stage repair
