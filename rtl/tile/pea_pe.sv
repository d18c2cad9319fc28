// ============================================================================
// pea_pe.sv
// Bit-serial processing element
// ============================================================================

module pea_pe
  import pea_pkg::*;
(
  input  logic              clk_a,
  input  logic              clk_b,
  input  logic              clk_c,
  input  logic              clk_g,
  input  logic              clk_p,
  input  logic              clk_s,
  input  logic              clk_sr,
  input  logic              scan_en,

  input  logic              mask,
  input  logic [2:0]        a_sel,
  input  logic [2:0]        p_sel,
  input  logic [1:0]        b_sel,
  input  logic [1:0]        c_sel,
  input  logic [2:0]        g_sel,
  input  logic              p_inv,
  input  logic [3:0]        lut,
  input  logic [1:0]        sr_op,
  input  logic              sr_enable,
  input  logic [SR_MAX-1:0] sr_tap,
  input  logic              h_load,
  input  logic              shift,
  input  logic              exchange,
  input  logic [2:0]        wr_src,
  input  logic              wr_mask,

  input  logic              m,
  input  logic              p_north,
  input  logic              p_east,
  input  logic              p_south,
  input  logic              p_west,
  input  logic              s_west,

  output logic              p,
  output logic              s,
  output logic              wdata,
  output logic              wmask
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic              a_q;
  logic              b_q;
  logic              c_q;
  logic              g_q;
  logic              p_q;
  logic              s_q;
  logic              h_q;
  logic [SR_MAX-1:0] sr_q;

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic p_adder;
  logic sum;
  logic carry;
  logic logic_out;
  logic sr_out;
  logic masked;

  assign p_adder   = p_q ^ p_inv;
  assign sum       = a_q ^ p_adder ^ c_q;
  assign carry     = (a_q & p_adder) | (a_q & c_q) | (p_adder & c_q);
  assign logic_out = lut[{a_q, p_q}];
  assign sr_out    = |(sr_q & sr_tap);
  assign masked    = mask & ~g_q;

  // --------------------------------------------------------------------------
  // Next values
  // --------------------------------------------------------------------------
  logic a_next;
  logic p_next;
  logic b_next;
  logic c_next;
  logic g_next;
  logic sr_in;

  always_comb begin
    case (a_sel)
      ASEL_M:    a_next = m;
      ASEL_P:    a_next = p_q;
      ASEL_B:    a_next = b_q;
      ASEL_SR:   a_next = sr_out;
      ASEL_ZERO: a_next = 1'b0;
      ASEL_ONE:  a_next = 1'b1;
      ASEL_C:    a_next = c_q;
      default:   a_next = a_q;
    endcase
  end

  always_comb begin
    case (p_sel)
      PSEL_M:     p_next = m;
      PSEL_NORTH: p_next = p_north;
      PSEL_EAST:  p_next = p_east;
      PSEL_SOUTH: p_next = p_south;
      PSEL_WEST:  p_next = p_west;
      PSEL_A:     p_next = a_q;
      PSEL_B:     p_next = b_q;
      default:    p_next = p_q;
    endcase
  end

  always_comb begin
    case (b_sel)
      BSEL_SUM:   b_next = sum;
      BSEL_LOGIC: b_next = logic_out;
      BSEL_M:     b_next = m;
      default:    b_next = b_q;
    endcase
  end

  always_comb begin
    case (c_sel)
      CSEL_CARRY: c_next = carry;
      CSEL_ZERO:  c_next = 1'b0;
      CSEL_ONE:   c_next = 1'b1;
      default:    c_next = c_q;
    endcase
  end

  always_comb begin
    case (g_sel)
      GSEL_M:      g_next = m;
      GSEL_ONE:    g_next = 1'b1;
      GSEL_LOGIC:  g_next = logic_out;
      GSEL_C:      g_next = c_q;
      GSEL_B:      g_next = b_q;
      GSEL_AND_M:  g_next = g_q & m;
      GSEL_ANDN_M: g_next = g_q & ~m;
      default:     g_next = g_q;
    endcase
  end

  // The hold code has no leg because the SR keeps its value through its own
  // clock gate, which avoids a hold mux on 32 flops.
  always_comb begin
    case (sr_op)
      SROP_SUM: sr_in = sum;
      SROP_M:   sr_in = m;
      default:  sr_in = b_q;
    endcase
  end

  // --------------------------------------------------------------------------
  // Masked registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_a) begin
    if (!masked) begin
      a_q <= a_next;
    end
  end

  always_ff @(posedge clk_p) begin
    if (!masked) begin
      p_q <= p_next;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!masked) begin
      b_q <= b_next;
    end
  end

  always_ff @(posedge clk_c) begin
    if (!masked) begin
      c_q <= c_next;
    end
  end

  // --------------------------------------------------------------------------
  // Context flag
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_g) begin
    g_q <= g_next;
  end

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------
  logic sr_gated_clk;

  pea_clkgate u_sr_gate (
    .clk         (clk_sr),
    .enable      (sr_enable & ~masked),
    .test_enable (scan_en),
    .gated_clk   (sr_gated_clk)
  );

  always_ff @(posedge sr_gated_clk) begin
    sr_q <= {sr_q[SR_MAX-2:0], sr_in};
  end

  // --------------------------------------------------------------------------
  // Shift plane and staging bit
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_s) begin
    if (exchange) begin
      s_q <= h_q;
      h_q <= s_west;
    end else begin
      if (shift) begin
        s_q <= s_west;
      end
      if (h_load) begin
        h_q <= m;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign p = p_q;
  assign s = s_q;

  // The SR source reads the tap of the next instruction, which holds the
  // column control while the write data is captured. The lengths differ only
  // when that next instruction is a SETSR that changes the length.
  always_comb begin
    case (wr_src)
      WSRC_B:  wdata = b_q;
      WSRC_A:  wdata = a_q;
      WSRC_C:  wdata = c_q;
      WSRC_G:  wdata = g_q;
      WSRC_P:  wdata = p_q;
      WSRC_H:  wdata = h_q;
      WSRC_SR: wdata = sr_out;
      default: wdata = s_q;
    endcase
  end

  assign wmask = ~wr_mask | g_q;

endmodule
