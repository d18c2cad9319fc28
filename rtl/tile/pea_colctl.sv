// ============================================================================
// pea_colctl.sv
// Column pair control registers and clock gates
// ============================================================================

module pea_colctl
  import pea_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              update,
  input  logic              write_update,
  input  ctl_t              ctl,
  input  sp_t               sp,

  output logic              clk_a,
  output logic              clk_b,
  output logic              clk_c,
  output logic              clk_g,
  output logic              clk_p,
  output logic              clk_s,
  output logic              clk_sr,

  output logic              mask,
  output logic [2:0]        a_sel,
  output logic [2:0]        p_sel,
  output logic [1:0]        b_sel,
  output logic [1:0]        c_sel,
  output logic [2:0]        g_sel,
  output logic              p_inv,
  output logic [3:0]        lut,
  output logic [1:0]        sr_op,
  output logic              sr_enable,
  output logic [SR_MAX-1:0] sr_tap,
  output logic              h_load,
  output logic              shift,
  output logic              exchange,
  output logic [2:0]        wr_src,
  output logic              wr_mask
);

  // --------------------------------------------------------------------------
  // Column control register (E-1)
  // --------------------------------------------------------------------------
  // The register loads only after the north register has changed, because a
  // repeated instruction leaves both copies equal. The SR tap resets to the
  // decode of length one for the same reason.
  logic       register_clk;
  logic       enable_a;
  logic       enable_b;
  logic       enable_c;
  logic       enable_g;
  logic       enable_p;
  logic       enable_s;
  logic [2:0] stage_wr_src;
  logic       stage_wr_mask;

  pea_clkgate u_register_gate (
    .clk         (clk),
    .enable      (update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      mask          <= 1'b0;
      a_sel         <= ASEL_KEEP;
      p_sel         <= PSEL_KEEP;
      b_sel         <= BSEL_KEEP;
      c_sel         <= CSEL_KEEP;
      g_sel         <= GSEL_KEEP;
      p_inv         <= 1'b0;
      lut           <= '0;
      sr_op         <= SROP_HOLD;
      sr_tap        <= SR_MAX'(1);
      h_load        <= 1'b0;
      shift         <= 1'b0;
      exchange      <= 1'b0;
      stage_wr_src  <= WSRC_B;
      stage_wr_mask <= 1'b0;
      enable_a      <= 1'b0;
      enable_b      <= 1'b0;
      enable_c      <= 1'b0;
      enable_g      <= 1'b0;
      enable_p      <= 1'b0;
      enable_s      <= 1'b0;
      sr_enable     <= 1'b0;
    end else begin
      mask          <= ctl.mask;
      a_sel         <= ctl.a_sel;
      p_sel         <= ctl.p_sel;
      b_sel         <= ctl.b_sel;
      c_sel         <= ctl.c_sel;
      g_sel         <= ctl.g_sel;
      p_inv         <= ctl.p_inv;
      lut           <= ctl.lut;
      sr_op         <= ctl.sr_op;
      sr_tap        <= SR_MAX'(1) << ctl.sr_len_m1;
      h_load        <= ctl.h_load;
      shift         <= sp.shift;
      exchange      <= sp.exchange;
      stage_wr_src  <= ctl.wr_src;
      stage_wr_mask <= ctl.wr_mask;
      enable_a      <= ctl.a_sel != ASEL_KEEP;
      enable_b      <= ctl.b_sel != BSEL_KEEP;
      enable_c      <= ctl.c_sel != CSEL_KEEP;
      enable_g      <= ctl.g_sel != GSEL_KEEP;
      enable_p      <= ctl.p_sel != PSEL_KEEP;
      enable_s      <= sp.shift | sp.exchange | ctl.h_load;
      sr_enable     <= ctl.sr_op != SROP_HOLD;
    end
  end

  // --------------------------------------------------------------------------
  // Register class gates
  // --------------------------------------------------------------------------
  pea_clkgate u_gate_a (
    .clk         (clk),
    .enable      (enable_a),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  pea_clkgate u_gate_b (
    .clk         (clk),
    .enable      (enable_b),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  pea_clkgate u_gate_c (
    .clk         (clk),
    .enable      (enable_c),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  pea_clkgate u_gate_g (
    .clk         (clk),
    .enable      (enable_g),
    .test_enable (scan_en),
    .gated_clk   (clk_g)
  );

  pea_clkgate u_gate_p (
    .clk         (clk),
    .enable      (enable_p),
    .test_enable (scan_en),
    .gated_clk   (clk_p)
  );

  pea_clkgate u_gate_s (
    .clk         (clk),
    .enable      (enable_s),
    .test_enable (scan_en),
    .gated_clk   (clk_s)
  );

  pea_clkgate u_gate_sr (
    .clk         (clk),
    .enable      (sr_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sr)
  );

  // --------------------------------------------------------------------------
  // Write source and mask register (E)
  // --------------------------------------------------------------------------
  logic write_clk;

  pea_clkgate u_write_gate (
    .clk         (clk),
    .enable      (write_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      wr_src  <= WSRC_B;
      wr_mask <= 1'b0;
    end else begin
      wr_src  <= stage_wr_src;
      wr_mask <= stage_wr_mask;
    end
  end

endmodule
