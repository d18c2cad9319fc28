# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set max_chain_length 800
set max_channel      20.0
set max_die_area     7000000.0

if {$block eq "pea_tile"} {
    set utilization_range {0.55 0.71}
    set aspect_range      {2.3 2.5}
    set top_signal_layer  Metal4
    set supply_pin_layer  Metal5
    set chain_count       8
    set pin_sides {
        north {clk rst_n bc_ctl* bc_port* bc_sp* gor scan_en test_mode scan_in* scan_out*}
        west  {mesh_w_in* mesh_w_out* sp_in*}
        east  {mesh_e_in* mesh_e_out* sp_out*}
        south {mem_*}
    }
    set matched_pins {mesh_e_out mesh_w_in  mesh_e_in mesh_w_out  sp_out sp_in}
} else {
    set utilization_range {0.15 0.50}
    set top_signal_layer  Metal5
    set supply_pin_layer  TopMetal1
    set supply_pin_edges  {north south}
    set chain_count       9
    set pin_sides {
        north {clk rst_n pclk presetn apb_* start done scan_en test_mode scan_in* scan_out*}
        west  {s_axis_* mesh_w_in* mesh_w_out*}
        east  {m_axis_* mesh_e_in* mesh_e_out*}
    }
    set matched_pins {mesh_e_out mesh_w_in  mesh_e_in mesh_w_out}
}

# Settings or targets given on the command line, as name=value
if {[info exists ::env(FLOW_CHECK_ARGS)]} {
    foreach assignment $::env(FLOW_CHECK_ARGS) {
        lassign [split $assignment =] name value
        set $name $value
        puts "check: given $name = $value"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
proc verdict {item pass detail} {
    if {$pass} {
        puts [format "check: pass  %-26s %s" $item $detail]
    } else {
        puts [format "check: FAIL  %-26s %s" $item $detail]
        incr ::failures
    }
}

read_db [stage_dir $stage]/$block.odb
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set die   [[ord::get_db_block] getDieArea]
set core  [[ord::get_db_block] getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set unplaced   0
set outside    0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set box  [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
              [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.3f of the free core, %.2f to %.2f" $utilization $low $high]
verdict placed [expr {$unplaced == 0 && $outside == 0}] "$unplaced unplaced, $outside outside the core"

if {$block eq "pea_tile"} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    lassign $aspect_range low high
    verdict aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.2f, %.1f to %.1f" $aspect $low $high]
    verdict planned_utilization [expr {abs($target_utilization - 0.68) < 0.005}] "setting $target_utilization, 0.68"
} else {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    verdict die_area [expr {$die_area <= $max_die_area}] [format "%.0f um2, at most %.0f" $die_area $max_die_area]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pins  [$bterm getBPins]
    if {[llength $pins] == 0} {
        return ""
    }
    lindex [[lindex $pins 0] getBoxes] 0
}

proc pin_edge {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return none
}

set wrong {}
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set expected ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set box [pin_box $name]
    set edge [expr {$box eq "" ? "unplaced" : [pin_edge $box]}]
    if {$edge ne $expected} {
        lappend wrong "$name:$edge"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
    "[expr {$signal_ports - [llength $wrong]}] of $signal_ports on their edge [lrange $wrong 0 4]"

set unmatched {}
foreach {east west} $matched_pins {
    for {set row 0} {$row < 16} {incr row} {
        set east_box [pin_box "$east\[$row\]"]
        set west_box [pin_box "$west\[$row\]"]
        if {$east_box eq "" || $west_box eq "" ||
            [$east_box yMin] != [$west_box yMin] || [$east_box yMax] != [$west_box yMax]} {
            lappend unmatched "$east\[$row\]"
        }
    }
}
verdict matched_offsets [expr {[llength $unmatched] == 0}] \
    "east pins at their west partners' offsets, [llength $unmatched] apart [lrange $unmatched 0 3]"

if {$block eq "pea_tile"} {
    set order {}
    for {set bit 0} {$bit < 128} {incr bit} {
        foreach bus {mem_wdata mem_rdata mem_wmask} {
            lappend order [[pin_box "$bus\[$bit\]"] xMin]
        }
    }
    verdict memory_bit_order [expr {$order eq [lsort -integer $order]}] "mem pins west to east in bit order"
}

set layers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
}
set layers [lsort -unique $layers]
verdict supply_pins [expr {$layers eq $supply_pin_layer}] "on $layers, $supply_pin_layer expected"

# The slice's supply pins are the ends of its straps at the north and south
# edges, where a chip feeds it from outside its row
if {[info exists supply_pin_edges]} {
    set die   [[ord::get_db_block] getDieArea]
    set off   0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr count
                if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
                    incr off
                }
            }
        }
    }
    verdict supply_pin_edges [expr {$count > 0 && $off == 0}] "$off of $count supply pin shapes off the north and south edges"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
if {$block eq "pea_slice"} {
    proc macro {pattern} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
                lappend found $inst
            }
        }
        lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
    }

    set faults {}
    foreach inst [macro {u_pemem\d}] {
        if {[$inst getOrient] ne "MX" || [[$inst getBBox] yMin] != [$core yMin]} {
            lappend faults "[$inst getName]:[$inst getOrient]"
        }
    }
    foreach inst [concat [macro {u_store}] [macro {u_ct(in|out)}]] {
        if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMax] != [$core yMax]} {
            lappend faults "[$inst getName]:[$inst getOrient]"
        }
    }
    set store [[lindex [macro {u_store}] 0] getBBox]
    if {abs(([$store xMin] + [$store xMax]) - ([$core xMin] + [$core xMax])) > 2 * $dbu} {
        lappend faults "store off centre"
    }
    set tiles [macro {^u_tile\d$}]
    set pe_srams [macro {u_pemem\d}]
    for {set tile 0} {$tile < [llength $tiles]} {incr tile} {
        set inst [lindex $tiles $tile]
        set box  [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            lappend faults "[$inst getName]:[$inst getOrient]"
        }
        foreach sram [lrange $pe_srams [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
            set under [$sram getBBox]
            if {[$under xMax] <= [$box xMin] || [$under xMin] >= [$box xMax]} {
                lappend faults "[$sram getName] not under [$inst getName]"
            }
        }
        if {$tile > 0} {
            set channel [um [expr {[$box xMin] - [[[lindex $tiles [expr {$tile - 1}]] getBBox] xMax]}]]
            if {$channel < 0 || $channel > $max_channel} {
                lappend faults "channel $tile of $channel um"
            }
        }
    }
    verdict macros [expr {[llength $faults] == 0}] \
        "SRAMs MX at the south edge, store and staging R0 at the north edge, tiles R0 [lrange $faults 0 3]"
    verdict channel_setting [expr {$tile_channel <= $max_channel}] "setting $tile_channel um, at most $max_channel"

    # The SRAMs keep their halo on every side. A tile keeps it above and
    # below, and at its sides only the one site that holds the rails off its
    # Metal1 obstruction, where the channels widen under a spare module.
    set halo   [expr {int($macro_halo * $dbu)}]
    set side   [expr {int($tile_halo_x * $dbu)}]
    set keeps  {}
    foreach macro $tiles {
        lappend keeps [list [$macro getBBox] $side $halo]
    }
    foreach macro [concat $pe_srams [macro {u_store|u_ct(in|out)}]] {
        lappend keeps [list [$macro getBBox] $halo $halo]
    }
    set intruders 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set box [$inst getBBox]
        foreach keep_out $keeps {
            lassign $keep_out keep x_halo y_halo
            if {[$box xMax] > [$keep xMin] - $x_halo && [$box xMin] < [$keep xMax] + $x_halo &&
                [$box yMax] > [$keep yMin] - $y_halo && [$box yMin] < [$keep yMax] + $y_halo} {
                incr intruders
                break
            }
        }
    }
    verdict keep_outs [expr {$intruders == 0}] \
        "$intruders cells within $macro_halo um of an SRAM or of a tile's north and south edges, or $tile_halo_x um of its sides"
} else {
    verdict keep_outs [expr {$outside == 0}] "no cell in the core margin"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_setting [lindex [split $signal_layers -] 1]
set top_block   [[$tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$top_setting eq $top_signal_layer && $top_block eq $top_signal_layer}] \
    "setting $top_setting, database $top_block, $top_signal_layer expected"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through the scan data pins.
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The scan data of the next flop, and the scan output, may sit behind
# buffers that repair or hold fixing put in.
proc chain_loads {net {depth 0}} {
    set loads {}
    foreach iterm [load_pins $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master] && $depth < 16} {
            set out [[$iterm getInst] findITerm X]
            lappend loads {*}[chain_loads [$out getNet] [expr {$depth + 1}]]
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm]
    }
    return $loads
}

proc trace_chain {port} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set flops {}
    set end   ""
    while {$net ne "NULL"} {
        set next ""
        foreach {kind load} [concat {*}[chain_loads $net]] {
            if {$kind eq "port"} {
                set end [$load getName]
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [llength $flops] > 2 * $::max_chain_length} {
            break
        }
        set end ""
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    list $flops $end
}

set chains 0
set faults {}
set stitched 0
set scan_in_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_in_ports $index
    }
}
foreach index [lsort -integer $scan_in_ports] {
    lassign [trace_chain "scan_in\[$index\]"] flops end
    if {[llength $flops] == 0} {
        continue
    }
    incr chains
    incr stitched [llength $flops]
    set domains [lsort -unique [lmap inst $flops {scan_domain $inst}]]
    set ends_at_port [expr {$end eq "scan_out\[$index\]"}]
    if {[llength $flops] > $max_chain_length} {
        lappend faults "chain $index has [llength $flops] flops"
    }
    if {[llength $domains] != 1} {
        lappend faults "chain $index mixes $domains"
    }
    if {!$ends_at_port} {
        lappend faults "chain $index does not end at scan_out\[$index\]"
    }
    if {[is_first_stage [lindex $flops end] [lindex $domains 0]]} {
        lappend faults "chain $index ends on a first synchronizer stage"
    }
}
# Spare flops stay off the chains
set scan_flops  0
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [is_spare $inst]} {
        incr spare_flops
    } elseif {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
verdict chain_count [expr {$chains == $chain_count}] "$chains chains, $chain_count expected"
verdict chains [expr {[llength $faults] == 0 && $stitched == $scan_flops}] \
    "$stitched of $scan_flops scan flops in chains of at most $max_chain_length, $spare_flops spare flops set apart [lrange $faults 0 3]"
verdict chain_setting [expr {$scan_max_length <= $max_chain_length}] \
    "setting $scan_max_length, at most $max_chain_length"

set enable_loads [llength [load_pins [[[ord::get_db_block] findBTerm scan_en] getNet]]]
verdict scan_enable_tree [expr {$enable_loads <= 8}] "scan_en port drives $enable_loads pins"

if {$block eq "pea_slice"} {
    set through 0
    foreach tile {0 1 2 3} {
        for {set chain 0} {$chain < 8} {incr chain} {
            set net [[[ord::get_db_block] findBTerm "scan_in\[[expr {8 * $tile + $chain}]\]"] getNet]
            foreach {kind load} [concat {*}[chain_loads $net]] {
                if {$kind eq "pin" && [[$load getInst] getName] eq "u_tile$tile" &&
                    [[$load getMTerm] getName] eq "scan_in\[$chain\]"} {
                    incr through
                }
            }
        }
    }
    verdict tile_chains [expr {$through == 32}] "$through of 32 tile chains on ports of their own"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check: $block $stage FAIL, $failures failed"
    exit 1
}
puts "check: $block $stage pass"
