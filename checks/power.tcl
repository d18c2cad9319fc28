# ============================================================================
# power.tcl
# Power of a routed level from bench activity
# ============================================================================

set block  $::env(CHECK_BLOCK)
set folder $::env(CHECK_DIR)
set out    $::env(POWER_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Views, design and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# POWER_FLAT names a block as NAME=FOLDER. The level is then linked from the
# netlists with that block's cells in place of its timing view, and each of
# its instances takes the block's own parasitics.
if {[info exists ::env(POWER_FLAT)] && $::env(POWER_FLAT) ne ""} {
    lassign [split $::env(POWER_FLAT) =] inner inner_folder
    read_verilog $inner_folder/$inner.v
    read_verilog $folder/$block.v
    link_design $block
    read_spef $folder/$block.spef
    set blocks [lmap cell [get_cells -filter "ref_name == $inner" *] { get_full_name $cell }]
    foreach instance $blocks {
        read_spef -path $instance $inner_folder/$inner.spef
    }
} else {
    read_db $folder/$block.odb
    read_spef $folder/$block.spef
    set blocks {}
}
# A driver on no net, such as a spare cell's open output, has no parasitics
# to miss, and is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set open    0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section eq "whole" && $name ne ""} {
        set pin [get_pins -quiet [string map {\\ ""} $name]]
        if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr open
        }
    }
}
set file [open $out/parasitics.txt w]
puts $file $annotation
puts $file "Found $open drivers on no net among the unannotated"
close $file
read_sdc $::env(CHECK_SDC)

# The timer gives every pin of a clock network the clock's own activity and
# would keep the tiles' clocks running while the root gates hold them. The
# clocks are removed so that all activity comes from the simulation.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
foreach {run saif} $::env(POWER_RUNS) {
    read_saif -scope $block $saif
    report_activity_annotation > $out/$run.annotation
    report_power -format json -digits 6 > $out/$run.json
    report_power -instances [get_cells *] -highest_power_instances 20 > $out/$run.instances
    # POWER_ALL writes every top cell's power, for the breakdown
    if {[info exists ::env(POWER_ALL)] && $::env(POWER_ALL) ne ""} {
        set top_cells [get_cells *]
        report_power -instances $top_cells -highest_power_instances [llength $top_cells] \
            -digits 6 > $out/$run.all
    }
    foreach instance $blocks {
        report_power -instances [get_cells $instance/*] -format json -digits 6 \
            > $out/${run}_cells_$instance.json
    }
}
