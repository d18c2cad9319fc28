# ============================================================================
# pea_slice_135.toml
# Slice sign-off at the 135 MHz grade
# ============================================================================

include = ["signoff/pea_slice_135.limits.toml", "signoff/pea_slice_common.toml"]
design  = "designs/pea_slice_135.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pea_slice_func_135.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/pea_slice_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The tile's sign-off at 135 MHz gives the tile's power to this grade's IR
# step and shows the tile clean to its LVS.
[[macro]]
name   = "pea_tile"
lef    = "build/pea_tile/views/pea_tile.lef"
gds    = "build/pea_tile/final/pea_tile.gds"
lib    = { slow = "build/pea_tile/views/pea_tile_slow.lib", typical = "build/pea_tile/views/pea_tile_typ.lib", fast = "build/pea_tile/views/pea_tile_fast.lib" }
report = "build/signoff_135/pea_tile_135/report.json"
