// ============================================================================
// pea_slice_xcheck_tb.sv
// Four-state check of the slice state after reset
// ============================================================================

`timescale 1ns/1ps

module pea_slice_xcheck_tb;

  import pea_pkg::*;
  import pea_tb_pkg::*;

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
  string order;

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
  // Resets
  // ==========================================================================
  // Each reset covers its number of rising edges and is released at a
  // falling edge.
  time core_released;
  time apb_released;

  task automatic core_reset();
    for (int cycle = 0; cycle < rst_cycles; cycle++) begin
      @(posedge clk);
      reset_checking = cycle < rst_cycles - 1;
    end
    @(negedge clk);
    rst_n         = 1'b1;
    core_released = $time;
    @(negedge clk);
    check_core_state();
  endtask

  task automatic apb_reset();
    repeat (preset_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn      = 1'b1;
    apb_released = $time;
    @(negedge pclk);
    check_apb_state();
  endtask

  // ==========================================================================
  // State after reset
  // ==========================================================================
  int state_checks;

  task automatic expect_state(input string name, input logic [127:0] value,
                              input logic [127:0] expected);
    state_checks++;
    if (value !== expected)
      record(name, $sformatf("is %0h, expected %0h,", value, expected));
  endtask

  task automatic expect_known(input string name, input logic [127:0] value);
    state_checks++;
    if ($isunknown(value))
      record(name, $sformatf("is %0h,", value));
  endtask

  `define COLCTL_STATE(TILE, PAIR) \
    expect_state(`"TILE pair PAIR column control`", \
                 {dut.TILE.g_pair[PAIR].u_colctl.shift, dut.TILE.g_pair[PAIR].u_colctl.exchange, \
                  dut.TILE.g_pair[PAIR].u_colctl.h_load, dut.TILE.g_pair[PAIR].u_colctl.sr_enable, \
                  dut.TILE.g_pair[PAIR].u_colctl.enable_a, dut.TILE.g_pair[PAIR].u_colctl.enable_b, \
                  dut.TILE.g_pair[PAIR].u_colctl.enable_c, dut.TILE.g_pair[PAIR].u_colctl.enable_g, \
                  dut.TILE.g_pair[PAIR].u_colctl.enable_p, dut.TILE.g_pair[PAIR].u_colctl.enable_s}, 0);

  `define TILE_STATE(TILE) \
    expect_known(`"TILE.ctl_q`", dut.TILE.ctl_q); \
    expect_known(`"TILE.sp_q`", dut.TILE.sp_q); \
    expect_state(`"TILE.port_q`", {dut.TILE.port_q.ren, dut.TILE.port_q.wen}, 0); \
    expect_state(`"TILE.read_pipe_q`", dut.TILE.read_pipe_q, 0); \
    expect_state(`"TILE.update_q`", {dut.TILE.colctl_update_q, dut.TILE.write_update_q}, 2'b11); \
    `COLCTL_STATE(TILE, 0) \
    `COLCTL_STATE(TILE, 1) \
    `COLCTL_STATE(TILE, 2) \
    `COLCTL_STATE(TILE, 3)

  // The valid, command and state flops that presetn clears, one pclk cycle
  // after its release, while every input is idle
  task automatic check_apb_state();
    expect_state("u_apb.bus_state",        dut.u_apb.bus_state, 0);
    expect_state("u_apb.request",          dut.u_apb.request, 0);
    expect_state("u_apb.apb_ready",        {dut.u_apb.apb_ready, dut.u_apb.apb_slverr, dut.u_apb.apb_rdata}, 0);
  endtask

  // The valid, command and state flops that rst_n clears, one clk cycle
  // after its release. The global-OR is left out, because it is the OR of
  // P, which is not reset.
  task automatic check_core_state();
    // APB unit, core side
    expect_state("u_apb.core_state",       dut.u_apb.core_state, 0);
    expect_state("u_apb.core_req",         dut.u_apb.core_req, 0);
    expect_state("u_apb.acknowledge",      dut.u_apb.acknowledge, 0);
    expect_state("u_apb.acknowledge_seen", dut.u_apb.acknowledge_seen, 0);
    expect_state("u_apb.request_seen",     dut.u_apb.request_seen, 0);

    // Sequencer and store
    expect_state("u_seq.run, drain",       {dut.u_seq.run, dut.u_seq.drain}, 0);
    expect_state("u_seq.issued",           dut.u_seq.issued, 0);
    expect_state("u_seq.start",            {dut.u_seq.start_sample, dut.u_seq.start_wait}, 0);
    expect_state("u_seq.status",           dut.u_seq.status_word, 0);
    expect_state("u_seq.control",          dut.u_seq.control_word, 0);
    expect_state("u_seq.reply",            {dut.u_seq.reply_ack, dut.u_seq.reply_err, dut.u_seq.reply_rdata}, 0);
    expect_state("u_seq.sr_len",           dut.u_seq.sr_len, 31);
    expect_state("u_seq.port_cmd",         {dut.u_seq.port_cmd.ren, dut.u_seq.port_cmd.wen}, 0);
    expect_state("u_seq.ctl_valid",        dut.u_seq.ctl_valid, 0);
    expect_state("u_store.access",         {dut.u_store.access_valid, dut.u_store.read_pending,
                                            dut.u_store.access_ack, dut.u_store.hold_valid}, 0);

    // Shift-plane control and corner-turns
    expect_state("u_spctl.window",         {dut.u_spctl.running, dut.u_spctl.shift_count,
                                            dut.u_spctl.window_in, dut.u_spctl.window_out,
                                            dut.u_spctl.window_first}, 0);
    expect_state("u_spctl.svc_state",      dut.u_spctl.svc_state, 0);
    expect_state("u_spctl.planes",         {dut.u_spctl.in_plane, dut.u_spctl.in_planes,
                                            dut.u_spctl.service_recent, dut.u_spctl.s_result,
                                            dut.u_spctl.h_result, dut.u_spctl.h_in_valid,
                                            dut.u_spctl.h_in_first}, 0);
    expect_state("u_spctl.out_room",       dut.u_spctl.out_room, 32);
    expect_state("u_spctl.sp_cmd",         {dut.u_spctl.sp_cmd.shift, dut.u_spctl.sp_cmd.exchange}, 0);
    expect_state("u_ctin.banks",           {dut.u_ctin.bank_busy, dut.u_ctin.bank_last, dut.u_ctin.bank_ready,
                                            dut.u_ctin.staged, dut.u_ctin.beat, dut.u_ctin.halves,
                                            dut.u_ctin.read_count, dut.u_ctin.write_plane}, 0);
    expect_state("u_ctin.flags",           {dut.u_ctin.in_valid, dut.u_ctin.frame_err}, 0);
    expect_state("u_ctout.banks",          {dut.u_ctout.bank_busy, dut.u_ctout.bank_last, dut.u_ctout.bank_ready,
                                            dut.u_ctout.staged, dut.u_ctout.emit_beat, dut.u_ctout.read_pair,
                                            dut.u_ctout.read_plane, dut.u_ctout.take_count}, 0);
    expect_state("u_ctout.flags",          {dut.u_ctout.out_valid, dut.u_ctout.word_valid,
                                            dut.u_ctout.write_pending,
                                            dut.u_ctout.m_axis_tvalid, dut.u_ctout.m_axis_tlast}, 0);

    // Broadcast, PE-memory ports and tiles
    expect_state("u_bcast0..3.bc_sp",      {dut.u_bcast0.bc_sp, dut.u_bcast1.bc_sp,
                                            dut.u_bcast2.bc_sp, dut.u_bcast3.bc_sp}, 0);
    expect_state("u_bcast0..3.bc_port",    {dut.u_bcast0.bc_port.ren, dut.u_bcast0.bc_port.wen,
                                            dut.u_bcast1.bc_port.ren, dut.u_bcast1.bc_port.wen,
                                            dut.u_bcast2.bc_port.ren, dut.u_bcast2.bc_port.wen,
                                            dut.u_bcast3.bc_port.ren, dut.u_bcast3.bc_port.wen}, 0);
    expect_state("u_memport0..3",          {dut.u_memport0.west_wen, dut.u_memport0.east_wen,
                                            dut.u_memport1.west_wen, dut.u_memport1.east_wen,
                                            dut.u_memport2.west_wen, dut.u_memport2.east_wen,
                                            dut.u_memport3.west_wen, dut.u_memport3.east_wen,
                                            dut.u_memport0.read_done, dut.u_memport1.read_done,
                                            dut.u_memport2.read_done, dut.u_memport3.read_done}, 0);
    `TILE_STATE(u_tile0)
    `TILE_STATE(u_tile1)
    `TILE_STATE(u_tile2)
    `TILE_STATE(u_tile3)
  endtask

  // ==========================================================================
  // APB transfers and a program
  // ==========================================================================
  task automatic apb_transfer(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits      = 0;
    while (apb_ready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      waits++;
    end
    rdata      = apb_rdata;
    slverr     = apb_slverr;
    if (apb_ready !== 1'b1)
      record($sformatf("APB %h", addr), "never answered");
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [12:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    expect_state({name, " read"}, {slverr, rdata}, {1'b0, expected});
  endtask

  task automatic write_word(input int word, input logic [63:0] value);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, store_low(word), value[31:0], rdata, slverr);
    expect_state($sformatf("store word %0d low write", word), slverr, 0);
    apb_transfer(1'b1, store_high(word), value[63:32], rdata, slverr);
    expect_state($sformatf("store word %0d high write", word), slverr, 0);
  endtask

  task automatic check_registers();
    expect_register("ID",      ADDR_ID, ID_VALUE);
    expect_register("BRIDGE",  ADDR_BRIDGE, 32'd0);
    expect_register("STATUS",  ADDR_STATUS, 32'd0);
    expect_register("CONTROL", ADDR_CONTROL, 32'd0);
  endtask

  // Two NOPs and a HALT from entry 0. Words 3 to 5 are fetched ahead and
  // are written too, because the store starts unknown.
  task automatic check_program();
    int waited;
    int dones;
    write_word(0, i_nop());
    write_word(1, i_nop());
    for (int word = 2; word < 6; word++)
      write_word(word, i_halt());
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    dones  = 0;
    waited = 0;
    while (waited < 40) begin
      @(negedge clk);
      dones += (done === 1'b1);
      waited++;
    end
    expect_state("done pulses of the program", dones, 1);
    expect_register("STATUS after the program", ADDR_STATUS, status_value(2, 0, 0, 0));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 32;
    if (!$value$plusargs("preset_cycles=%d", preset_cycles)) preset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 256;
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    if (!$value$plusargs("order=%s", order)) order = "both";
    $timeformat(-9, 0, " ns", 0);

    failures       = 0;
    samples        = 0;
    state_checks   = 0;
    core_checking  = 1'b0;
    apb_checking   = 1'b0;
    reset_checking = 1'b0;

    // Idle inputs. A reset that comes second starts high.
    rst_n         = order == "apb_first" ? 1'b1 : 1'b0;
    presetn       = order == "core_first" ? 1'b1 : 1'b0;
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

    // Resets, together or one after the other
    case (order)
      "both":
        fork
          core_reset();
          apb_reset();
        join
      "core_first": begin
        core_reset();
        repeat (4) @(posedge clk);
        @(negedge pclk);
        presetn = 1'b0;
        apb_reset();
      end
      "apb_first": begin
        apb_reset();
        repeat (4) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        core_reset();
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
    $display("XCHECK: %s, rst_n low %0d clk cycles to %0t, presetn low %0d pclk cycles to %0t",
             order, rst_cycles, core_released, preset_cycles, apb_released);

    // Check window
    @(posedge clk);
    core_checking = 1'b1;
    apb_checking  = 1'b1;
    repeat (check_cycles) @(posedge clk);

    // Registers and a program after the idle window
    check_registers();
    check_program();
    core_checking = 1'b0;
    apb_checking  = 1'b0;

    // Summary
    foreach (finding_count[name]) begin
      $display("XCHECK: %s in %0d samples, first at %0t", name, finding_count[name], finding_first[name]);
    end

    if (failures == 0 && samples >= check_cycles) begin
      $display("XCHECK PASS: %0d clk cycles with every control output known, %0d state and register checks",
               samples, state_checks);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d findings on %0d outputs in %0d clk cycles",
               failures, finding_count.num(), samples);
      $fatal(1, "unknown or wrong control outputs after reset");
    end
  end

endmodule
