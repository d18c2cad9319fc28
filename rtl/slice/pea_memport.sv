// ============================================================================
// pea_memport.sv
// Per-tile PE-memory port registers
// ============================================================================

module pea_memport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile
  input  logic [8:0]   mem_addr,
  input  logic         mem_ren,
  input  logic         mem_wen,
  input  logic [127:0] mem_wdata,
  input  logic [127:0] mem_wmask,
  output logic [127:0] mem_rdata,

  // West SRAM, plane bits 63:0
  output logic         west_men,
  output logic         west_wen,
  output logic         west_ren,
  output logic [8:0]   west_addr,
  output logic [63:0]  west_din,
  output logic [63:0]  west_bm,
  input  logic [63:0]  west_dout,

  // East SRAM, plane bits 127:64
  output logic         east_men,
  output logic         east_wen,
  output logic         east_ren,
  output logic [8:0]   east_addr,
  output logic [63:0]  east_din,
  output logic [63:0]  east_bm,
  input  logic [63:0]  east_dout
);

  logic [63:0] west_rdata;
  logic [63:0] east_rdata;
  logic        read_req;
  logic        read_done;
  logic        read_enable;
  logic        write_enable;
  logic        west_read_clk;
  logic        east_read_clk;
  logic        west_write_clk;
  logic        east_write_clk;

  // --------------------------------------------------------------------------
  // Port command, S-1
  // --------------------------------------------------------------------------

  // A write never carries a read, so the macros never see write-through.
  assign read_req = mem_ren && !mem_wen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_men  <= 1'b0;
      west_wen  <= 1'b0;
      west_ren  <= 1'b0;
      east_men  <= 1'b0;
      east_wen  <= 1'b0;
      east_ren  <= 1'b0;
      read_done <= 1'b0;
    end else begin
      west_men  <= read_req || mem_wen;
      west_wen  <= mem_wen;
      west_ren  <= read_req;
      east_men  <= read_req || mem_wen;
      east_wen  <= mem_wen;
      east_ren  <= read_req;
      read_done <= west_ren;
    end
  end

  always_ff @(posedge clk) begin
    west_addr <= mem_addr;
    east_addr <= mem_addr;
  end

  // --------------------------------------------------------------------------
  // Read data, S+1
  // --------------------------------------------------------------------------

  // The macro output settles late, so the registers take the pins directly
  // and hold the last plane read through their gates.
  assign read_enable = read_done || !rst_n;

  pea_clkgate u_gate_west_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (west_read_clk)
  );

  pea_clkgate u_gate_east_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (east_read_clk)
  );

  always_ff @(posedge west_read_clk) begin
    west_rdata <= west_dout;
  end

  always_ff @(posedge east_read_clk) begin
    east_rdata <= east_dout;
  end

  assign mem_rdata = {east_rdata, west_rdata};

  // --------------------------------------------------------------------------
  // Write data and mask, E+1
  // --------------------------------------------------------------------------
  assign write_enable = mem_wen || !rst_n;

  pea_clkgate u_gate_west_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (west_write_clk)
  );

  pea_clkgate u_gate_east_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (east_write_clk)
  );

  always_ff @(posedge west_write_clk) begin
    west_din <= mem_wdata[63:0];
    west_bm  <= mem_wmask[63:0];
  end

  always_ff @(posedge east_write_clk) begin
    east_din <= mem_wdata[127:64];
    east_bm  <= mem_wmask[127:64];
  end

endmodule
