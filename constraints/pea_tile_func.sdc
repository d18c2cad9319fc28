# ============================================================================
# pea_tile_func.sdc
# Tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 8.0 [get_ports clk]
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
# The layout flow sets PEA_SCAN_FREE=1 to leave scan_en free, so that the
# shift paths get hold repair at the functional period.
set scan_free [expr {[info exists ::env(PEA_SCAN_FREE)] && $::env(PEA_SCAN_FREE)}]

if {!$scan_free} {
  # Scan shift is off in functional mode. The scan flops then take their
  # functional inputs and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode drives nothing inside the tile and is left unconstrained.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The tile's timing views are written with PEA_NO_DRIVERS=1, because the
# clock port's driving cell would otherwise be counted into every arc.
set no_drivers [expr {[info exists ::env(PEA_NO_DRIVERS)] && $::env(PEA_NO_DRIVERS)}]

if {!$no_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge
set broadcast [get_ports {rst_n bc_ctl[*] bc_port[*] bc_sp[*]}]
set_input_delay  {*}$outside -max 3.0 $broadcast
set_input_delay  {*}$outside -min 0.0 $broadcast
set_output_delay {*}$outside -max 3.5 [get_ports gor]
set_output_delay {*}$outside -min 0.0 [get_ports gor]

# South edge, PE memory
set_input_delay  {*}$outside -max 2.5 [get_ports {mem_rdata[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {mem_rdata[*]}]

set port_command [get_ports {mem_addr[*] mem_ren mem_wen}]
set_output_delay {*}$outside -max 3.5 $port_command
set_output_delay {*}$outside -min 0.0 $port_command

set write_data [get_ports {mem_wdata[*] mem_wmask[*]}]
set_output_delay {*}$outside -max 3.0 $write_data
set_output_delay {*}$outside -min 0.0 $write_data

# West and east edges, mesh and shift plane
set neighbour_in [get_ports {mesh_w_in[*] mesh_e_in[*] sp_in[*]}]
set_input_delay  {*}$outside -max 4.57 $neighbour_in
set_input_delay  {*}$outside -min 0.0 $neighbour_in

set neighbour_out [get_ports {mesh_w_out[*] mesh_e_out[*] sp_out[*]}]
set_output_delay {*}$outside -max 4.57 $neighbour_out
set_output_delay {*}$outside -min 0.0 $neighbour_out

# Scan chains
set_input_delay  {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

if {$scan_free} {
  set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
