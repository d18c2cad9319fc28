# ============================================================================
# clock.tcl
# Clock tree options of the router's own
# ============================================================================

# The tree builder spends skew on timing unless it is bounded. Each level
# gives its bound in cts_max_skew: the tile its share of the slice skew
# budget, the slice the top registers' share.
lappend cts_options -max_skew $::cts_max_skew
