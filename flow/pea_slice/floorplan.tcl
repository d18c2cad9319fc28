# ============================================================================
# floorplan.tcl
# Slice outline, macros, pins and scan flops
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

set db    [ord::get_db]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]

proc master_size {name} {
    set master [$::db findMaster $name]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Instances of a master whose names match a pattern, in name order
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: [llength $found] instances of $master match $pattern, $count expected"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Cell area of the instances under a path, with the growth of flops into
# their scan twins
proc logic_area {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        set name [$master getName]
        if {[dict exists $::scan_twin $name]} {
            set name [dict get $::scan_twin $name]
        }
        lassign [master_size $name] width height
        set area [expr {$area + $width * $height}]
    }
    return $area
}

set tile_insts  [find_macros pea_tile    {^u_tile\d$}          $tiles]
set pe_srams    [find_macros $pe_sram    {u_pemem\d}           [expr {2 * $tiles}]]
set store_sram  [find_macros $pe_sram    {u_store}             1]
set input_srams [find_macros $stage_sram {u_ctin}              2]
set output_srams [find_macros $stage_sram {u_ctout}            2]

lassign [master_size pea_tile]    tile_w  tile_h
lassign [master_size $pe_sram]    sram_w  sram_h
lassign [master_size $stage_sram] stage_w stage_h

proc rows_for {height} {
    expr {int(ceil($height / $::row_height - 1e-6))}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The SRAM row sets the width: eight PE SRAMs side by side, each tile's pair
# under it. The tile row is centred over it with its channels, which leaves
# the end zones for the corner-turns.
set sram_row_w   [expr {2 * $tiles * $sram_w + (2 * $tiles - 1) * $sram_gap}]
set pair_w       [expr {2 * $sram_w + $sram_gap}]
set tile_row_w   [expr {$tiles * $tile_w + ($tiles - 1) * $tile_channel}]
set growth       [expr {1 + $tree_repair_growth}]
set end_logic    [expr {max([logic_area {^u_ctin\W}], [logic_area {^u_ctout\W}]) * $growth}]
# The south band holds the port, read data and write data registers of every
# pair, at the band density.
set band_logic   [expr {[logic_area {^u_memport\d}] * $growth}]
set sram_rows    [rows_for [expr {$sram_h + $macro_halo}]]
set south_rows   [rows_for [expr {$band_logic / $band_density / ($tiles * $pair_w)}]]
set tile_rows    [rows_for $tile_h]

# The north band holds the store with a few rows for its instruction
# register, and must also hold the sequencer, APB and broadcast registers
# beside the store and the staging SRAMs.
set north_logic  [expr {([logic_area .*] - [logic_area {^u_memport\d}] \
                        - [logic_area {^u_ctin\W}] - [logic_area {^u_ctout\W}]) * $growth}]
set north_macros [expr {$sram_w * $sram_h + 4 * $stage_w * $stage_h}]
set north_rows   [expr {[rows_for [expr {$sram_h + $macro_halo}]] + $store_logic_rows}]
while {($north_rows * $row_height * $sram_row_w - $north_macros) * $band_density < $north_logic} {
    incr north_rows
}

# Each corner-turn has its end zone beside the tile row and the corner of the
# north band under its staging pair.
set corner_area  [expr {($north_rows * $row_height - $stage_h - $macro_halo) * (2 * $stage_w + $stage_gap)}]
set end_min_w    [expr {max(0.0, ($end_logic / $band_density - $corner_area) / $tile_h)}]
set core_w       [expr {max($sram_row_w, $tile_row_w + 2 * $end_min_w)}]
set core_w       [expr {ceil($core_w / $site_width - 1e-6) * $site_width}]
set end_w        [expr {($core_w - $tile_row_w) / 2}]

set core_rows    [expr {$sram_rows + $south_rows + $tile_rows + $north_rows}]
set core_h       [expr {$core_rows * $row_height}]
set die_w        [expr {$core_w + 2 * $core_margin_x}]
set die_h        [expr {$core_h + 2 * $core_margin_y}]

set core_x0      $core_margin_x
set core_y0      $core_margin_y
set core_x1      [expr {$core_x0 + $core_w}]
set core_y1      [expr {$core_y0 + $core_h}]
set sram_x0      [expr {$core_x0 + ($core_w - $sram_row_w) / 2}]
set tile_x0      [expr {$core_x0 + round(($core_w - $tile_row_w) / 2 / $site_width) * $site_width}]
set tile_y0      [expr {$core_y0 + ($sram_rows + $south_rows) * $row_height}]
set tile_y1      [expr {$tile_y0 + $tile_rows * $row_height}]

puts "floorplan: outline derivation"
puts [format "  %-36s %10.2f um"  "SRAM row, 8 x $sram_w + gaps"    $sram_row_w]
puts [format "  %-36s %10.2f um"  "tile row, 4 x $tile_w + channels" $tile_row_w]
puts [format "  %-36s %10.2f um"  "end zone width needed"           $end_min_w]
puts [format "  %-36s %10.2f um"  "end zone width"                  $end_w]
puts [format "  %-36s %10d rows"  "SRAM row and halo"               $sram_rows]
puts [format "  %-36s %10.0f um2" "south band logic"                $band_logic]
puts [format "  %-36s %10d rows"  "south band"                      $south_rows]
puts [format "  %-36s %10d rows"  "tile row"                        $tile_rows]
puts [format "  %-36s %10.0f um2" "north band logic"                $north_logic]
puts [format "  %-36s %10d rows"  "north band"                      $north_rows]
puts [format "  %-36s %10.2f x %.2f um" "core"                      $core_w $core_h]
puts [format "  %-36s %10.2f x %.2f um" "die"                       $die_w $die_h]
puts [format "  %-36s %10.0f um2" "die area, limit 7000000"         [expr {$die_w * $die_h}]]
for {set tile 0} {$tile < $tiles} {incr tile} {
    set pair_centre [expr {$sram_x0 + $tile * 2 * ($sram_w + $sram_gap) + $sram_w + $sram_gap / 2}]
    set tile_centre [expr {$tile_x0 + $tile * ($tile_w + $tile_channel) + $tile_w / 2}]
    puts [format "  %-36s %10.2f um"  "pair $tile offset from tile $tile" [expr {$pair_centre - $tile_centre}]]
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# PE SRAMs flush with the south core edge, mirrored so that their pins face
# the tiles
set index 0
foreach inst $pe_srams {
    place_fixed $inst [expr {$sram_x0 + $index * ($sram_w + $sram_gap)}] $core_y0 MX
    incr index
}

# Tiles in R0, tile 0 west
set index 0
foreach inst $tile_insts {
    place_fixed $inst [expr {$tile_x0 + $index * ($tile_w + $tile_channel)}] $tile_y0 R0
    incr index
}

# Store at the centre of the north edge, its pins on the bottom edge facing
# the sequencer. Staging pairs in the north-west and north-east corners.
place_fixed $store_sram [expr {$core_x0 + ($core_w - $sram_w) / 2}] [expr {$core_y1 - $sram_h}] R0
set index 0
foreach inst $input_srams {
    place_fixed $inst [expr {$core_x0 + $index * ($stage_w + $stage_gap)}] [expr {$core_y1 - $stage_h}] R0
    incr index
}
set index 0
foreach inst $output_srams {
    place_fixed $inst [expr {$core_x1 - (2 - $index) * $stage_w - (1 - $index) * $stage_gap}] \
        [expr {$core_y1 - $stage_h}] R0
    incr index
}

# Rows under the macros and their halos are cut
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins, west and east
# ----------------------------------------------------------------------------
# The mesh pins line up with tile 0 and tile 3, whose east pins lie at their
# west partners' offsets. The stream pins fill the gaps between PE rows.
set tile_master [$db findMaster pea_tile]
proc tile_pin_y {pin} {
    set box [[lindex [[$::tile_master findMTerm $pin] getMPins] 0] getBBox]
    expr {($::tile_y0 * $::dbu + ([$box yMin] + [$box yMax]) / 2.0) / $::dbu}
}

set taken {}
for {set row 0} {$row < $pe_rows} {incr row} {
    foreach {west east} {mesh_w_in mesh_e_out mesh_w_out mesh_e_in} {
        set along [tile_pin_y "$west\[$row\]"]
        place_edge_pin "$west\[$row\]" west $pin_layer_we $along
        place_edge_pin "$east\[$row\]" east $pin_layer_we $along
        lappend taken $along
    }
}

proc free_slots {taken low high count clearance} {
    set slots {}
    for {set along $low} {$along <= $high} {set along [expr {$along + 2.52}]} {
        set clear 1
        foreach used $taken {
            if {abs($along - $used) < $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots $along
        }
    }
    if {[llength $slots] < $count} {
        error "pins: $count pins need more room between $low and $high"
    }
    set picked {}
    for {set index 0} {$index < $count} {incr index} {
        lappend picked [lindex $slots [expr {($index * [llength $slots]) / $count}]]
    }
    return $picked
}

set stream_in  [concat [bus_bits s_axis_tdata 32] s_axis_tvalid s_axis_tready s_axis_tlast]
set stream_out [concat [bus_bits m_axis_tdata 32] m_axis_tvalid m_axis_tready m_axis_tlast]
foreach pin $stream_in along [free_slots $taken $tile_y0 $tile_y1 [llength $stream_in] 5.0] {
    place_edge_pin $pin west $pin_layer_we $along
}
foreach pin $stream_out along [free_slots $taken $tile_y0 $tile_y1 [llength $stream_out] 5.0] {
    place_edge_pin $pin east $pin_layer_we $along
}

# ----------------------------------------------------------------------------
# Pins, north
# ----------------------------------------------------------------------------
# The north edge is free between the staging pairs and the store. Each tile's
# chains come out on the side of the store that is nearer to it, the APB
# clock domain on the west side and the core control on the east side.
proc chain_ports {first count} {
    set ports {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

set apb_pins [concat pclk presetn apb_sel apb_enable apb_write [bus_bits apb_addr 13] \
                     [bus_bits apb_wdata 32] [bus_bits apb_rdata 32] apb_ready apb_slverr]
set west_pins [concat [chain_ports 0 8] $apb_pins [chain_ports $core_chain_first 4] \
                      [chain_ports $apb_chain 1] [chain_ports 8 8]]
set east_pins [concat [chain_ports 16 8] clk rst_n start done scan_en test_mode \
                      [chain_ports [expr {$core_chain_first + 4}] 4] [chain_ports 24 8]]

set store_x0  [expr {$core_x0 + ($core_w - $sram_w) / 2}]
set store_x1  [expr {$store_x0 + $sram_w}]
set pairs_w   [expr {2 * $stage_w + $stage_gap}]
place_edge_pins $west_pins north $pin_layer_ns \
    [expr {$core_x0 + $pairs_w + 10}] [expr {$store_x0 - 10}]
place_edge_pins $east_pins north $pin_layer_ns \
    [expr {$store_x1 + 10}] [expr {$core_x1 - $pairs_w - 10}]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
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
# A line of modules runs along the middle of each band, one stands at the
# middle of each channel and end zone, and the rest fill the gaps. The north
# band under and beside the store, where the sequencer sits, gets a higher
# density than the rest.
set spare_targets {}
set south_y [expr {$tile_y0 - $south_rows * $row_height / 2}]
set north_y [expr {($tile_y1 + $core_y1) / 2}]
set middle  [expr {($tile_y0 + $tile_y1) / 2}]
for {set x [expr {$core_x0 + $spare_pitch_south / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch_south}]} {
    lappend spare_targets [list $x $south_y]
}
for {set x [expr {$core_x0 + $spare_pitch_north / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch_north}]} {
    lappend spare_targets [list $x $north_y]
}

# The channels' rows are 11.68 um wide. Under each channel's module they
# reach within one site of the tiles, which keeps the rails clear of the
# tiles' Metal1 obstruction and leaves room for the module's widest row.
set module_rows [llength [spare_pack [spare_cells]]]
set row_low     [expr {$tile_y0 + (int(($middle - $tile_y0) / $row_height) - $module_rows / 2) * $row_height}]
for {set tile 1} {$tile < $tiles} {incr tile} {
    set channel_x1 [expr {$tile_x0 + $tile * ($tile_w + $tile_channel)}]
    set channel_x0 [expr {$channel_x1 - $tile_channel}]
    widen_rows [expr {$channel_x0 + $tile_halo_x}] [expr {$channel_x1 - $tile_halo_x}] $row_low $module_rows
    lappend spare_targets [list [expr {($channel_x0 + $channel_x1) / 2}] $middle]
}
lappend spare_targets [list [expr {$core_x0 + $end_w / 2}] $middle] [list [expr {$core_x1 - $end_w / 2}] $middle]
set sequencer_box [list [expr {$store_x0 - $sequencer_margin}] $tile_y1 \
                        [expr {$store_x1 + $sequencer_margin}] $core_y1 $sequencer_spare_factor]
place_spares $spare_targets [list $sequencer_box]

save_stage floorplan
