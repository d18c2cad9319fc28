// ============================================================================
// pea_slice_xcheck_tb.sv
// Unknown-value check of the slice controls after reset
// ============================================================================

`timescale 1ns/1ps

module pea_slice_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLK_PERIOD  = 8.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE  = 3.0;

  int    rst_cycles;
  int    preset_cycles;
  int    check_cycles;
  string x_input;

  // ==========================================================================
  // Slice ports
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [15:0] mesh_w_in;
  logic [15:0] mesh_w_out;
  logic [15:0] mesh_e_in;
  logic [15:0] mesh_e_out;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [12:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        start;
  logic        done;
  logic        scan_en;
  logic        test_mode;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  pea_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .mesh_w_in     (mesh_w_in),
    .mesh_w_out    (mesh_w_out),
    .mesh_e_in     (mesh_e_in),
    .mesh_e_out    (mesh_e_out),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .start         (start),
    .done          (done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  failures;
  int  samples;
  bit  core_checking;
  bit  apb_checking;
  bit  reset_checking;
  int  finding_count [string];
  time finding_first [string];

  task automatic record(input string name, input string text);
    failures++;
    if (!finding_count.exists(name)) begin
      finding_count[name] = 0;
      finding_first[name] = $time;
      $display("XCHECK: %s %s at %0t", name, text, $time);
    end
    finding_count[name]++;
  endtask

  task automatic check_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      record(name, $sformatf("is %0b", value));
    end
  endtask

  task automatic check_zero(input string name, input logic [31:0] value);
    if (value !== '0) begin
      record(name, $sformatf("is %0h, expected 0,", value));
    end
  endtask

  // Core controls, sampled mid-cycle. The data outputs m_axis_tdata,
  // mesh_w_out, mesh_e_out and scan_out are left out, because PE registers
  // are not reset and stream data counts only with its valid.
  always @(negedge clk) begin
    if (core_checking) begin
      samples++;
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast",  m_axis_tlast);
      check_known("done",          done);
    end
  end

  // Held low during the core reset from the second edge on
  always @(negedge clk) begin
    if (reset_checking) begin
      check_zero("s_axis_tready in reset", s_axis_tready);
      check_zero("m_axis_tvalid in reset", m_axis_tvalid);
      check_zero("done in reset",          done);
    end
  end

  // APB outputs, with data and error 0 outside the ready cycle
  always @(negedge pclk) begin
    if (apb_checking) begin
      check_known("apb_ready",  apb_ready);
      check_known("apb_slverr", apb_slverr);
      if (apb_ready !== 1'b1) begin
        check_zero("apb_rdata outside ready",  apb_rdata);
        check_zero("apb_slverr outside ready", apb_slverr);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 32;
    if (!$value$plusargs("preset_cycles=%d", preset_cycles)) preset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 256;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    $timeformat(-9, 0, " ns", 0);

    failures       = 0;
    samples        = 0;
    core_checking  = 1'b0;
    apb_checking   = 1'b0;
    reset_checking = 1'b0;

    // Idle inputs
    rst_n         = 1'b0;
    presetn       = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    mesh_w_in     = '0;
    mesh_e_in     = '0;
    apb_sel       = 1'b0;
    apb_enable    = 1'b0;
    apb_write     = 1'b0;
    apb_addr      = '0;
    apb_wdata     = '0;
    start         = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // One input held unknown, to show that the check can fail. A reset named
    // here is unknown instead of low until its release.
    case (x_input)
      "":              ;
      "rst_n":         rst_n         = 1'bx;
      "presetn":       presetn       = 1'bx;
      "s_axis_tvalid": s_axis_tvalid = 1'bx;
      "m_axis_tready": m_axis_tready = 1'bx;
      "apb_sel":       apb_sel       = 1'bx;
      "start":         start         = 1'bx;
      "scan_en":       scan_en       = 1'bx;
      "test_mode":     test_mode     = 1'bx;
      default:         $fatal(1, "unknown +x_input=%s", x_input);
    endcase

    // Resets
    fork
      begin
        for (int cycle = 0; cycle < rst_cycles; cycle++) begin
          @(posedge clk);
          reset_checking = cycle < rst_cycles - 1;
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (preset_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    $display("XCHECK: rst_n low %0d clk cycles, presetn low %0d pclk cycles, released at %0t",
             rst_cycles, preset_cycles, $time);

    // Check window
    @(posedge clk);
    core_checking = 1'b1;
    apb_checking  = 1'b1;
    repeat (check_cycles) @(posedge clk);
    core_checking = 1'b0;
    apb_checking  = 1'b0;

    // Summary
    foreach (finding_count[name]) begin
      $display("XCHECK: %s in %0d samples, first at %0t", name, finding_count[name], finding_first[name]);
    end

    if (failures == 0 && samples == check_cycles) begin
      $display("XCHECK PASS: %0d clk cycles with every control output known", samples);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d findings on %0d outputs in %0d clk cycles",
               failures, finding_count.num(), samples);
      $fatal(1, "unknown or wrong control outputs after reset");
    end
  end

endmodule
