// ============================================================================
// pea_tile.sv
// Tile of 16 rows by COLUMNS processing elements
// ============================================================================

module pea_tile
  import pea_pkg::*;
#(
  parameter int COLUMNS = TILE_COLUMNS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CTL_BITS-1:0]    bc_ctl,
  input  logic [PORT_BITS-1:0]   bc_port,
  input  logic [SP_BITS-1:0]     bc_sp,
  output logic                   gor,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic [15:0]            mesh_w_in,
  output logic [15:0]            mesh_w_out,
  input  logic [15:0]            sp_in,

  input  logic [15:0]            mesh_e_in,
  output logic [15:0]            mesh_e_out,
  output logic [15:0]            sp_out,

  input  logic [16*COLUMNS-1:0]  mem_rdata,
  output logic [16*COLUMNS-1:0]  mem_wdata,
  output logic [16*COLUMNS-1:0]  mem_wmask,
  output logic [8:0]             mem_addr,
  output logic                   mem_ren,
  output logic                   mem_wen
);

  localparam int PAIRS = COLUMNS / 2;

  if (COLUMNS < 2 || COLUMNS % 2 != 0) begin : g_columns_check
    $error("pea_tile: COLUMNS must be even and at least 2");
  end

  // --------------------------------------------------------------------------
  // North input registers (E-2 and S-2)
  // --------------------------------------------------------------------------
  // Each register loads only when its input differs from its contents. The
  // change flag, delayed by one and by two edges, loads the column control
  // and the write registers in turn.
  ctl_t  ctl_q;
  sp_t   sp_q;
  port_t port_q;
  logic  ctl_update;
  logic  port_update;
  logic  ctl_clk;
  logic  port_clk;
  logic  colctl_update_q;
  logic  write_update_q;

  assign ctl_update  = ~rst_n | ({bc_ctl, bc_sp} != {ctl_q, sp_q});
  assign port_update = ~rst_n | (bc_port != port_q);

  pea_clkgate u_ctl_gate (
    .clk         (clk),
    .enable      (ctl_update),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  pea_clkgate u_port_gate (
    .clk         (clk),
    .enable      (port_update),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      ctl_q <= '0;
      sp_q  <= '0;
    end else begin
      ctl_q <= bc_ctl;
      sp_q  <= bc_sp;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_q <= '0;
    end else begin
      port_q <= bc_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colctl_update_q <= 1'b1;
      write_update_q  <= 1'b1;
    end else begin
      colctl_update_q <= ctl_update;
      write_update_q  <= colctl_update_q;
    end
  end

  assign mem_addr = port_q.addr;
  assign mem_ren  = port_q.ren;
  assign mem_wen  = port_q.wen;

  // --------------------------------------------------------------------------
  // Read valid pipeline
  // --------------------------------------------------------------------------
  // Bit 2 is set in the cycle before the read data register of the tile
  // captures the plane of a read, so M keeps the last plane read.
  logic [2:0] read_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], port_q.ren};
    end
  end

  // --------------------------------------------------------------------------
  // Column pairs
  // --------------------------------------------------------------------------
  logic [COLUMNS-1:0][ROWS-1:0] p_plane;
  logic [COLUMNS-1:0][ROWS-1:0] s_plane;
  logic [COLUMNS-1:0][ROWS-1:0] wdata_plane;
  logic [COLUMNS-1:0][ROWS-1:0] wmask_plane;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair

    logic              clk_a;
    logic              clk_b;
    logic              clk_c;
    logic              clk_g;
    logic              clk_p;
    logic              clk_s;
    logic              clk_sr;
    logic              mask;
    logic [2:0]        a_sel;
    logic [2:0]        p_sel;
    logic [1:0]        b_sel;
    logic [1:0]        c_sel;
    logic [2:0]        g_sel;
    logic              p_inv;
    logic [3:0]        lut;
    logic [1:0]        sr_op;
    logic              sr_enable;
    logic [SR_MAX-1:0] sr_tap;
    logic              h_load;
    logic              shift;
    logic              exchange;
    logic [2:0]        wr_src;
    logic              wr_mask;
    logic              rdata_clk;
    logic [2*ROWS-1:0] m_q;

    // Column control
    pea_colctl u_colctl (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .update       (colctl_update_q),
      .write_update (write_update_q),
      .ctl          (ctl_q),
      .sp           (sp_q),
      .clk_a        (clk_a),
      .clk_b        (clk_b),
      .clk_c        (clk_c),
      .clk_g        (clk_g),
      .clk_p        (clk_p),
      .clk_s        (clk_s),
      .clk_sr       (clk_sr),
      .mask         (mask),
      .a_sel        (a_sel),
      .p_sel        (p_sel),
      .b_sel        (b_sel),
      .c_sel        (c_sel),
      .g_sel        (g_sel),
      .p_inv        (p_inv),
      .lut          (lut),
      .sr_op        (sr_op),
      .sr_enable    (sr_enable),
      .sr_tap       (sr_tap),
      .h_load       (h_load),
      .shift        (shift),
      .exchange     (exchange),
      .wr_src       (wr_src),
      .wr_mask      (wr_mask)
    );

    // South input register (E-1)
    pea_clkgate u_rdata_gate (
      .clk         (clk),
      .enable      (read_pipe_q[2]),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      m_q <= mem_rdata[2*ROWS*pair +: 2*ROWS];
    end

    // Processing elements
    for (genvar half = 0; half < 2; half++) begin : g_column
      localparam int COLUMN = 2 * pair + half;

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic p_north;
        logic p_east;
        logic p_south;
        logic p_west;
        logic s_west;

        if (row == 0) begin : g_north_edge
          assign p_north = 1'b0;
        end else begin : g_north
          assign p_north = p_plane[COLUMN][row-1];
        end

        if (row == ROWS - 1) begin : g_south_edge
          assign p_south = 1'b0;
        end else begin : g_south
          assign p_south = p_plane[COLUMN][row+1];
        end

        if (COLUMN == 0) begin : g_west_edge
          assign p_west = mesh_w_in[row];
          assign s_west = sp_in[row];
        end else begin : g_west
          assign p_west = p_plane[COLUMN-1][row];
          assign s_west = s_plane[COLUMN-1][row];
        end

        if (COLUMN == COLUMNS - 1) begin : g_east_edge
          assign p_east = mesh_e_in[row];
        end else begin : g_east
          assign p_east = p_plane[COLUMN+1][row];
        end

        pea_pe u_pe (
          .clk_a     (clk_a),
          .clk_b     (clk_b),
          .clk_c     (clk_c),
          .clk_g     (clk_g),
          .clk_p     (clk_p),
          .clk_s     (clk_s),
          .clk_sr    (clk_sr),
          .scan_en   (scan_en),
          .mask      (mask),
          .a_sel     (a_sel),
          .p_sel     (p_sel),
          .b_sel     (b_sel),
          .c_sel     (c_sel),
          .g_sel     (g_sel),
          .p_inv     (p_inv),
          .lut       (lut),
          .sr_op     (sr_op),
          .sr_enable (sr_enable),
          .sr_tap    (sr_tap),
          .h_load    (h_load),
          .shift     (shift),
          .exchange  (exchange),
          .wr_src    (wr_src),
          .wr_mask   (wr_mask),
          .m         (m_q[ROWS*half+row]),
          .p_north   (p_north),
          .p_east    (p_east),
          .p_south   (p_south),
          .p_west    (p_west),
          .s_west    (s_west),
          .p         (p_plane[COLUMN][row]),
          .s         (s_plane[COLUMN][row]),
          .wdata     (wdata_plane[COLUMN][row]),
          .wmask     (wmask_plane[COLUMN][row])
        );
      end
    end
  end

  // --------------------------------------------------------------------------
  // Global OR
  // --------------------------------------------------------------------------
  logic gor_q;

  always_ff @(posedge clk) begin
    gor_q <= |p_plane;
  end

  assign gor = gor_q;

  // --------------------------------------------------------------------------
  // Edge outputs
  // --------------------------------------------------------------------------
  assign mesh_w_out = p_plane[0];
  assign mesh_e_out = p_plane[COLUMNS-1];
  assign sp_out     = s_plane[COLUMNS-1];
  assign mem_wdata  = wdata_plane;
  assign mem_wmask  = wmask_plane;
  assign scan_out   = '0;

endmodule
