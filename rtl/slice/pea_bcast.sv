// ============================================================================
// pea_bcast.sv
// Per-tile broadcast registers
// ============================================================================

module pea_bcast
  import pea_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  input  port_t port_in,
  input  ctl_t  ctl_in,
  input  sp_t   sp_in,

  output port_t bc_port,
  output ctl_t  bc_ctl,
  output sp_t   bc_sp
);

  logic port_enable;
  logic port_clk;
  logic element_enable;
  logic element_clk;

  // --------------------------------------------------------------------------
  // Port command, E-6
  // --------------------------------------------------------------------------

  // Idle commands load only to replace a held command, so the registers
  // settle at idle and the gate closes.
  assign port_enable = port_in.ren || port_in.wen || bc_port.ren || bc_port.wen || !rst_n;

  pea_clkgate u_gate_port (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      bc_port.ren <= 1'b0;
      bc_port.wen <= 1'b0;
    end else begin
      bc_port.ren <= port_in.ren;
      bc_port.wen <= port_in.wen;
    end
  end

  always_ff @(posedge port_clk) begin
    bc_port.addr <= port_in.addr;
  end

  // --------------------------------------------------------------------------
  // Element control and shift command, E-3
  // --------------------------------------------------------------------------
  assign element_enable = (ctl_in != '0) || (bc_ctl != '0) || (sp_in != '0) || (bc_sp != '0) || !rst_n;

  pea_clkgate u_gate_element (
    .clk         (clk),
    .enable      (element_enable),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  always_ff @(posedge element_clk) begin
    if (!rst_n) begin
      bc_ctl <= '0;
      bc_sp  <= '0;
    end else begin
      bc_ctl <= ctl_in;
      bc_sp  <= sp_in;
    end
  end

endmodule
