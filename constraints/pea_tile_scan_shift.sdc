# ============================================================================
# pea_tile_scan_shift.sdc
# Tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en at 1. Every scan flop then takes its scan input and
# every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# test_mode drives nothing inside the tile and is left unconstrained.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$outside -max 15.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# Functional ports take the largest of their functional budgets. Only their
# paths into the clock gate enables and out of the flops remain in this mode.
set inputs [get_ports {rst_n bc_ctl[*] bc_port[*] bc_sp[*] mem_rdata[*] mesh_w_in[*] mesh_e_in[*] sp_in[*]}]
set_input_delay  {*}$outside -max 3.2 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs

set outputs [get_ports {gor mem_addr[*] mem_ren mem_wen mem_wdata[*] mem_wmask[*] mesh_w_out[*] mesh_e_out[*] sp_out[*]}]
set_output_delay {*}$outside -max 3.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
