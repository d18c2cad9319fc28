# ============================================================================
# supply.tcl
# Supply pins at the north and south edges
# ============================================================================

source [file join [file dirname [info script]] .. flow pea_slice setup.tcl]

read_timing_views
read_db $::env(FLOW_START)
read_constraints 1

set design [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$design getDbUnitsPerMicron]
set die    [$design getDieArea]
file mkdir [stage_dir supply]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A pin is the strap's own width and as deep as it is wide. A strap counts
# as running the whole height when it covers this share of the die, which
# leaves out the short pieces between the tiles. Each extension reaches at
# least 10 um into the die, over the strap's end, because the IR solver put
# no node into a pin on an extension of 3.15 um and fed nothing through it.
set pin_layer      TopMetal1
set pin_depth      3.00
set strap_share    0.90
set joint_length   10.00

set layer          [$tech findLayer $pin_layer]
set depth          [expr {round($pin_depth * $dbu)}]
set joint          [expr {round($joint_length * $dbu)}]
set south          [$die yMin]
set north          [$die yMax]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
proc full_straps {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::layer} {
                continue
            }
            if {[$box getDY] < $::strap_share * [$::die dy] || [$box getDX] >= [$box getDY]} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort -integer -index 0 $straps
}

# ----------------------------------------------------------------------------
# Extensions and pins
# ----------------------------------------------------------------------------
# Each strap is carried on to both die edges, and the pins are the ends
# that meet them. The TopMetal2 straps keep their wires and lose their pin
# shapes, so a parent feeds the slice at the edges alone.
set report [open [stage_dir supply]/supply_pins.rpt w]
puts $report [format "%-4s %-6s %10s %10s %10s %10s" net edge "x (um)" "width (um)" "depth (um)" "added (um)"]
foreach name {VDD VSS} {
    set net    [$design findNet $name]
    set bterm  [$design findBTerm $name]
    set straps [full_straps $net]
    if {[llength $straps] == 0} {
        error "supply: $name has no $pin_layer strap across the die"
    }

    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set pin  [odb::dbBPin_create $bterm]

    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
        set width  [expr {($x1 - $x0) / double($dbu)}]
        set south_end [expr {max($y0, $south + $joint)}]
        set north_end [expr {min($y1, $north - $joint)}]
        foreach {edge from to} [list south $south $south_end north $north_end $north] {
            odb::dbSBox_create $wire $layer $x0 $from $x1 $to STRIPE
            if {$edge eq "south"} {
                odb::dbBox_create $pin $layer $x0 $south $x1 [expr {$south + $depth}]
            } else {
                odb::dbBox_create $pin $layer $x0 [expr {$north - $depth}] $x1 $north
            }
            set added [expr {$edge eq "south" ? $y0 - $south : $north - $y1}]
            puts $report [format "%-4s %-6s %10.3f %10.3f %10.3f %10.3f" $name $edge $centre $width \
                $pin_depth [expr {max(0, $added) / double($dbu)}]]
        }
    }
    $pin setPlacementStatus FIRM
    puts "supply: $name [llength $straps] straps carried to the north and south edges, [expr {2 * [llength $straps]}] pins on $pin_layer"
}
close $report

check_power_grid -net VDD
check_power_grid -net VSS
save_stage supply

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir supply]/$block.spef
read_corner_spefs [stage_dir supply]/$block.spef
report_stage supply
