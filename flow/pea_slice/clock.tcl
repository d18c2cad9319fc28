# ============================================================================
# clock.tcl
# Slice clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree reaches the four tile clock pins through their root gates, and the
# slice's own registers. Leaf clusters hold at most eight sinks, the fanout
# limit of the PDK's Liberty. A skew bound of 0.10 ns padded the free tree
# and broke the idle power check, so the bound is 0.15 ns.
set cts_options {}
run_hook clock
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_options
save_step clock 1_tree

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
read_constraints 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tile and SRAM clock pins
# ----------------------------------------------------------------------------
# The tiles' mean goes to the middle of the top registers, the registers
# that take the PE SRAMs' read data and those that launch only into SRAM
# inputs are clocked later within the top registers' share of that mean,
# and each PE SRAM and the store get a branch of their own that lands them
# ahead of it. Hold is repaired only
# after this, so that the SRAM inputs get the delay that their hold needs
# at the moved clocks.
centre_tiles 1
delay_captures 1
delay_launches 1
estimate_parasitics -placement
centre_tiles
branch_srams
estimate_parasitics -placement
choose_branches
detailed_placement
estimate_parasitics -placement
size_srams
report_srams [stage_dir clock]/sram_clock.rpt
report_clock_skew > [stage_dir clock]/skew.rpt
save_step clock 2_branches

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage clock
report_stage clock
