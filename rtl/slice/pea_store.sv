// ============================================================================
// pea_store.sv
// Microcode store, instruction register and port arbiter
// ============================================================================

module pea_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fetch
  input  logic        fetch_en,
  input  logic [8:0]  fetch_addr,
  input  logic        ir_load,
  output logic [63:0] ir,

  // Core access, word in addr[9:1], high half when addr[0] = 1
  input  logic        access_req,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_busy,
  output logic        access_ack,
  output logic [31:0] access_rdata
);

  logic        access_valid;
  logic        access_clk;
  logic        access_write_q;
  logic [9:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic        read_pending;

  logic        hold_enable;
  logic        hold_clk;
  logic        hold_valid;
  logic [8:0]  hold_word;
  logic [31:0] hold_low;
  logic        hold_match;

  logic        access_read;
  logic        access_commit;
  logic        access_low;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_bm;
  logic [63:0] sram_dout;

  logic        ir_enable;
  logic        ir_clk;

  // --------------------------------------------------------------------------
  // Access stage
  // --------------------------------------------------------------------------

  // The port is free in the cycle after the request, so only a request of
  // this cycle can meet the first fetch of a start.
  assign access_busy = access_req;

  pea_clkgate u_gate_access (
    .clk         (clk),
    .enable      (access_req),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= access_write;
    access_addr_q  <= access_addr;
    access_wdata_q <= access_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
      access_ack   <= 1'b0;
    end else begin
      access_valid <= access_req;
      read_pending <= access_read;
      access_ack   <= (access_valid && access_write_q) || read_pending;
    end
  end

  assign access_read   = access_valid && !access_write_q;
  assign access_commit = access_valid && access_write_q && access_addr_q[0];
  assign access_low    = access_valid && access_write_q && !access_addr_q[0];

  // --------------------------------------------------------------------------
  // Low-half holding register
  // --------------------------------------------------------------------------
  assign hold_enable = access_low || access_commit || !rst_n;
  assign hold_match  = hold_valid && (hold_word == access_addr_q[9:1]);

  pea_clkgate u_gate_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (access_low) begin
      hold_valid <= 1'b1;
    end else if (access_commit && hold_match) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (access_low) begin
      hold_word <= access_addr_q[9:1];
      hold_low  <= access_wdata_q;
    end
  end

  // --------------------------------------------------------------------------
  // Store port arbiter
  // --------------------------------------------------------------------------

  // A high half without its own held low half writes the high half alone.
  assign sram_men  = fetch_en || access_read || access_commit;
  assign sram_ren  = fetch_en || access_read;
  assign sram_wen  = access_commit;
  assign sram_addr = access_valid ? access_addr_q[9:1] : fetch_addr;
  assign sram_din  = {access_wdata_q, hold_low};
  assign sram_bm   = {{32{1'b1}}, {32{hold_match}}};

  pea_sram512x64 u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .bm   (sram_bm),
    .dout (sram_dout)
  );

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  // The store output arrives late in the cycle, so the register takes the
  // pins with no logic in front and holds through its clock gate.
  assign ir_enable = ir_load || read_pending;

  pea_clkgate u_gate_ir (
    .clk         (clk),
    .enable      (ir_enable),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    ir <= sram_dout;
  end

  assign access_rdata = access_addr_q[0] ? ir[63:32] : ir[31:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_en && access_valid))
        else $error("pea_store: fetch and core access on one store cycle");
      assert (!(ir_load && read_pending))
        else $error("pea_store: fetch and core read on one instruction register load");
    end
  end

endmodule
