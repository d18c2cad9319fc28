# ============================================================================
# pdn.tcl
# Tile power grid, Metal1 rails to Metal5 pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Metal4 straps run north to south between the signal tracks, Metal5 straps
# run west to east over the whole tile and carry the supply pins, which the
# slice reaches from TopMetal1.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width $metal4_width \
    -pitch $metal4_pitch -offset $metal4_offset
add_pdn_stripe -grid tile_grid -layer Metal5 -width $metal5_width \
    -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
