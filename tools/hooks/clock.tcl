# ============================================================================
# clock.tcl
# Clock tree options of the router's own
# ============================================================================

# The tree builder spends skew on timing unless it is bounded. Each level
# gives its bound in cts_max_skew.
lappend cts_options -max_skew $::cts_max_skew
