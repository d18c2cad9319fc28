# ============================================================================
# floorplan.tcl
# Tile outline, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $block
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, the growth of every flop into its scan
# twin and an allowance for the clock tree and repair, at the target
# utilization and aspect ratio.
set db        [ord::get_db]
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set flops     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + [$twin getWidth] * double([$twin getHeight]) / $dbu / $dbu - $area}]
        incr flops
    }
}
set planned_area [expr {($cell_area + $scan_area) * (1 + $tree_repair_growth)}]
set core_area    [expr {$planned_area / $target_utilization}]
set core_rows    [expr {int(ceil(sqrt($core_area / $target_aspect) / $row_height))}]
set core_height  [expr {$core_rows * $row_height}]
set core_sites   [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width   [expr {$core_sites * $site_width}]
set die_width    [expr {$core_width + 2 * $core_margin_x}]
set die_height   [expr {$core_height + 2 * $core_margin_y}]

puts "floorplan: outline derivation"
puts [format "  %-34s %12.0f um2" "synthesized cell area"             $cell_area]
puts [format "  %-34s %12.0f um2" "scan twins, $flops flops"         $scan_area]
puts [format "  %-34s %12.0f um2" "tree and repair, [expr {round($tree_repair_growth * 100)}]%" \
    [expr {$planned_area - $cell_area - $scan_area}]]
puts [format "  %-34s %12.0f um2" "planned cell area"                 $planned_area]
puts [format "  %-34s %12.0f um2" "core at [expr {round($target_utilization * 100)}]%" $core_area]
puts [format "  %-34s %12d"       "core rows"                         $core_rows]
puts [format "  %-34s %12.2f um"  "core width"                        $core_width]
puts [format "  %-34s %12.2f um"  "core height"                       $core_height]
puts [format "  %-34s %12.2f"     "aspect ratio"                      [expr {$core_width / $core_height}]]
puts [format "  %-34s %12.2f x %.2f um" "die"                         $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Pins, west and east
# ----------------------------------------------------------------------------
# PE row r lies in the r-th sixteenth of the core from the north. Each east
# pin takes exactly the offset of its west partner, so that tiles in a row
# connect by straight wires.
set row_pitch [expr {$core_height / $pe_rows}]
set pin_step  [expr {$row_pitch / 6}]
set pairs {
    mesh_w_in   mesh_e_out   1
    mesh_w_out  mesh_e_in    0
    sp_in       sp_out      -1
}
for {set row 0} {$row < $pe_rows} {incr row} {
    set centre [expr {$core_margin_y + $core_height - ($row + 0.5) * $row_pitch}]
    foreach {west east offset} $pairs {
        set along [expr {$centre + $offset * $pin_step}]
        place_edge_pin "$west\[$row\]" west $pin_layer_we $along
        place_edge_pin "$east\[$row\]" east $pin_layer_we $along
    }
}

# ----------------------------------------------------------------------------
# Pins, south
# ----------------------------------------------------------------------------
# Bit b of the plane goes west to east in the order of the SRAM pair's data
# pins (write data, read data, mask), with the port command in the middle,
# where the SRAMs have their address pins.
set centre   [expr {$die_width / 2}]
set command  [concat [bus_bits mem_addr 9] mem_ren mem_wen]
set gap      [expr {[llength $command] * 2.88 / 2 + 4.8}]
foreach {first low high} [list 0 $core_margin_x [expr {$centre - $gap}] \
                               64 [expr {$centre + $gap}] [expr {$die_width - $core_margin_x}]] {
    set pins {}
    for {set bit $first} {$bit < $first + 64} {incr bit} {
        lappend pins "mem_wdata\[$bit\]" "mem_rdata\[$bit\]" "mem_wmask\[$bit\]"
    }
    place_edge_pins $pins south $pin_layer_ns $low $high
}
place_edge_pins $command south $pin_layer_ns [expr {$centre - $gap + 4.8}] [expr {$centre + $gap - 4.8}]

# ----------------------------------------------------------------------------
# Pins, north
# ----------------------------------------------------------------------------
# Scan chain i runs in the i-th eighth of the tile from the west, so its ports
# sit over that strip. The broadcast enters at the middle, with the clock at
# the centre of the group.
set strip [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set low [expr {$core_margin_x + $chain * $strip}]
    place_edge_pin "scan_in\[$chain\]"  north $pin_layer_ns [expr {$low + 0.25 * $strip}]
    place_edge_pin "scan_out\[$chain\]" north $pin_layer_ns [expr {$low + 0.75 * $strip}]
}
set west_group [concat [bus_bits bc_ctl 31] scan_en test_mode]
set east_group [concat rst_n [bus_bits bc_port 11] [bus_bits bc_sp 2] gor]
set pitch      0.96
place_edge_pins $west_group north $pin_layer_ns \
    [expr {$centre - $pitch * ([llength $west_group] + 0.5)}] [expr {$centre - $pitch * 0.5}]
place_edge_pin  clk north $pin_layer_ns $centre
place_edge_pins $east_group north $pin_layer_ns \
    [expr {$centre + $pitch * 0.5}] [expr {$centre + $pitch * ([llength $east_group] + 0.5)}]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Synthesis buffers long nets before anything is placed. They are taken out
# and rebuilt by repair once the cells have their places.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap goes ahead of the power grid, because scan replacement once the
# grid exists is known to crash on this PDK.
scan_swap scan_en

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_targets {}
for {set line 0} {$line < $spare_lines} {incr line} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend spare_targets [list [expr {$core_margin_x + ($column + 0.5) * $core_width / $spare_columns}] \
                                    [expr {$core_margin_y + ($line + 0.5) * $core_height / $spare_lines}]]
    }
}
place_spares $spare_targets {}

save_stage floorplan
