# ============================================================================
# route.tcl
# Slice global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage clock 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tile pin diodes
# ----------------------------------------------------------------------------
# The antenna check counts only the gate area that the tile's abstract gives
# its pins, so long slice wires into a tile can break the rule unseen by the
# router. A diode goes beside each tile input and beside each gate that a
# tile output drives.
set diode   [[ord::get_db] findMaster $antenna_cell]
set diodes  0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode "tile_diode_[incr ::diodes]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach tile [[ord::get_db_block] getInsts] {
    if {[[$tile getMaster] getName] ne "pea_tile"} {
        continue
    }
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } else {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isOutputSignal] && ![[$inst getMaster] isBlock]} {
                    lassign [$inst getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "route: $diodes diodes at the tile pins"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 holds most cell pins and gives up the largest share to pin access.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [stage_dir route]/congestion.rpt

# Repairs on the routed estimate, with the routes of moved cells redone. Hold
# is left to the ECO stage, which repairs it on extracted wires, since the
# routed estimate asked for about 190 delay cells that the final layout did
# not need (run H1).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
save_step route 1_global

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc [stage_dir route]/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
save_step route 2_detail

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_antennas -report_file [stage_dir route]/antenna.rpt

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
save_stage route

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir route]/$block.spef
read_corner_spefs [stage_dir route]/$block.spef
report_stage route
