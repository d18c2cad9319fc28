# ============================================================================
# floorplan_fault.tcl
# Fault case of the floorplan check: one supply pin off its edge
# ============================================================================
# Reads a placed slice (FAULT_IN), moves the first VDD pin's shape 10 um
# away from the edge that it lies on, and writes the copy (FAULT_OUT). The
# floorplan check must fail supply_pin_edges on it.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER"} {
        continue
    }
    set pin   [lindex [$bterm getBPins] 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set shift [expr {10 * [$block getDbUnitsPerMicron]}]
    set step  [expr {$y2 == [$die yMax] ? -$shift : $shift}]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
    $moved setPlacementStatus FIRM
    puts "fault: [$bterm getName] pin at y $y1 to $y2 moved by [expr {$step / double([$block getDbUnitsPerMicron])}] um"
    break
}
write_db $::env(FAULT_OUT)
