# ============================================================================
# spares_fault.tcl
# Level database with one spare module taken out
# ============================================================================

set check spares_fault
source [file join [file dirname [info script]] lib.tcl]

setting build_dir $root_dir/build
setting fault_dir $report_dir
setting level     pea_tile
setting db        [level_file $level final odb]
setting module    00
refuse_unknown_settings

file mkdir $fault_dir
read_db [need_file $db]
set block [ord::get_db_block]

# Every cell of the module goes, with the tie nets that only it used. The
# cells and nets are dont_touch, which the database holds against removal.
set prefix [format "spare%02d_" [scan $module %d]]
set insts {}
set nets  {}
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        continue
    }
    lappend insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    $net setDoNotTouch 0
}
foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [dict values $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set out [file join $fault_dir ${level}_no_spare$module.odb]
write_db $out
verdict module_removed [expr {[llength $insts] > 0}] "[llength $insts] cells of module $module and [dict size $nets] tie nets removed, $out"

finish spares_fault
