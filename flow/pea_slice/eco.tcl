# ============================================================================
# eco.tcl
# Slice clock trim and timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
read_corner_spefs [stage_dir route]/$block.spef

proc route_changed {nets} {
    global_route -start_incremental
    remove_wires $nets
    global_route -end_incremental
    detailed_route -output_drc [stage_dir eco]/drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose 1
}

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef [stage_dir eco]/$::block.spef
    read_corner_spefs [stage_dir eco]/$::block.spef
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------
# Placement estimates of the clock arrivals were found up to 0.4 ns off on
# long branches, so the tiles' delay buffers and the SRAM branches are
# trimmed again on extracted wires, a round at a time, until none
# changes. The later rounds only size, so that the trim ends on wires that
# its own choices were made on. A resize moved a branch by up to 0.02 ns
# once routed again, so sizing goes on for up to two rounds more while an
# SRAM lies outside its window.
remove_fillers
for {set round 1} {$round <= $clock_trim_rounds + $clock_extra_rounds} {incr round} {
    set before  [record_places]
    centre_tiles
    delay_captures
    set branches [size_srams [expr {$round < $clock_trim_rounds}]]
    set touched [touched_nets $before]
    puts "eco: clock trim round $round, [llength $touched] nets touched, [llength $branches] branch nets changed"
    if {[llength $touched] + [llength $branches] == 0} {
        break
    }
    detailed_placement
    route_changed [lsort -unique [concat [touched_nets $before] $branches]]
    extract
    if {$round >= $clock_trim_rounds && [srams_in_window]} {
        break
    }
}
report_srams [stage_dir eco]/sram_clock.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair reads the extracted wires. Only cells that it adds, moves or resizes
# lose their wires, so the rest of the routing stays as it is.
set before [record_places]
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
extract
report_srams [stage_dir eco]/sram_clock.rpt
report_stage eco
