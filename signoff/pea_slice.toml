# ============================================================================
# pea_slice.toml
# Slice sign-off at the 125 MHz grade
# ============================================================================

include = ["signoff/pea_slice.limits.toml", "signoff/pea_slice_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pea_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/pea_slice_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The tile's sign-off at 125 MHz gives the tile's power to this grade's IR
# step and shows the tile clean to its LVS.
[[macro]]
name   = "pea_tile"
lef    = "build/pea_tile/views/pea_tile.lef"
gds    = "build/pea_tile/final/pea_tile.gds"
lib    = { slow = "build/pea_tile/views/pea_tile_slow.lib", typical = "build/pea_tile/views/pea_tile_typ.lib", fast = "build/pea_tile/views/pea_tile_fast.lib" }
report = "build/signoff/pea_tile/report.json"
