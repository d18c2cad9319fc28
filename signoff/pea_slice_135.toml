# ============================================================================
# pea_slice_135.toml
# Two-grade slice sign-off at the 135 MHz grade
# ============================================================================

include = ["signoff/pea_slice_135.limits.toml", "signoff/pea_slice_dual_common.toml"]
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
