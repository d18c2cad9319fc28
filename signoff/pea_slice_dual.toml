# ============================================================================
# pea_slice_dual.toml
# Two-grade slice sign-off at the 125 MHz grade
# ============================================================================

include = ["signoff/pea_slice.limits.toml", "signoff/pea_slice_dual_common.toml"]
design  = "eco/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pea_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/pea_slice_scan_shift.sdc"]
