# ============================================================================
# pea_slice_eco.toml
# Slice sign-off after the release 1.3 metal-only change
# ============================================================================

include = "signoff/pea_slice.limits.toml"
design  = "eco/design.json"

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[files]
synth = "build/pea_slice_eco/synth/pea_slice.v"
def   = "build/pea_slice_eco/final/pea_slice.def"
gds   = "build/pea_slice_eco/final/pea_slice.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The change is laid onto the release 1.2 slice with its spare cells, so
# every cell, the pins, the outline and the power straps stay in place.
[frozen]
start  = "build/pea_slice/final/pea_slice.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.3 changes the sequencer by rewiring spare cells on Metal1 to Metal5, and the base layers, pins and the power straps on TopMetal1 and TopMetal2 must stay as released"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pea_tile"
lef  = "build/pea_tile/views/pea_tile.lef"
gds  = "build/pea_tile/final/pea_tile.gds"
lib  = { slow = "build/pea_tile/views/pea_tile_slow.lib", typical = "build/pea_tile/views/pea_tile_typ.lib", fast = "build/pea_tile/views/pea_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------
# Shift mode is not searched once every flop is a scan flop, so the reset
# bypass of test_mode needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through pea_rstsync (u_rstsync_core, u_apb.u_rstsync_apb)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase request and acknowledge levels, each through its own pea_sync (u_apb.u_sync_req, u_apb.u_sync_ack)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rstsync_core.stage[1]", "u_apb.u_rstsync_apb.stage[1]"]
reason = "each domain's synchronized reset level, seen by the other domain through a pea_sync (u_apb.u_sync_core_reset, u_apb.u_sync_apb_reset)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.payload_addr", "u_apb.payload_wdata", "u_apb.payload_write"]
reason = "APB payload, loaded a pclk cycle before the request rises and held until the acknowledge is seen, and used by the core only after u_apb.u_sync_req"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.reply_rdata", "u_apb.reply_err"]
reason = "core reply, loaded a clk cycle before the acknowledge rises and held until the next access, and used by the APB side only after u_apb.u_sync_ack"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers and store halves, so the two low bits are ignored as the interface document states"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow after the first global placement, and the RTL only declares the scan ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The committed views and the hand-off are of the release 1.4 slice, whose
# abstract and pin order differ from release 1.3 and whose timing views were
# extracted again, so they are compared in the release 1.4 configuration
# alone.
