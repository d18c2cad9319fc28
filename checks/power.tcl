# ============================================================================
# power.tcl
# Power of a routed level from bench activity
# ============================================================================

set block  $::env(CHECK_BLOCK)
set folder $::env(CHECK_DIR)
set out    $::env(POWER_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $folder/$block.odb
read_sdc $::env(CHECK_SDC)

# The timer gives every pin of a clock network the clock's own activity and
# would keep the tiles' clocks running while the root gates hold them. The
# clocks are removed so that all activity comes from the simulation.
delete_clock [all_clocks]
read_spef $folder/$block.spef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $block $saif
    report_activity_annotation > $out/$run.annotation
    report_power -format json -digits 6 > $out/$run.json
    report_power -instances [get_cells *] -highest_power_instances 20 > $out/$run.instances
}
