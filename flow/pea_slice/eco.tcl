# ============================================================================
# eco.tcl
# Slice timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
read_corner_spefs [stage_dir route]/$block.spef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair reads the extracted wires. Only cells that it adds, moves or resizes
# lose their wires, so the rest of the routing stays as it is.
set before [record_places]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
remove_wires [touched_nets $before]
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_dir eco]/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
filler_placement $fill_cells
global_connect
check_antennas -report_file [stage_dir eco]/antenna.rpt
save_stage eco

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir eco]/$block.spef
read_corner_spefs [stage_dir eco]/$block.spef
report_stage eco
