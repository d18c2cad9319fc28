# ============================================================================
# pea_tile_135.toml
# Tile sign-off configuration, 135 MHz grade
# ============================================================================

include = "signoff/pea_tile_135.limits.toml"
design  = "designs/pea_tile_135.json"

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[files]
synth = "build/pea_tile/synth/pea_tile.v"
def   = "build/pea_tile/final/pea_tile.def"
gds   = "build/pea_tile/final/pea_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pea_tile_func_135.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/pea_tile_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["rst_n", "bc_ctl*", "bc_port*", "bc_sp*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["mem_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["gor", "mem_addr*", "mem_ren", "mem_wen"]
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["mem_wdata*", "mem_wmask*"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["mesh_*", "sp_*"]
modes     = ["func"]
input_ns  = [0.0, 4.57]
output_ns = [0.0, 4.57]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros of the bench
# ----------------------------------------------------------------------------
# The tile holds no SRAM, but it is tested in place in the slice, whose bench
# needs the kit models of these two.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow after the first global placement, and the RTL only declares the scan ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile holds no reset synchronizer or bypass, and test_mode is a port only so that every level carries the same test inputs"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/pea_tile/*.lef"
built     = "build/handoff/pea_tile/*.lef"

[[rebuilt]]
committed = "views/pea_tile/*.lib"
built     = "build/handoff/pea_tile/*.lib"

[[rebuilt]]
committed = "views/pea_tile/*_pins.txt"
built     = "build/handoff/pea_tile/*_pins.txt"
