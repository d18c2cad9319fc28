# ============================================================================
# pea_slice_scan_shift.sdc
# Slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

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
# Shift mode holds test_mode at 1. The reset synchronizers are then bypassed
# and every reset pin follows rst_n or presetn directly.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Chains 0 to 39 hold clk flops and chain 40 holds pclk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 10.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0  [get_ports $core_scan_out]

set_input_delay  {*}$apb_clock  -max 10.0 [get_ports {scan_in[40]}]
set_input_delay  {*}$apb_clock  -min 0.0  [get_ports {scan_in[40]}]
set_output_delay {*}$apb_clock  -max 10.0 [get_ports {scan_out[40]}]
set_output_delay {*}$apb_clock  -min 0.0  [get_ports {scan_out[40]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Functional ports keep their functional budgets. Only their paths into the
# clock gate enables and SRAM pins and out of the flops remain in this mode.
set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready mesh_w_in[*] mesh_e_in[*] start}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast mesh_w_out[*] mesh_e_out[*] done}]
set_input_delay  {*}$core_clock -max 3.8 $core_in
set_input_delay  {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 3.8 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

set apb_in  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_in
set_input_delay  {*}$apb_clock -min 0.0  $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0  $apb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Through the test_mode bypass rst_n reaches every clk reset pin directly,
# and through the clear of their flops s_axis_tready, m_axis_tvalid and done.
# The timer follows such clear arcs only when told to, and with them those
# port paths are timed too. rst_n is held inactive during shift and is
# bounded to one shift period.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
# A reset asserted at any time has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Through the test_mode bypass presetn reaches every pclk reset pin directly.
# It is held inactive during shift and is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports presetn]
# A reset asserted at any time has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Each chain holds flops of one clock, so no shift path crosses. The crossings
# left end at pins without a scan mux (SRAM inputs, clock gate enables) and
# are bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Each chain holds flops of one clock, so no shift path crosses. The crossings
# left end at pins without a scan mux (SRAM inputs, clock gate enables) and
# are bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
