# ============================================================================
# pea_slice_func.sdc
# Slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 8.0  [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
# The layout flow sets PEA_SCAN_FREE=1 to leave scan_en and test_mode free, so
# that the shift paths get hold repair at the functional period.
set scan_free [expr {[info exists ::env(PEA_SCAN_FREE)] && $::env(PEA_SCAN_FREE)}]

if {!$scan_free} {
  # Scan shift is off in functional mode. The scan flops then take their
  # functional inputs and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes each reset from its synchronizer. Holding test_mode
  # at 0 selects the synchronizer outputs at the bypass muxes.
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with PEA_NO_DRIVERS=1, because the clock port's
# driving cell would otherwise be counted into every arc.
set no_drivers [expr {[info exists ::env(PEA_NO_DRIVERS)] && $::env(PEA_NO_DRIVERS)}]

if {!$no_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Input stream, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_clock -max 3.8 $stream_in
set_input_delay  {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 3.8 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Output stream, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.8 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay  {*}$core_clock -max 3.8 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Mesh, west and east edges
set mesh_in  [get_ports {mesh_w_in[*] mesh_e_in[*]}]
set mesh_out [get_ports {mesh_w_out[*] mesh_e_out[*]}]
set_input_delay  {*}$core_clock -max 2.8 $mesh_in
set_input_delay  {*}$core_clock -min 0.0 $mesh_in
set_output_delay {*}$core_clock -max 2.8 $mesh_out
set_output_delay {*}$core_clock -min 0.0 $mesh_out

# Control, north edge
set_input_delay  {*}$core_clock -max 3.5 [get_ports start]
set_input_delay  {*}$core_clock -min 0.0 [get_ports start]
set_output_delay {*}$core_clock -max 3.5 [get_ports done]
set_output_delay {*}$core_clock -min 0.0 [get_ports done]

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------
set apb_clock [at_mean_arrival pclk]

set apb_in  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_in
set_input_delay  {*}$apb_clock -min 0.0  $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0  $apb_out

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 39 hold clk flops and chain 40 holds pclk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 1.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 1.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]

set_input_delay  {*}$apb_clock  -max 1.0 [get_ports {scan_in[40]}]
set_input_delay  {*}$apb_clock  -min 0.0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_clock  -max 1.0 [get_ports {scan_out[40]}]
set_output_delay {*}$apb_clock  -min 0.0 [get_ports {scan_out[40]}]

if {$scan_free} {
  set_input_delay {*}$core_clock -max 1.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous. It clears the synchronizer u_rstsync_core, whose
# output clears the flops of s_axis_tready, m_axis_tvalid and done and of the
# core side of the APB handshake. The timer follows such clear arcs only when
# told to, and with them the paths from rst_n through the clear to the three
# ports are timed like every other port path.
set ::sta_preset_clear_arcs_enabled 1
# One clk period bounds rst_n to the synchronizer, so that both stages see
# the same reset edge. The same bound, less the ports' output delays, holds
# rst_n to s_axis_tready, m_axis_tvalid and done: a reset that reaches the pin
# at a clk edge has them low within their budgets of the next edge.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# A reset asserted at any time has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# A clk edge never makes the synchronizer's output fall. Its first stage
# takes a constant 1 and falls only when rst_n clears it, which clears the
# second stage too, and the second stage takes the first. A fall of the core
# reset launched by clk, which the clear arcs would carry on to the cleared
# flops and the ports, is therefore false. Its rise, the release, keeps its
# paths and its recovery and removal checks.
set_false_path -from [get_clocks clk] -fall_through [get_pins u_rstsync_core.u_bypass/X]

# presetn is asynchronous and reaches only u_apb.u_rstsync_apb. It is bounded
# to one pclk period for the same reason.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# A reset asserted at any time has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# APB to core paths end in the pea_sync first stages or in logic that uses the
# held payload only after a synchronized request. One clk period keeps the
# payload settled a full cycle before the core samples it.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB paths end in the pea_sync first stages or in logic that uses the
# held reply only after a synchronized acknowledge. One pclk period keeps the
# reply settled a full cycle before the APB side samples it.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
