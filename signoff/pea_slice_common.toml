# ============================================================================
# pea_slice_common.toml
# Slice sign-off settings common to both grades
# ============================================================================
# Included by pea_slice.toml (125 MHz) and pea_slice_135.toml (135 MHz),
# which add the specification's limits of their grade, the design
# description and the functional-mode constraints. One layout serves both.

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[files]
synth = "build/pea_slice/synth/pea_slice.v"
def   = "build/pea_slice/final/pea_slice.def"
gds   = "build/pea_slice/final/pea_slice.gds"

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

# The tile's [[macro]] stands in each grade's file, since each names the
# tile's sign-off run of its own grade.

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
# One set of timing views serves both grades, since a Liberty view carries
# no period.
[[rebuilt]]
committed = "views/pea_slice/*.lef"
built     = "build/handoff/pea_slice/*.lef"

[[rebuilt]]
committed = "views/pea_slice/*.lib"
built     = "build/handoff/pea_slice/*.lib"

[[rebuilt]]
committed = "views/pea_slice/*_pins.txt"
built     = "build/handoff/pea_slice/*_pins.txt"
