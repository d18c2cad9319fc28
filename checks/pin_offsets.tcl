# ============================================================================
# pin_offsets.tcl
# East and west pin offsets of tile and slice
# ============================================================================

set check pin_offsets
source [file join [file dirname [info script]] lib.tcl]

setting build_dir   $root_dir/build
setting tile_lef    $build_dir/pea_tile/views/pea_tile.lef
setting slice_def   [expr {[file exists [level_file pea_slice final def]] ?
                           [level_file pea_slice final def] : [level_file pea_slice place def]}]
setting slice_lefs  [lmap sram $srams { string cat $sram_dir/lef/$sram.lef }]
setting grid_um     ""
setting rows        16
refuse_unknown_settings

# East pin, west partner
set tile_pairs  {mesh_e_out mesh_w_in  mesh_e_in mesh_w_out  sp_out sp_in}
set slice_pairs {mesh_e_out mesh_w_in  mesh_e_in mesh_w_out}

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
read_lef [need_file $tech_lef]
set tech [[ord::get_db] getTech]
set dbu  [$tech getDbUnitsPerMicron]
if {$grid_um eq ""} {
    set grid [$tech getManufacturingGrid]
} else {
    set grid [expr {round($grid_um * $dbu)}]
}
note [format "manufacturing grid %.3f um" [expr {double($grid) / $dbu}]]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Centre of a box along the west and east edges, and the edge it touches
proc box_offset {box} {
    expr {([$box yMin] + [$box yMax]) / 2.0}
}

proc box_edge {box width} {
    if {[$box xMin] <= 0} {
        return west
    }
    if {[$box xMax] >= $width} {
        return east
    }
    return inside
}

# ----------------------------------------------------------------------------
# Pair comparison
# ----------------------------------------------------------------------------
# pins maps each pin name to {offset edge layer}, with the edges counted from
# the outline of the level.
proc compare_pairs {level pairs pins} {
    set bad {}
    set worst 0.0
    quiet_note ""
    quiet_note [format "%-5s  %-16s %-16s %12s %12s %10s" $level east west "east (um)" "west (um)" "off (um)"]
    foreach {east west} $pairs {
        for {set row 0} {$row < $::rows} {incr row} {
            set east_pin "$east\[$row\]"
            set west_pin "$west\[$row\]"
            if {![dict exists $pins $east_pin] || ![dict exists $pins $west_pin]} {
                lappend bad "$east_pin or $west_pin missing"
                continue
            }
            lassign [dict get $pins $east_pin] east_offset east_edge
            lassign [dict get $pins $west_pin] west_offset west_edge
            set off [expr {abs($east_offset - $west_offset)}]
            set worst [expr {max($worst, $off)}]
            quiet_note [format "%-5s  %-16s %-16s %12s %12s %10s" $level $east_pin $west_pin \
                [um $east_offset] [um $west_offset] [um $off]]
            if {$east_edge ne "east" || $west_edge ne "west"} {
                lappend bad "$east_pin on the $east_edge edge, $west_pin on the $west_edge edge"
            } elseif {$off > $::grid} {
                lappend bad "$east_pin at [um $east_offset] um, $west_pin at [um $west_offset] um"
            }
        }
    }
    set count [expr {[llength $pairs] / 2 * $::rows}]
    verdict $level [expr {[llength $bad] == 0}] \
        "[expr {$count - [llength $bad]}] of $count pairs on one offset, worst [um $worst] um, limit [um $::grid] um"
    foreach fault [lrange $bad 0 9] {
        note "      $level $fault"
    }
}

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------
read_lef [need_file $cell_lef]
read_lef [need_file $tile_lef]
set master [[ord::get_db] findMaster pea_tile]
if {$master eq "NULL"} {
    puts "$check: FAIL  input  no pea_tile macro in $tile_lef"
    exit 2
}
note "tile abstract $tile_lef, [um [$master getWidth]] x [um [$master getHeight]] um"

set tile_pins {}
foreach mterm [$master getMTerms] {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {$box eq ""} {
        continue
    }
    dict set tile_pins [$mterm getName] \
        [list [box_offset $box] [box_edge $box [$master getWidth]] [[$box getTechLayer] getName]]
}
compare_pairs tile $tile_pairs $tile_pins

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------
if {![file exists $slice_def]} {
    note "slice: no DEF at $slice_def, not checked"
    finish pin_offsets
}

foreach lef $slice_lefs {
    read_lef [need_file $lef]
}
read_def [need_file $slice_def]
set block [ord::get_db_block]
set die   [$block getDieArea]
note "slice layout $slice_def"

set slice_pins {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge inside
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    }
    dict set slice_pins [$bterm getName] \
        [list [expr {[box_offset $box] - [$die yMin]}] $edge [[$box getTechLayer] getName]]
}
compare_pairs slice $slice_pairs $slice_pins

# Each tile's east pins face the west partners of the tile east of it.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pea_tile"} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set links {}
set count 0
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west_tile [lindex $tiles $index-1]
    set east_tile [lindex $tiles $index]
    foreach {east west} $tile_pairs {
        for {set row 0} {$row < $rows} {incr row} {
            incr count
            set east_box [[$west_tile findITerm "$east\[$row\]"] getBBox]
            set west_box [[$east_tile findITerm "$west\[$row\]"] getBBox]
            if {abs([box_offset $east_box] - [box_offset $west_box]) > $grid} {
                lappend links "[$west_tile getName]/$east\[$row\] to [$east_tile getName]/$west\[$row\]"
            }
        }
    }
}
verdict tile_links [expr {[llength $links] == 0}] \
    "[expr {$count - [llength $links]}] of $count links between [llength $tiles] tiles on one offset"
foreach fault [lrange $links 0 9] {
    note "      tile_links $fault apart"
}

finish pin_offsets
