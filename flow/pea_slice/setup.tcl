# ============================================================================
# setup.tcl
# Slice settings by stage
# ============================================================================

set lib_dir [file join [file dirname [info script]] .. lib]
source $lib_dir/setup.tcl
source $lib_dir/pins.tcl
source $lib_dir/scan.tcl
source $lib_dir/eco.tcl
source $lib_dir/spares.tcl
source [file join [file dirname [info script]] clock_pins.tcl]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set pe_sram               RM_IHPSG13_1P_512x64_c2_bm_bist
set stage_sram            RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_macros           [list $pe_sram $stage_sram]

set tile_views            [file join [file dirname $build_dir] pea_tile views]
set block_lefs            [list $tile_views/pea_tile.lef]
foreach corner {slow typ fast} {
    set block_libs($corner) [list $tile_views/pea_tile_$corner.lib]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The tile channel is the largest whole number of sites under 20 um, so that
# each tile lies on the site and track grid. The SRAMs need 3.2 um of P-well
# between their buried n-layers, and the cells 1.8 um of it beside a macro's
# n-well, so the SRAMs stand 4 um apart and keep a 4 um halo. The rows under
# the store carry the store's data from along its whole width to the
# sequencer at its west corner. With 18 rows, global routing overflowed by 40
# to 70 tracks there, with 20 by 6, and 22 rows route clean.
set core_margin_x         4.80
set core_margin_y         3.78
set row_height            3.78
set site_width            0.48
set sram_gap              4.00
set stage_gap             4.00
set tile_channel          19.68
set macro_halo            4.0
set tile_halo_x           0.96
set band_density          0.50
set tree_repair_growth    0.15
set store_logic_rows      22
set tiles                 4
set pe_rows               16

set signal_layers         Metal2-Metal5
set clock_layers          Metal3-Metal5
set pin_layer_ns          Metal2
set pin_layer_we          Metal3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_pitch_south     470.0
set spare_pitch_north     270.0
set sequencer_margin      400.0
set sequencer_spare_factor 2.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set top1_width            3.00
set top1_pitch            60.48
set top1_offset           15.12
set top2_width            3.00
set top2_pitch            60.48
set top2_offset           15.12
set sram_strap_width      2.20
set sram_strap_pitch      20.16
set sram_strap_offset     5.04
set supply_pin_layer      TopMetal1
set supply_pin_depth      3.00
set supply_strap_share    0.90
set supply_joint_length   10.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_max_length       800
set scan_style            rows
set scan_bin_um           7.56
set core_chains           8
set core_chain_first      32
set apb_chain             40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.60
set padded_units          {u_seq u_store}
set unit_padding          2

# The buffers that start the core reset's clear nets (place.tcl)
set reset_clear_buffer    sg13g2_buf_8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_max_skew          0.15
set clock_trim_rounds     5
set clock_extra_rounds    2

# The tile's own mean flop insertion at the slow corner is that of layout
# T5. The clock check holds each SRAM clock pin to at most 0.30 ns ahead of
# the tiles' mean at the slow corner. The branches aim at 0.21 to 0.29 ns,
# since extracted arrivals came out earlier than estimated and the flow
# reads the tiles' mean about 7 ps later than the check.
set tile_flop_insertion   1.475
set tile_leaf_cell        sg13g2_buf_16
set tile_delay_sizes      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tile_clock_tolerance  0.03
set advanced_srams        {u_pemem* u_store.u_sram.u_macro}
set sram_clock_advance    0.25
set sram_clock_window     0.04
set sram_tap_levels       6
set sram_branch_cell      sg13g2_buf_8
set sram_branch_sizes     {sg13g2_buf_8 sg13g2_buf_16}
set sram_trim_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_capture_taps     {u_pemem* u_store.u_sram.u_macro}
set sram_near_um          300
set sram_tap_reach_um     800
set sram_tap_delays       4
set sram_delay_cell       sg13g2_buf_2
set sram_delay_sizes      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_trim_gain        0.005

# The PE SRAMs' read data registers and the registers that launch only
# into SRAM inputs may be clocked later, up to the top registers' 0.10 ns
# share of the tiles' mean less a margin for extraction.
set read_capture_gates    {u_memport*.u_gate_*_read.u_cell}
set input_launch_gates    {u_memport*.u_gate_*_write.u_cell u_ct*.u_gate_din.u_cell u_ct*.g_sram*.u_gate_pin.u_cell}
set capture_delay_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set capture_share         0.08
set capture_tolerance     0.02

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance keep 10% in hand for the difference between the
# flow's extraction and sign-off's.
set slew_margin           10
set cap_margin            10
set setup_margin          0.1
set hold_margin           0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments     {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15}
