# ============================================================================
# clock.tcl
# Clock tree options of the router's own
# ============================================================================

# The tree builder spends skew on timing unless it is bounded. The bound is
# the tile's share of the slice skew budget, and the slice tree keeps the
# same bound at its own registers.
lappend cts_options -max_skew 0.20
