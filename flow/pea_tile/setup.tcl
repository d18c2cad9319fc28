# ============================================================================
# setup.tcl
# Tile settings by stage
# ============================================================================

set lib_dir [file join [file dirname [info script]] .. lib]
source $lib_dir/setup.tcl
source $lib_dir/pins.tcl
source $lib_dir/scan.tcl
source $lib_dir/eco.tcl
source $lib_dir/spares.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The allowance for the clock tree and repair is what the first routed tile
# grew by from its scan netlist.
set target_utilization    0.68
set target_aspect         2.4
set tree_repair_growth    0.11
set core_margin_x         4.80
set core_margin_y         3.78
set row_height            3.78
set site_width            0.48
set pe_rows               16

set signal_layers         Metal2-Metal4
set clock_layers          Metal3-Metal4
set pin_layer_ns          Metal2
set pin_layer_we          Metal3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_columns         6
set spare_lines           3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set metal4_width          1.60
set metal4_pitch          75.84
set metal4_offset         18.96
set metal5_width          2.20
set metal5_pitch          37.80
set metal5_offset         9.45

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           8
set scan_max_length       800
set scan_style            columns
set scan_bin_um           12

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density         0.72

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_max_skew          0.20

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance keep 10% in hand for the difference between the
# flow's extraction and sign-off's.
set slew_margin           10
set cap_margin            10
set setup_margin          0.0
set hold_margin           0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments     {Metal2 0.65 Metal3 0.15 Metal4 0.15}
