# ============================================================================
# pdn.tcl
# Slice power grid on Metal5, TopMetal1 and TopMetal2
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails reach TopMetal1 through via stacks. TopMetal1 runs north to south
# over everything, TopMetal2 west to east, and the supply pins are on
# TopMetal2.
define_pdn_grid -name slice_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid slice_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $top1_width \
    -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid slice_grid -layer TopMetal2 -width $top2_width \
    -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid slice_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and are met by
# the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells [list $pe_sram $stage_sram] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tile grids
# ----------------------------------------------------------------------------
# The tiles carry their supply pins on Metal5 straps, which the TopMetal1
# straps cross.
define_pdn_grid -name tile_grid -macro -cells pea_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
