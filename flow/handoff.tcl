# ============================================================================
# handoff.tcl
# Abstract, timing view and pin order of one level
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

set corner $::env(FLOW_CORNER)
set out    $::env(FLOW_HANDOFF)
file mkdir $out

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# One corner a session, and no driving cells in the constraints, so that the
# clock-to-output of each view is its own corner's.
read_timing_views $corner
read_db [stage_dir final]/$block.odb
set ::env(PEA_NO_DRIVERS) 1
read_constraints 1
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/${block}_$corner.spef
read_spef  $out/${block}_$corner.spef

write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib
if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/$block.lef
write_verilog $out/$block.v

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set die      [$db_block getDieArea]
set width    [expr {[$die dx] / double($dbu)}]
set height   [expr {[$die dy] / double($dbu)}]

set rows {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box   [$pin getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set distances [list [expr {$height - $y}] north $y south $x west [expr {$width - $x}] east]
        set edge  [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        set offset [expr {$edge in {north south} ? $x : $height - $y}]
        lappend rows [list $edge $offset [$bterm getName] [string tolower [$bterm getIoType]] $layer]
    }
}

# Offsets run west to east on the north and south edges and north to south
# on the west and east edges.
set handle [open $out/${block}_pins.txt w]
puts $handle [format "%-6s %10s  %-24s %-7s %s" edge offset_um pin direction layer]
foreach edge {north west east south} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side offset name direction layer
        puts $handle [format "%-6s %10.3f  %-24s %-7s %s" $side $offset $name $direction $layer]
    }
}
close $handle
