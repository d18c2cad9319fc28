# ============================================================================
# pdn.tcl
# Slice power grid and supply pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# The SRAMs' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails reach TopMetal1 through via stacks. TopMetal1 runs north to south
# over everything and TopMetal2 west to east. The supply pins are the ends
# of the TopMetal1 straps at the north and south edges, made below.
define_pdn_grid -name slice_grid -voltage_domains CORE
add_pdn_stripe -grid slice_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $top1_width \
    -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid slice_grid -layer TopMetal2 -width $top2_width \
    -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid slice_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid slice_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and are met by
# the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells [list $pe_sram $stage_sram] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tile grids
# ----------------------------------------------------------------------------
# The tiles carry their supply pins on Metal5 straps, which the TopMetal1
# straps cross.
define_pdn_grid -name tile_grid -macro -cells pea_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Every TopMetal1 strap that runs the core's height is carried on to both
# die edges, and each end becomes a pin as wide as the strap and as deep,
# so that a chip feeds the slice from outside its row. A strap counts as
# running the height when it covers 90% of the die, which leaves out the
# short pieces between the tiles. Each extension reaches at least 10 um
# into the die over the strap's end, because the IR solver put no node
# into a pin on a shorter one and fed nothing through it.
set design  [ord::get_db_block]
set die     [$design getDieArea]
set dbu     [$design getDbUnitsPerMicron]
set layer   [[ord::get_db_tech] findLayer $supply_pin_layer]
set depth   [expr {round($supply_pin_depth * $dbu)}]
set joint   [expr {round($supply_joint_length * $dbu)}]
set south   [$die yMin]
set north   [$die yMax]

proc full_straps {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::layer} {
                continue
            }
            if {[$box getDY] < $::supply_strap_share * [$::die dy] || [$box getDX] >= [$box getDY]} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort -integer -index 0 $straps
}

set report [open [stage_dir pdn]/supply_pins.rpt w]
puts $report [format "%-4s %-6s %10s %10s %10s %10s" net edge "x (um)" "width (um)" "depth (um)" "added (um)"]
foreach {name use} {VDD POWER VSS GROUND} {
    set net    [$design findNet $name]
    set bterm  [$design findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $use
    $bterm setIoType INOUT
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set straps [full_straps $net]
    if {[llength $straps] == 0} {
        error "pdn: $name has no $supply_pin_layer strap across the die"
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set pin  [odb::dbBPin_create $bterm]
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set south_end [expr {max($y0, $south + $joint)}]
        set north_end [expr {min($y1, $north - $joint)}]
        foreach {edge from to} [list south $south $south_end north $north_end $north] {
            odb::dbSBox_create $wire $layer $x0 $from $x1 $to STRIPE
            if {$edge eq "south"} {
                odb::dbBox_create $pin $layer $x0 $south $x1 [expr {$south + $depth}]
                set added [expr {$y0 - $south}]
            } else {
                odb::dbBox_create $pin $layer $x0 [expr {$north - $depth}] $x1 $north
                set added [expr {$north - $y1}]
            }
            puts $report [format "%-4s %-6s %10.3f %10.3f %10.3f %10.3f" $name $edge \
                [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($x1 - $x0) / double($dbu)}] $supply_pin_depth \
                [expr {max(0, $added) / double($dbu)}]]
        }
    }
    $pin setPlacementStatus FIRM
    puts "pdn: $name [llength $straps] straps carried to the north and south edges, [expr {2 * [llength $straps]}] pins on $supply_pin_layer"
}
close $report

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
