# ============================================================================
# views.tcl
# Tile abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_VIEW_STAGE)
set routed [expr {$stage in {route eco}}]
set tree   [expr {$stage in {clock route eco}}]
set views  [file join $build_dir views]
file mkdir $views

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# The views leave out the SDC's driving cells, which would otherwise be
# counted into every arc of the model.
read_timing_views $corner
read_db [stage_dir $stage]/$block.odb
set ::env(PEA_NO_DRIVERS) 1
read_constraints $tree

if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $views/${block}_${corner}_nominal.spef
    write_corner_spef $views/${block}_${corner}_nominal.spef $corner $views/${block}_$corner.spef
    read_spef  $views/${block}_$corner.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
