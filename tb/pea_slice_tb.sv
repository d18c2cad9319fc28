// ============================================================================
// pea_slice_tb.sv
// Self-checking testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module pea_slice_tb;

  import pea_pkg::*;
  import pea_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real         clk_period;
  real         pclk_period;
  real         pclk_phase;
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [31:0] cycle;

  // ==========================================================================
  // Slice ports
  // ==========================================================================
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

  pea_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  pea_axis_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  pea_axis_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          errors;
  int          seed;
  string       test_list;
  string       cases_root;
  string       valid_name;
  string       ready_name;
  longint      watchdog_ns;

  bit          outputs_checked;
  int          core_reset_edges;
  bit          done_previous;
  int          done_count;
  int          done_cycle;
  int          done_base;
  int          done_expected;
  bit          done_strict;
  int          start_cycle;

  bit          abort_case;
  bit          bus_reserved;
  logic [31:0] control_shadow;
  int          case_done_min;
  int          progress_limit;

  logic [64:0] ucode  [0:STORE_WORDS-1];
  logic [63:0] store_shadow [0:STORE_WORDS-1];
  bit          store_known  [0:STORE_WORDS-1];
  logic [32:0] script [0:4095];
  logic [63:0] program_words [$];
  logic [31:0] random_state;

  initial begin
    clk              = 1'b0;
    pclk             = 1'b0;
    rst_n            = 1'b1;
    presetn          = 1'b1;
    cycle            = '0;
    start            = 1'b0;
    mesh_w_in        = '0;
    mesh_e_in        = '0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    errors           = 0;
    outputs_checked  = 1'b0;
    core_reset_edges = 0;
    done_previous    = 1'b0;
    done_count       = 0;
    done_cycle       = 0;
    done_base        = 0;
    done_expected    = 0;
    done_strict      = 1'b0;
    start_cycle      = 0;
    abort_case       = 1'b0;
    bus_reserved     = 1'b0;
    control_shadow   = '0;
    case_done_min    = -1;
    progress_limit   = 20000;
    random_state     = 32'h1;
    for (int i = 0; i < STORE_WORDS; i++) begin
      store_shadow[i] = '0;
      store_known[i]  = 1'b0;
    end
  end

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================
  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %t %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_apb.errors + u_source.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      pclk_period = 20.0;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase))
      pclk_phase = 3.3;

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  // From a random start state an asynchronous clear that starts low has no
  // edge to act on, so the power-on reset is given 16 edges before outputs
  // are judged. Every later reset is judged from its first edge.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 16)
        outputs_checked = 1'b1;
    end else begin
      core_reset_edges = 0;
    end
  end

  // s_axis_tready, m_axis_tvalid and done are low from the first edge after
  // rst_n falls until rst_n rises, so no beat and no done can happen there.
  always @(negedge clk) begin
    if (!rst_n && outputs_checked && core_reset_edges > 0) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || done !== 1'b0)
        error($sformatf("in rst_n: s_axis_tready %b m_axis_tvalid %b done %b",
                        s_axis_tready, m_axis_tvalid, done));
    end
    if (outputs_checked) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, done}))
        error($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b done %b",
                        s_axis_tready, m_axis_tvalid, done));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))
        error("m_axis_tlast unknown while m_axis_tvalid");
    end
  end

  always @(negedge clk) begin
    if (outputs_checked && rst_n && done === 1'b1) begin
      if (done_previous)
        error("done high for more than one cycle");
      done_count++;
      done_cycle = cycle;
      if (done_expected > 0)
        done_expected--;
      else if (done_strict)
        error("done without a start that was taken");
    end
    done_previous = (done === 1'b1);
  end

  // ==========================================================================
  // Cycle waits and start pulse
  // ==========================================================================
  // Long waits sleep through one delay and then meet the falling edge again,
  // which costs the simulator far less than one wake-up per cycle.
  task automatic wait_clk(int cycles);
    if (cycles > 4) begin
      @(negedge clk);
      #(clk_period * (cycles - 2) + clk_period / 2.0);
      @(negedge clk);
    end else begin
      repeat (cycles)
        @(negedge clk);
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles)
      @(negedge pclk);
  endtask

  // Drive start for exactly one cycle. start_cycle is the cycle in which it
  // is high, counted like done_cycle.
  task automatic pulse_start();
    @(negedge clk);
    start       = 1'b1;
    start_cycle = cycle;
    done_base   = done_count;
    @(negedge clk);
    start       = 1'b0;
  endtask

  task automatic wait_done(int timeout, output int cycles, output bit seen);
    int waited;
    waited = 0;
    seen   = 1'b0;
    cycles = -1;
    while (done_count == done_base && waited < timeout + 2 && !abort_case) begin
      @(negedge clk);
      waited++;
    end
    if (done_count != done_base) begin
      seen   = 1'b1;
      cycles = done_cycle - start_cycle;
    end
  endtask

  // ==========================================================================
  // APB accesses
  // ==========================================================================
  task automatic apb_access(input  bit          write,
                            input  logic [12:0] addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output bit          slverr,
                            output bit          ended);
    if (write && addr < 13'h1000)
      store_known[addr[11:3]] = 1'b0;
    u_apb.transfer(write, addr, wdata, rdata, slverr, ended);
  endtask

  task automatic reg_write(logic [12:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    apb_access(1'b1, addr, data, rdata, slverr, ended);
    if (!ended)
      error($sformatf("%s: write of %h to %h did not end", what, data, addr));
    else if (slverr)
      error($sformatf("%s: write of %h to %h got slverr", what, data, addr));
  endtask

  task automatic reg_read(logic [12:0] addr, output logic [31:0] data, input string what);
    bit slverr;
    bit ended;
    apb_access(1'b0, addr, '0, data, slverr, ended);
    if (!ended)
      error($sformatf("%s: read of %h did not end", what, addr));
    else if (slverr)
      error($sformatf("%s: read of %h got slverr", what, addr));
  endtask

  task automatic reg_expect(logic [12:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data, what);
    if (data !== expected)
      error($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // The bench keeps a copy of every word it has written, so that a case only
  // loads the words that differ from the store.
  task automatic store_write(int word, logic [63:0] value);
    int errors_before;
    errors_before = total_errors();
    reg_write(store_low(word), value[31:0], $sformatf("store word %0d low", word));
    reg_write(store_high(word), value[63:32], $sformatf("store word %0d high", word));
    if (total_errors() == errors_before) begin
      store_shadow[word] = value;
      store_known[word]  = 1'b1;
    end
  endtask

  task automatic store_read(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(store_low(word), low, $sformatf("store word %0d low", word));
    reg_read(store_high(word), high, $sformatf("store word %0d high", word));
    value = {high, low};
  endtask

  task automatic store_expect(int word, logic [63:0] expected, string what);
    logic [63:0] value;
    store_read(word, value);
    if (value !== expected)
      error($sformatf("%s: store word %0d reads %h, expected %h", what, word, value, expected));
  endtask

  task automatic store_program(int base);
    for (int i = 0; i < program_words.size(); i++)
      store_write(base + i, program_words[i]);
  endtask

  // ==========================================================================
  // Reset drive
  // ==========================================================================
  // Resets change a quarter period after a falling edge, so that a pulse of
  // N cycles covers exactly N rising edges and the first cycle after the
  // release starts at the next falling edge.
  task automatic core_reset_assert();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n           = 1'b0;
    done_expected   = 0;
  endtask

  task automatic core_reset_release_after(int cycles);
    repeat (cycles)
      @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(negedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b0;
  endtask

  task automatic apb_reset_release_after(int cycles);
    repeat (cycles)
      @(negedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready(string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_BRIDGE, data, what);
      polls++;
    end while (data[0] !== 1'b0 && polls < 64);
    if (data[0] !== 1'b0)
      error($sformatf("%s: BRIDGE.CORE_RESET still set", what));
  endtask

  task automatic reset_both();
    fork
      begin
        core_reset_assert();
        core_reset_release_after(32);
      end
      begin
        apb_reset_assert();
        apb_reset_release_after(8);
      end
    join
    wait_clk(2);
    wait_core_ready("reset");
  endtask

  // Both resets at their minimum lengths. With +power_on=split, rst_n acts
  // alone on the start state and presetn follows alone, so the APB side is
  // still in its start state when the core leaves reset.
  task automatic power_on_reset();
    string order;
    if (!$value$plusargs("power_on=%s", order))
      order = "both";
    #1;
    if (order == "split") begin
      rst_n = 1'b0;
      core_reset_release_after(32);
      wait_clk(4);
      apb_reset_assert();
      u_apb.checks_on = 1'b1;
      apb_reset_release_after(8);
      split_power_on_check();
    end else begin
      rst_n           = 1'b0;
      presetn         = 1'b0;
      u_apb.checks_on = 1'b1;
      fork
        core_reset_release_after(32);
        apb_reset_release_after(8);
      join
      wait_core_ready("power-on reset");
    end
  endtask

  // An access left in the APB start state may reach the core once after
  // rst_n, so CONTROL is only reported here and then cleared.
  task automatic split_power_on_check();
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    realtime     release_time;

    release_time = $realtime;
    apb_access(1'b0, ADDR_ID, '0, data, slverr, ended);
    check_release_wait("ID read after presetn alone", release_time, ended, slverr, data, ID_VALUE);
    wait_core_ready("power-on, rst_n then presetn");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after split power-on");
    reg_read(ADDR_CONTROL, data, "CONTROL after split power-on");
    if (data !== 32'd0)
      $display("NOTE %t power-on: CONTROL %h written by an access of the APB start state",
               $realtime, data);
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear after power-on");
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0 || done !== 1'b0)
      error($sformatf("after split power-on: s_axis_tready %b m_axis_tvalid %b done %b",
                      s_axis_tready, m_axis_tvalid, done));
  endtask

  function automatic void clear_bench_state();
    u_source.rewind();
    u_sink.rewind();
    u_sink.strict  = 1'b0;
    abort_case     = 1'b0;
    control_shadow = '0;
    mesh_w_in      = '0;
    mesh_e_in      = '0;
    done_expected  = 0;
    done_strict    = 1'b0;
    case_done_min  = -1;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string folder;
    int    count;
    folder = {cases_root, "/", name, "/"};
    ok     = 1'b0;
    if (!file_exists({folder, "ucode.hex"}) || !file_exists({folder, "script.hex"})) begin
      error($sformatf("case %s: ucode.hex or script.hex missing", name));
      return;
    end

    for (int i = 0; i < STORE_WORDS; i++)
      ucode[i] = {1'b1, 64'd0};
    $readmemh({folder, "ucode.hex"}, ucode);
    count = 0;
    for (int i = 0; i < STORE_WORDS; i++)
      if (!ucode[i][64])
        count++;
    if (count != STORE_WORDS)
      error($sformatf("case %s: ucode.hex holds %0d words", name, count));

    for (int i = 0; i < 4096; i++)
      script[i] = {1'b1, 32'd0};
    $readmemh({folder, "script.hex"}, script);

    if (file_exists({folder, "in.hex"}))
      void'(u_source.load({folder, "in.hex"}));
    else
      void'(u_source.load(""));
    if (file_exists({folder, "out.hex"}))
      void'(u_sink.load({folder, "out.hex"}));
    else
      void'(u_sink.load(""));
    ok = 1'b1;
  endtask

  // Words up to the last non-zero one are all written, zeros included, since
  // the store holds random contents after power-up in a gate-level run and
  // an all-zero word is a NOP that a program can reach.
  function automatic int image_end();
    int last;
    last = 0;
    for (int i = 0; i < STORE_WORDS; i++)
      if (ucode[i][63:0] != 0)
        last = i;
    return (last + 3 > STORE_WORDS - 1) ? STORE_WORDS - 1 : last + 3;
  endfunction

  task automatic program_case_store(string name);
    int last;
    last = image_end();
    for (int i = 0; i <= last; i++)
      if (!store_known[i] || store_shadow[i] !== ucode[i][63:0])
        store_write(i, ucode[i][63:0]);
    for (int i = 0; i <= last; i += 13)
      store_expect(i, ucode[i][63:0], {"case ", name});
    store_expect(last, ucode[last][63:0], {"case ", name});
  endtask

  // ==========================================================================
  // Script interpreter
  // ==========================================================================
  task automatic script_write(logic [12:0] addr, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    while (bus_reserved)
      @(negedge pclk);
    apb_access(1'b1, addr, data, rdata, slverr, ended);
    if (!abort_case && (!ended || slverr))
      error($sformatf("%s: write of %h to %h ended %b slverr %b", what, data, addr, ended, slverr));
  endtask

  task automatic script_read(logic [12:0] addr, output logic [31:0] rdata, input string what);
    bit slverr;
    bit ended;
    while (bus_reserved)
      @(negedge pclk);
    apb_access(1'b0, addr, '0, rdata, slverr, ended);
    if (!abort_case && (!ended || slverr))
      error($sformatf("%s: read of %h ended %b slverr %b", what, addr, ended, slverr));
  endtask

  task automatic wait_streams(string what);
    int sent;
    int received;
    int still;
    sent     = u_source.beats_sent;
    received = u_sink.beats_received;
    still    = 0;
    while (!abort_case && !(u_source.idle() && u_sink.idle())) begin
      @(negedge clk);
      if (u_source.beats_sent != sent || u_sink.beats_received != received) begin
        sent     = u_source.beats_sent;
        received = u_sink.beats_received;
        still    = 0;
      end else if (++still >= progress_limit) begin
        error($sformatf("%s: streams stopped with %0d beats to send and %0d frames to receive",
                        what, u_source.beats_queued(), u_sink.queue_tail - u_sink.queue_head));
        abort_case = 1'b1;
      end
    end
  endtask

  // After the last expected frame the output is kept ready for a while, and
  // any further beat is reported by the sink.
  task automatic tail_check();
    u_sink.strict = 1'b1;
    wait_clk(600);
    u_sink.strict = 1'b0;
  endtask

  task automatic run_script(string name);
    int          pc;
    int          op;
    logic [27:0] arg;
    logic [31:0] data;
    int          cycles;
    int          exact;
    bit          seen;

    pc = 0;
    while (!abort_case) begin
      if (pc >= 4096 || script[pc][32]) begin
        error($sformatf("case %s: script ends without END", name));
        break;
      end
      op  = int'(script[pc][31:28]);
      arg = script[pc][27:0];
      pc++;

      case (op)
        SCR_END: begin
          wait_streams({"case ", name, " END"});
          if (!abort_case)
            tail_check();
          break;
        end

        SCR_CONTROL: begin
          script_write(ADDR_CONTROL, {7'd0, arg[24:0]}, {"case ", name, " CONTROL"});
          control_shadow = {7'd0, arg[24:0]} & CONTROL_MASK;
        end

        SCR_START: begin
          pulse_start();
          done_expected++;
        end

        // arg[27] set: exactly arg[26:0] cycles, the model's count
        SCR_DONE: begin
          exact = arg[27] ? int'(arg[26:0]) : -1;
          wait_done(arg[27] ? exact + 100 : int'(arg), cycles, seen);
          if (abort_case)
            break;
          if (!seen) begin
            error($sformatf("case %s: no done within %0d cycles of start", name,
                            arg[27] ? exact + 100 : int'(arg)));
            abort_case = 1'b1;
          end else begin
            $display("NOTE %t case %s: start to done %0d cycles", $realtime, name, cycles);
            if (exact >= 0 && cycles != exact)
              error($sformatf("case %s: start to done %0d cycles, the model gives %0d",
                              name, cycles, exact));
            if (case_done_min < 0 || cycles < case_done_min)
              case_done_min = cycles;
          end
        end

        SCR_SEND: begin
          u_source.push(int'(arg));
        end

        // next frame cut to arg[8:0] + 1 beats, tlast on its last beat
        // unless arg[9] is set
        SCR_SENDCUT: begin
          u_source.push_odd(int'(arg[8:0]) + 1, arg[9] ? -1 : int'(arg[8:0]));
        end

        SCR_RECV: begin
          u_sink.push(int'(arg));
        end

        SCR_IDLE: begin
          wait_clk(int'(arg));
        end

        SCR_SYNC: begin
          wait_streams({"case ", name, " SYNC"});
        end

        // arg[27] set: bits 24:0 compared, else bits 4:0
        SCR_STATUS: begin
          script_read(ADDR_STATUS, data, {"case ", name, " STATUS"});
          if (arg[27]) begin
            if (!abort_case && (data & STATUS_FIELDS) !== ({4'd0, arg} & STATUS_FIELDS))
              error($sformatf("case %s: STATUS %h, expected %h", name, data,
                              {4'd0, arg} & STATUS_FIELDS));
          end else if (!abort_case && data[4:0] !== arg[4:0]) begin
            error($sformatf("case %s: STATUS[4:0] %b, expected %b (STATUS %h)",
                            name, data[4:0], arg[4:0], data));
          end
        end

        SCR_MESHW: begin
          mesh_w_in = arg[15:0];
        end

        SCR_MESHE: begin
          mesh_e_in = arg[15:0];
        end

        SCR_EXPW: begin
          if (mesh_w_out !== arg[15:0])
            error($sformatf("case %s: mesh_w_out %h, expected %h", name, mesh_w_out, arg[15:0]));
        end

        SCR_EXPE: begin
          if (mesh_e_out !== arg[15:0])
            error($sformatf("case %s: mesh_e_out %h, expected %h", name, mesh_e_out, arg[15:0]));
        end

        // STATUS written with arg, or with FRAME_ERR alone for arg 0
        SCR_CLRERR: begin
          script_write(ADDR_STATUS, (arg != 0) ? {4'd0, arg} : FRAME_ERR,
                       {"case ", name, " CLRERR"});
        end

        // rst_n for arg cycles, whatever the core is doing
        SCR_RESET: begin
          core_reset_assert();
          core_reset_release_after(int'(arg));
          control_shadow = '0;
          wait_core_ready({"case ", name, " RESET"});
        end

        default: begin
          error($sformatf("case %s: unknown script operation %0d at line %0d", name, op, pc - 1));
          abort_case = 1'b1;
        end
      endcase

      if (total_errors() > 200)
        finish_run();
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  function automatic int per_kcycle(int samples, int cycles);
    if (cycles <= 0)
      return 0;
    return int'((longint'(samples) * 1000 + longint'(cycles) / 2) / longint'(cycles));
  endfunction

  // The steady part starts when the first output frame has left and ends when
  // the last input frame starts. Each rate is taken between the first beats
  // of whole frames inside it.
  task automatic stream_figures();
    int window_start;
    int window_end;
    int last_in;
    int first;
    int last;
    int rate_in;
    int rate_out;

    if (u_source.frames_sent < 2 || u_sink.frames_received < 2) begin
      error("workload: too few frames for the stream figures");
      return;
    end
    window_start = u_sink.frame_end[0];
    last_in      = u_source.frames_sent - 1;
    window_end   = u_source.frame_start[last_in];

    first = 0;
    while (first < last_in && u_source.frame_start[first] < window_start)
      first++;
    if (first >= last_in) begin
      $display("NOTE workload: no whole input frame in the steady part, rate taken over all frames");
      first = 0;
    end
    rate_in = per_kcycle(512 * (last_in - first),
                         u_source.frame_start[last_in] - u_source.frame_start[first]);

    first = 1;
    last  = 1;
    for (int i = 1; i < u_sink.frames_received; i++)
      if (u_sink.frame_start[i] <= window_end)
        last = i;
    if (last <= first) begin
      $display("NOTE workload: no whole output frame in the steady part, rate taken over all frames");
      first = 0;
      last  = u_sink.frames_received - 1;
    end
    rate_out = per_kcycle(512 * (last - first),
                          u_sink.frame_start[last] - u_sink.frame_start[first]);

    $display("NOTE workload: steady part from cycle %0d to %0d", window_start, window_end);
    $display("FIGURE in_samples_per_kcycle %0d", rate_in);
    $display("FIGURE out_samples_per_kcycle %0d", rate_out);
  endtask

  // ==========================================================================
  // Case run
  // ==========================================================================
  function automatic int pattern_code(string text, int fallback);
    case (text)
      "continuous": return 0;
      "always":     return 0;
      "random":     return 1;
      "stall":      return 2;
      default:      return fallback;
    endcase
  endfunction

  task automatic configure_streams(string name);
    int valid_pattern;
    int ready_pattern;
    valid_pattern = (name == "stalls") ? 1 : 0;
    ready_pattern = (name == "stalls") ? 2 : 0;
    if (valid_name != "")
      valid_pattern = pattern_code(valid_name, valid_pattern);
    if (ready_name != "")
      ready_pattern = pattern_code(ready_name, ready_pattern);
    u_source.configure(valid_pattern, 32'(seed));
    u_sink.configure(ready_pattern, 32'(seed));
  endtask

  task automatic run_case(string name);
    bit ok;
    $display("NOTE %t case %s", $realtime, name);
    load_case(name, ok);
    if (!ok)
      return;
    configure_streams(name);
    program_case_store(name);

    // The illegal case gives rst_n while a run stops, so every done must
    // belong to a start that was taken.
    done_strict = (name == "illegal");
    run_script(name);
    if (abort_case)
      error($sformatf("case %s did not complete", name));
    $display("NOTE %t case %s: %0d frames sent, %0d frames received",
             $realtime, name, u_source.frames_sent, u_sink.frames_received);

    if (name == "workload" && !abort_case)
      stream_figures();
    if (name == "add16" && !abort_case) begin
      if (case_done_min < 0) begin
        error("add16: no start to done interval");
      end else begin
        $display("FIGURE add16_cycles %0d", case_done_min);
        if (case_done_min > 70)
          error($sformatf("add16: %0d cycles from start to done, limit 70", case_done_min));
      end
    end
  endtask

  // ==========================================================================
  // Directed test: APB registers, store and sequencer
  // ==========================================================================
  localparam int PROGRAM_BASE = 448;

  // start high in cycle t, done high in cycle t + 15 for a HALT at ENTRY
  localparam int HALT_CYCLES  = 15;

  task automatic run_program(int entry, int timeout, output int cycles, output logic [31:0] status);
    bit seen;
    reg_write(ADDR_CONTROL, control_value(entry, 1'b0, 1'b0), "run CONTROL");
    pulse_start();
    done_expected++;
    wait_done(timeout, cycles, seen);
    if (!seen)
      error($sformatf("program at %0d: no done within %0d cycles", entry, timeout));
    reg_read(ADDR_STATUS, status, "run STATUS");
  endtask

  task automatic check_program(string what, int entry, int cycles_expected,
                               logic [31:0] status_expected);
    int          cycles;
    logic [31:0] status;
    store_program(entry);
    run_program(entry, 4000, cycles, status);
    if (cycles_expected >= 0 && cycles != cycles_expected)
      error($sformatf("%s: %0d cycles from start to done, expected %0d", what, cycles, cycles_expected));
    if (status !== status_expected)
      error($sformatf("%s: STATUS %h, expected %h", what, status, status_expected));
  endtask

  task automatic check_response(bit write, logic [12:0] addr, bit slverr_expected,
                                int waits_expected, string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    apb_access(write, addr, 32'hFFFF_FFFF, rdata, slverr, ended);
    if (!ended)
      error($sformatf("%s: access to %h did not end", what, addr));
    else begin
      if (slverr !== slverr_expected)
        error($sformatf("%s: access to %h slverr %b, expected %b", what, addr, slverr, slverr_expected));
      if (!write && slverr_expected && rdata !== '0)
        error($sformatf("%s: read of %h returned %h with slverr", what, addr, rdata));
      if (waits_expected >= 0 && u_apb.last_waits != waits_expected)
        error($sformatf("%s: access to %h took %0d wait cycles, expected %0d",
                        what, addr, u_apb.last_waits, waits_expected));
    end
  endtask

  function automatic logic [63:0] store_pattern(int word, logic [31:0] salt);
    return {mix(32'(word) * 2 + salt), mix(32'(word) * 2 + 1 + salt)};
  endfunction

  // When a case follows in the same run, the store pass writes its image,
  // so that the case finds its program already in place.
  bit seed_valid;
  int seed_last;

  function automatic logic [63:0] store_value(int word);
    if (seed_valid && word <= seed_last)
      return ucode[word][63:0];
    return store_pattern(word, 32'h1000);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    bit          ended;
    logic [12:0] reserved [$];

    $display("NOTE %t apb: registers", $realtime);

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    if (u_apb.last_waits != 0)
      error($sformatf("ID read took %0d wait cycles", u_apb.last_waits));
    reg_expect(ADDR_BRIDGE, 32'd0, "BRIDGE");
    if (u_apb.last_waits != 0)
      error($sformatf("BRIDGE read took %0d wait cycles", u_apb.last_waits));
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after reset");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after reset");
    $display("NOTE apb: a core read takes %0d wait cycles", u_apb.last_waits);

    // address bits 1:0 ignored
    for (int i = 1; i < 4; i++)
      reg_expect(ADDR_ID + 13'(i), ID_VALUE, "ID at byte offset");

    // read-only registers
    apb_access(1'b1, ADDR_ID, 32'h0, data, slverr, ended);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    apb_access(1'b1, ADDR_BRIDGE, 32'hFFFF_FFFF, data, slverr, ended);
    reg_expect(ADDR_BRIDGE, 32'd0, "BRIDGE after write");

    // CONTROL bits
    for (int i = 0; i < 32; i++) begin
      value = 32'd1 << i;
      reg_write(ADDR_CONTROL, value, "CONTROL bit");
      reg_expect(ADDR_CONTROL, value & CONTROL_MASK, $sformatf("CONTROL bit %0d", i));
    end
    reg_write(ADDR_CONTROL + 13'd3, 32'hFFFF_FFFF, "CONTROL ones");
    reg_expect(ADDR_CONTROL, CONTROL_MASK, "CONTROL ones");
    for (int i = 0; i < 4; i++) begin
      value = random_word();
      reg_write(ADDR_CONTROL, value, "CONTROL random");
      reg_expect(ADDR_CONTROL + 13'(i), value & CONTROL_MASK, "CONTROL random");
    end

    // STATUS is read-only apart from FRAME_ERR
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS ones");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after writing ones");

    // reserved addresses
    reg_write(ADDR_CONTROL, 32'h00AB_0002, "CONTROL before reserved");
    for (int i = 0; i < 4; i++)
      store_write(i, store_pattern(i, 32'h77));
    reserved = '{13'h1008, 13'h100C, 13'h100F, 13'h1100, 13'h1234, 13'h1800, 13'h1FF8, 13'h1FFF};
    for (int address = 'h1018; address < 'h1100; address += 4)
      reserved.push_back(13'(address));
    foreach (reserved[i]) begin
      check_response(1'b0, reserved[i], 1'b1, 0, "reserved read");
      check_response(1'b1, reserved[i], 1'b1, 0, "reserved write");
    end
    reg_expect(ADDR_CONTROL, 32'h00AB_0002, "CONTROL after reserved writes");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after reserved writes");
    reg_expect(ADDR_ID, ID_VALUE, "ID after reserved writes");
    for (int i = 0; i < 4; i++)
      store_expect(i, store_pattern(i, 32'h77), "after reserved writes");
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  task automatic test_store();
    logic [63:0] value;
    logic [63:0] stored;
    logic [31:0] low_a;
    logic [31:0] low_b;
    logic [31:0] high;
    int          word;

    $display("NOTE %t apb: store", $realtime);

    // every word, both halves, byte offsets varied
    for (int w = 0; w < STORE_WORDS; w++) begin
      value = store_value(w);
      reg_write(store_low(w) + 13'(w % 4), value[31:0], "store low");
      reg_write(store_high(w) + 13'((w / 4) % 4), value[63:32], "store high");
    end
    for (int w = 0; w < STORE_WORDS; w++) begin
      store_expect(w, store_value(w), "store pass");
      store_shadow[w] = store_value(w);
      store_known[w]  = 1'b1;
    end

    // a held low half is not visible until its high half commits it
    for (int i = 0; i < 6; i++) begin
      word   = (i * 97 + 5) % STORE_WORDS;
      stored = store_value(word);
      low_a  = random_word();
      low_b  = random_word();
      high   = random_word();
      reg_write(store_low(word), low_a, "held low");
      reg_expect(store_low(word), stored[31:0], "held low not visible");
      reg_expect(store_high(word), stored[63:32], "held low, high half");
      store_expect((word + 1) % STORE_WORDS, store_value((word + 1) % STORE_WORDS),
                   "other word while a low half is held");
      if (i % 2 == 1) begin
        reg_write(store_low(word), low_b, "second held low");
        low_a = low_b;
      end
      reg_write(store_high(word), high, "commit high");
      store_expect(word, {high, low_a}, "held low committed");
      store_shadow[word] = {high, low_a};
      store_known[word]  = 1'b1;
    end
  endtask

  task automatic test_sequencer();
    int          base;
    int          n_halt;
    logic [31:0] status;

    $display("NOTE %t apb: sequencer", $realtime);
    done_strict = 1'b1;

    // HALT alone
    base = PROGRAM_BASE;
    program_words = '{i_halt()};
    store_program(base);
    run_program(base, 1000, n_halt, status);
    $display("NOTE sequencer: HALT alone takes %0d cycles from start to done", n_halt);
    if (n_halt != HALT_CYCLES)
      error($sformatf("HALT alone: %0d cycles from start to done, expected %0d", n_halt, HALT_CYCLES));
    if (status !== status_value(base, 0, 0, 0))
      error($sformatf("HALT alone: STATUS %h", status));

    // one instruction per cycle
    program_words = '{i_nop(), i_nop(), i_nop(), i_nop(), i_nop(), i_halt()};
    check_program("five NOPs", base + 1, n_halt + 5, status_value(base + 6, 0, 0, 0));

    program_words = '{i_jump(base + 6), i_nop(), i_nop(), i_halt(), i_halt(), i_halt(), i_halt()};
    check_program("JUMP", base, n_halt + 3, status_value(base + 6, 0, 0, 0));

    program_words = '{i_call(base + 8), i_nop(), i_nop(), i_halt(), i_halt(), i_halt(), i_halt(),
                      i_halt(), i_nop(), i_ret(), i_nop(), i_nop(), i_halt()};
    check_program("CALL and RET", base, n_halt + 7, status_value(base + 3, 0, 0, 0));

    program_words = '{i_loop(1, base + 13), i_loop(1, base + 12), i_loop(1, base + 11),
                      i_loop(3, base + 10), i_nop(), i_nop(), i_nop(), i_nop(), i_nop(),
                      i_nop(), i_nop(), i_nop(), i_nop(), i_nop(), i_halt()};
    check_program("four nested LOOPs", base, n_halt + 28, status_value(base + 14, 0, 0, 0));

    program_words = '{i_branch(OP_BR, COND_ALWAYS, base + 8), i_nop(), i_nop(), i_halt(),
                      i_halt(), i_halt(), i_halt(), i_halt(), i_halt()};
    check_program("BR ALWAYS", base, n_halt + 3, status_value(base + 8, 0, 0, 0));
    program_words[0] = i_branch(OP_BRN, COND_ALWAYS, base + 8);
    check_program("BRN ALWAYS", base, n_halt + 3, status_value(base + 3, 0, 0, 0));
    program_words[0] = i_branch(OP_BR, 4'd7, base + 8);
    check_program("BR on an unused code", base, n_halt + 3, status_value(base + 3, 0, 0, 0));
    program_words[0] = i_branch(OP_BRN, 4'd15, base + 8);
    check_program("BRN on an unused code", base, n_halt + 3, status_value(base + 8, 0, 0, 0));

    program_words = '{i_wait(COND_ALWAYS), i_halt()};
    check_program("WAIT ALWAYS", base, n_halt + 1, status_value(base + 1, 0, 0, 0));

    // Codes 11 to 15 are illegal from release 1.3 on. Each stops as an error
    // stop, one cycle earlier than a HALT in its place.
    for (int code = 11; code < 16; code++) begin
      program_words = '{i_nop(), seq_word(4'(code), 20'(code * 32'h1_1111)), i_halt()};
      check_program($sformatf("operation code %0d", code), base, n_halt,
                    status_value(base + 1, 0, 1, 0) | ILLEGAL);
    end

    program_words = '{seq_word(OP_SETSR, 20'd31), i_ldar(3, 17), i_halt()};
    check_program("SETSR and LDAR", base, n_halt + 2, status_value(base + 2, 0, 0, 0));

    // reads 4 and 6 cycles after a write
    program_words = '{i_ldar(0, 500), i_write(0, WSRC_B), i_nop(), i_nop(), i_nop(),
                      i_read(0), i_nop(), i_read(0), i_halt()};
    check_program("reads beside a write", base, n_halt + 8, status_value(base + 8, 0, 0, 0));
  endtask

  task automatic test_errors();
    int          base;
    int          n_halt;
    int          cycles;
    logic [31:0] status;

    $display("NOTE %t apb: error stops", $realtime);
    base = PROGRAM_BASE + 16;
    program_words = '{i_halt()};
    store_program(base + 40);
    run_program(base + 40, 1000, n_halt, status);
    if (n_halt != HALT_CYCLES)
      error($sformatf("HALT before the error stops: %0d cycles, expected %0d", n_halt, HALT_CYCLES));

    program_words = '{i_ldar(0, 500), i_write(0, WSRC_B), i_nop(), i_nop(), i_nop(),
                      i_nop(), i_read(0), i_halt()};
    check_program("port collision", base, n_halt + 5, status_value(base + 6, 1, 1, 0));
    run_program(base + 40, 1000, cycles, status);
    if (status !== status_value(base + 40, 0, 0, 0))
      error($sformatf("start did not clear the error: STATUS %h", status));

    program_words = '{i_nop(), i_write(0, WSRC_H), i_halt()};
    check_program("H write before an exchange", base, n_halt, status_value(base + 1, 2, 1, 0));

    program_words = '{i_nop(), i_hop(HOP_RELEASE), i_halt()};
    check_program("H release in the released state", base, n_halt + 2, status_value(base + 2, 0, 0, 0));

    program_words = '{i_nop(), i_ret(), i_nop(), i_nop(), i_halt()};
    check_program("RET on an empty stack", base, n_halt, status_value(base + 1, 3, 1, 0));

    program_words = '{};
    for (int i = 0; i < 5; i++) begin
      program_words.push_back(i_call(base + 3 * i + 3));
      program_words.push_back(i_nop());
      program_words.push_back(i_nop());
    end
    program_words.push_back(i_halt());
    check_program("fifth nested CALL", base, n_halt + 11, status_value(base + 12, 3, 1, 0));
    run_program(base + 40, 1000, cycles, status);
    if (status !== status_value(base + 40, 0, 0, 0))
      error($sformatf("start did not clear the stack error: STATUS %h", status));

    program_words = '{i_loop(1, base + 14), i_loop(1, base + 13), i_loop(1, base + 12),
                      i_loop(1, base + 11), i_loop(1, base + 10)};
    for (int i = 0; i < 10; i++)
      program_words.push_back(i_nop());
    program_words.push_back(i_halt());
    check_program("fifth nested LOOP", base, n_halt + 3, status_value(base + 4, 3, 1, 0));
    run_program(base + 40, 1000, cycles, status);
    if (status !== status_value(base + 40, 0, 0, 0))
      error($sformatf("start did not clear the loop error: STATUS %h", status));
  endtask

  // A long program runs while the store is accessed and start is pulsed
  // again. The second start must be ignored, so done comes once and on time.
  task automatic test_busy_store();
    int          base;
    int          n_halt;
    int          n_long;
    int          first_start;
    int          cycles;
    bit          seen;
    int          word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    logic [31:0] status;
    bit          slverr;
    bit          ended;

    $display("NOTE %t apb: store access while running", $realtime);
    base = PROGRAM_BASE + 24;
    program_words = '{i_halt()};
    store_program(base + 6);
    run_program(base + 6, 1000, n_halt, status);

    program_words = '{i_loop(1000, base + 3), i_nop(), i_nop(), i_nop(), i_halt()};
    store_program(base);
    n_long = n_halt + 1 + 3000;

    word   = 300;
    low    = random_word();
    high   = random_word();
    reg_write(store_low(word), low, "low half held before the run");

    reg_write(ADDR_CONTROL, control_value(base, 1'b0, 1'b0), "busy CONTROL");
    pulse_start();
    done_expected++;
    first_start = start_cycle;
    wait_clk(20);

    reg_read(ADDR_STATUS, status, "STATUS while running");
    if (status[4:0] !== 5'b00001)
      error($sformatf("STATUS while running %h", status));
    apb_access(1'b0, store_low(word), '0, data, slverr, ended);
    if (!ended || !slverr)
      error($sformatf("store read while running: ended %b slverr %b", ended, slverr));
    apb_access(1'b1, store_low(word), random_word(), data, slverr, ended);
    if (!ended || !slverr)
      error($sformatf("store low write while running: ended %b slverr %b", ended, slverr));
    apb_access(1'b1, store_high(word), random_word(), data, slverr, ended);
    if (!ended || !slverr)
      error($sformatf("store high write while running: ended %b slverr %b", ended, slverr));
    apb_access(1'b1, store_high(base + 4), 32'h0, data, slverr, ended);
    if (!ended || !slverr)
      error($sformatf("store write to the running program: ended %b slverr %b", ended, slverr));
    reg_write(ADDR_CONTROL, control_value(base, 1'b1, 1'b1), "CONTROL while running");
    reg_expect(ADDR_CONTROL, control_value(base, 1'b1, 1'b1), "CONTROL while running");
    pulse_start();
    start_cycle = first_start;

    wait_done(n_long + 200, cycles, seen);
    if (!seen)
      error("long program: no done");
    else if (cycles != n_long)
      error($sformatf("long program: %0d cycles from start to done, expected %0d", cycles, n_long));
    wait_clk(100);
    reg_read(ADDR_STATUS, status, "STATUS after the long program");
    if (status !== status_value(base + 4, 0, 0, 0))
      error($sformatf("long program: STATUS %h", status));
    store_expect(base + 4, i_halt(), "program word after refused write");
    reg_write(store_high(word), high, "commit after the run");
    store_expect(word, {high, low}, "low half held across the run");
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  // start is pulsed in each cycle around the commit of a store word that
  // moves the HALT one place earlier. An access that wins gives the new
  // program, one that loses gets slverr and leaves the old one.
  task automatic test_start_versus_store();
    int          base;
    int          n_old;
    int          n_new;
    int          cycles;
    int          span;
    bit          seen;
    logic [31:0] status;
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    logic [63:0] value;
    int          first_ok;
    int          late;
    int          refused;

    $display("NOTE %t apb: start against a store write", $realtime);
    base = PROGRAM_BASE + 40;
    program_words = '{i_loop(20, base + 3), i_nop(), i_nop(), i_nop(), i_nop(), i_halt()};
    store_program(base);
    reg_write(ADDR_CONTROL, control_value(base, 1'b0, 1'b0), "sweep CONTROL");
    run_program(base, 2000, n_old, status);
    store_write(base + 4, i_halt());
    run_program(base, 2000, n_new, status);
    if (n_new != n_old - 1)
      error($sformatf("sweep: %0d and %0d cycles for HALT one place apart", n_old, n_new));
    store_write(base + 4, i_nop());

    value = i_halt();
    reg_write(store_low(base + 4), value[31:0], "span low");
    reg_write(store_high(base + 4), value[63:32], "span high");
    span = int'((u_apb.end_time - u_apb.setup_time) / clk_period) + 6;
    if (span > 63)
      span = 63;
    store_write(base + 4, i_nop());

    first_ok = -1;
    late     = 0;
    refused  = 0;
    for (int delay = 0; delay <= span; delay++) begin
      reg_write(store_low(base + 4), value[31:0], "sweep low");
      do
        @(negedge pclk);
      while (clk !== 1'b0);
      #1;
      fork
        apb_access(1'b1, store_high(base + 4), value[63:32], rdata, slverr, ended);
        begin
          repeat (delay)
            @(negedge clk);
          pulse_start();
          done_expected++;
        end
      join
      wait_done(2000, cycles, seen);
      reg_read(ADDR_STATUS, status, "sweep STATUS");
      store_read(base + 4, value);
      if (!ended || !seen) begin
        error($sformatf("sweep delay %0d: access ended %b, done seen %b", delay, ended, seen));
      end else if (!slverr) begin
        if (first_ok < 0)
          first_ok = delay;
        if (status !== status_value(base + 4, 0, 0, 0) || value !== i_halt())
          error($sformatf("sweep delay %0d: write taken but STATUS %h, word %h", delay, status, value));
        if (cycles == n_new + 1) begin
          late++;
          if (delay != first_ok)
            error($sformatf("sweep delay %0d: run started late away from the meeting cycle", delay));
        end else if (cycles != n_new) begin
          error($sformatf("sweep delay %0d: write taken, %0d cycles, expected %0d", delay, cycles, n_new));
        end
      end else begin
        refused++;
        if (first_ok >= 0)
          error($sformatf("sweep delay %0d: slverr after a write was taken at delay %0d", delay, first_ok));
        if (status !== status_value(base + 5, 0, 0, 0) || value !== i_nop())
          error($sformatf("sweep delay %0d: write refused but STATUS %h, word %h", delay, status, value));
        if (cycles != n_old)
          error($sformatf("sweep delay %0d: write refused, %0d cycles, expected %0d", delay, cycles, n_old));
      end
      value = i_halt();
      store_write(base + 4, i_nop());
    end
    if (refused == 0 || first_ok < 0)
      error($sformatf("sweep: %0d refused, first taken at %0d; the meeting cycle was not crossed",
                      refused, first_ok));
    $display("NOTE sweep: %0d delays refused, first taken at delay %0d, %0d late starts",
             refused, first_ok, late);
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  // --------------------------------------------------------------------------
  // CONTROL against start and the edge selects
  // --------------------------------------------------------------------------
  localparam int MEET_LOOP = 495;
  localparam int MEET_OLD  = 500;
  localparam int MEET_NEW  = 501;

  // Start a core write at the same point of the clk and pclk pattern every
  // time, so that its core-side edge keeps one place against the launch.
  task automatic align_cycle_launch(output int launch);
    realtime launch_time;
    align_launch(launch_time);
    launch = cycle;
  endtask

  // start is pulsed in each cycle around a CONTROL write that moves ENTRY.
  // The new ENTRY must be taken from one start cycle on and never before,
  // and that cycle places the core-side write: the write takes effect at
  // the edge that samples that start. It is returned against the launch.
  task automatic control_versus_start(output int write_edge);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          slverr;
    bit          ended;
    bit          seen;
    int          span;
    int          launch;
    int          cycles;
    int          relative;

    $display("NOTE %t apb: start against a CONTROL write", $realtime);
    program_words = '{i_halt(), i_halt()};
    store_program(MEET_OLD);
    reg_write(ADDR_CONTROL, control_value(MEET_OLD, 1'b0, 1'b0), "meet span");
    span = int'((u_apb.end_time - u_apb.setup_time) / clk_period) + 6;
    write_edge = -1;

    for (int delay = 0; delay <= span; delay++) begin
      reg_write(ADDR_CONTROL, control_value(MEET_OLD, 1'b0, 1'b0), "meet old CONTROL");
      align_cycle_launch(launch);
      fork
        apb_access(1'b1, ADDR_CONTROL, control_value(MEET_NEW, 1'b0, 1'b0), rdata, slverr, ended);
        begin
          repeat (delay)
            @(negedge clk);
          pulse_start();
          done_expected++;
        end
      join
      relative = start_cycle - launch;
      wait_done(200, cycles, seen);
      reg_read(ADDR_STATUS, status, "meet STATUS");
      if (!ended || slverr || !seen || cycles != HALT_CYCLES) begin
        error($sformatf("meet delay %0d: ended %b slverr %b done %b, %0d cycles",
                        delay, ended, slverr, seen, cycles));
      end else if (status === status_value(MEET_NEW, 0, 0, 0)) begin
        if (write_edge < 0)
          write_edge = relative;
      end else if (status === status_value(MEET_OLD, 0, 0, 0)) begin
        if (write_edge >= 0)
          error($sformatf("meet delay %0d: old ENTRY after the new one was taken", delay));
      end else begin
        error($sformatf("meet delay %0d: STATUS %h", delay, status));
      end
    end
    if (write_edge <= 0)
      error($sformatf("meet: new ENTRY first taken at start cycle %0d of the launch", write_edge));
    $display("NOTE meet: CONTROL written at the edge ending cycle %0d of the launch", write_edge);
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  // A program loads P from one edge in every cycle while CONTROL switches
  // that edge's select on and off. The edge output must follow in the
  // second cycle after the edge that writes CONTROL.
  task automatic edge_select_timing(int write_edge, bit east);
    logic [31:0] rdata;
    logic [63:0] load_word;
    logic [15:0] edge_out;
    bit          slverr;
    bit          ended;
    bit          seen;
    int          launch;
    int          cycles;
    int          changed;
    string       what;

    what = east ? "east select" : "west select";
    load_word                    = i_nop();
    load_word[P_SEL_HI:P_SEL_LO] = east ? PSEL_EAST : PSEL_WEST;
    program_words = '{i_loop(100, MEET_LOOP + 3), load_word, load_word, load_word, i_halt()};
    store_program(MEET_LOOP);
    mesh_w_in = 16'hFFFF;
    mesh_e_in = 16'hFFFF;
    reg_write(ADDR_CONTROL, control_value(MEET_LOOP, 1'b0, 1'b0), {what, " CONTROL"});
    pulse_start();
    done_expected++;
    wait_clk(30);

    for (int on = 1; on >= 0; on--) begin
      align_cycle_launch(launch);
      changed = -1;
      fork
        apb_access(1'b1, ADDR_CONTROL, control_value(MEET_LOOP, !east && on, east && on),
                   rdata, slverr, ended);
        for (int i = 1; i <= write_edge + 8; i++) begin
          @(negedge clk);
          edge_out = east ? mesh_e_out : mesh_w_out;
          if (changed < 0 && edge_out !== (on ? 16'h0000 : 16'hFFFF))
            changed = cycle - launch;
          if (changed >= 0 && edge_out !== (on ? 16'hFFFF : 16'h0000))
            error($sformatf("%s %0d: edge output %h in cycle %0d of the launch",
                            what, on, edge_out, cycle - launch));
        end
      join
      if (changed != write_edge + 2)
        error($sformatf("%s %0d: edge output changed in cycle %0d of the launch, expected %0d",
                        what, on, changed, write_edge + 2));
    end
    wait_done(800, cycles, seen);
    if (!seen)
      error({what, ": no done"});
    mesh_w_in = '0;
    mesh_e_in = '0;
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  // A high half with no low half held, or with one held for another word,
  // is written alone, and rst_n drops a held low half.
  task automatic high_half_alone();
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [31:0] low;
    logic [31:0] high_a;
    logic [31:0] high_b;

    $display("NOTE %t apb: high halves written alone", $realtime);
    word_a = store_pattern(MEET_NEW + 1, 32'h6000);
    word_b = store_pattern(MEET_NEW + 2, 32'h6000);
    store_write(MEET_NEW + 1, word_a);
    store_write(MEET_NEW + 2, word_b);

    high_a = random_word();
    reg_write(store_high(MEET_NEW + 1), high_a, "high half, nothing held");
    store_expect(MEET_NEW + 1, {high_a, word_a[31:0]}, "high half, nothing held");

    low    = random_word();
    high_a = random_word();
    high_b = random_word();
    reg_write(store_low(MEET_NEW + 2), low, "low half held");
    reg_write(store_high(MEET_NEW + 1), high_a, "high half, other word held");
    store_expect(MEET_NEW + 1, {high_a, word_a[31:0]}, "high half, other word held");
    store_expect(MEET_NEW + 2, word_b, "held word before its high half");
    reg_write(store_high(MEET_NEW + 2), high_b, "high half of the held word");
    store_expect(MEET_NEW + 2, {high_b, low}, "held low half after the other word");

    high_b = random_word();
    reg_write(store_low(MEET_NEW + 2), random_word(), "low half held across rst_n");
    core_reset_assert();
    core_reset_release_after(32);
    wait_core_ready("rst_n with a low half held");
    reg_write(store_high(MEET_NEW + 2), high_b, "high half after rst_n");
    store_expect(MEET_NEW + 2, {high_b, low}, "high half after rst_n");
    store_known[MEET_NEW + 1] = 1'b0;
    store_known[MEET_NEW + 2] = 1'b0;
  endtask

  task automatic test_meetings();
    int write_edge;
    control_versus_start(write_edge);
    if (write_edge > 0) begin
      edge_select_timing(write_edge, 1'b0);
      edge_select_timing(write_edge, 1'b1);
    end
    high_half_alone();
  endtask

  task automatic test_frame_error();
    logic [31:0] status;
    $display("NOTE %t apb: FRAME_ERR", $realtime);
    u_source.configure(0, 32'(seed));
    u_source.push_generated(10, 9);
    wait_streams("short frame");
    wait_clk(20);
    reg_read(ADDR_STATUS, status, "STATUS after a short frame");
    if (status[4] !== 1'b1)
      error($sformatf("early tlast did not set FRAME_ERR: STATUS %h", status));
    reg_write(ADDR_STATUS, ~FRAME_ERR, "STATUS write of zero to FRAME_ERR");
    reg_read(ADDR_STATUS, status, "STATUS after writing 0");
    if (status[4] !== 1'b1)
      error("FRAME_ERR cleared by writing 0");
    reg_write(ADDR_STATUS, FRAME_ERR, "STATUS clear FRAME_ERR");
    reg_read(ADDR_STATUS, status, "STATUS after clear");
    if (status[4] !== 1'b0)
      error("FRAME_ERR not cleared by writing 1");
  endtask

  task automatic test_apb();
    test_registers();
    test_store();
    test_sequencer();
    test_busy_store();
    test_start_versus_store();
    test_meetings();
    test_frame_error();
    test_errors();
    done_strict = 1'b0;
  endtask

  // ==========================================================================
  // Directed test: resets
  // ==========================================================================
  bit          inflight_over;
  bit          inflight_ended;
  bit          inflight_slverr;
  logic [31:0] inflight_rdata;
  realtime     inflight_setup;
  realtime     inflight_end;

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------
  // The bench clocks keep fixed phases, so every edge is known ahead of time
  // and each reset window is judged at exact edges.
  function automatic realtime next_edge(realtime after, real period, real first, int count);
    realtime edge_time;
    edge_time = first + period * $floor((after - first) / period);
    while (edge_time <= after + 0.001)
      edge_time += period;
    return edge_time + period * (count - 1);
  endfunction

  function automatic realtime clk_edge(realtime after, int count);
    return next_edge(after, clk_period, clk_period / 2.0, count);
  endfunction

  function automatic realtime pclk_edge(realtime after, int count);
    return next_edge(after, pclk_period, pclk_phase, count);
  endfunction

  function automatic bit same_time(realtime first, realtime second);
    return (first > second ? first - second : second - first) < 0.01;
  endfunction

  function automatic realtime later(realtime first, realtime second);
    return first > second ? first : second;
  endfunction

  // Start edge and ready edge of a transfer, from the falling edges at which
  // the master drove its setup phase and saw apb_ready
  function automatic realtime start_edge(realtime setup_time);
    return setup_time + pclk_period / 2.0;
  endfunction

  function automatic realtime ready_edge(realtime end_time);
    return end_time - pclk_period / 2.0;
  endfunction

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------
  // The APB side sees the core out of reset from the second pclk edge after
  // the second clk edge with rst_n high.
  function automatic realtime core_view_edge(realtime release_time);
    return pclk_edge(clk_edge(release_time, 2), 2);
  endfunction

  // A STORE write is committed once rst_n falls after the fourth clk edge
  // that follows the end of its first access cycle.
  function automatic bit store_committed(realtime reset_time, realtime setup_time);
    return reset_time > clk_edge(start_edge(setup_time) + pclk_period, 4);
  endfunction

  // rst_n against a core access: an acknowledge sampled in pclk before the
  // assertion is answered at the ready edge the access would have had, and
  // anything else ends with apb_slverr at the third pclk edge after the
  // assertion, or at its start edge if that is later. An unknown undisturbed
  // ready edge is given as 0, for resets placed within two pclk cycles of
  // the start edge, before any acknowledge can rise.
  task automatic check_reset_reply(string what, realtime reset_time, realtime setup_time,
                                   realtime end_time, realtime undisturbed, bit ended, bit slverr);
    bit      expected_slverr;
    realtime expected_edge;

    if (undisturbed == 0 && reset_time > start_edge(setup_time) + 2 * pclk_period)
      error($sformatf("%s: reset placed %0.1f ns after the start edge, with no undisturbed ready edge",
                      what, reset_time - start_edge(setup_time)));
    if (undisturbed != 0 && reset_time > undisturbed - 2 * pclk_period) begin
      expected_slverr = 1'b0;
      expected_edge   = undisturbed;
    end else begin
      expected_slverr = 1'b1;
      expected_edge   = later(start_edge(setup_time), pclk_edge(reset_time, 3));
    end
    if (!ended || slverr !== expected_slverr || !same_time(ready_edge(end_time), expected_edge))
      error($sformatf("%s: ended %b slverr %b at %0.1f ns, expected slverr %b at %0.1f ns (rst_n at %0.1f ns)",
                      what, ended, slverr, ready_edge(end_time), expected_slverr, expected_edge,
                      reset_time));
  endtask

  // A core access set up after rst_n rises ends in its first access cycle
  // with apb_slverr while it starts no later than the APB side's view edge.
  task automatic check_release_reply(string what, realtime release_time, realtime setup_time,
                                     realtime end_time, bit ended, bit slverr, output bit refused);
    refused = start_edge(setup_time) <= core_view_edge(release_time);
    if (!ended || slverr !== refused
        || (refused && !same_time(ready_edge(end_time), start_edge(setup_time))))
      error($sformatf("%s: ended %b slverr %b at %0.1f ns, start edge %0.1f ns, view edge %0.1f ns",
                      what, ended, slverr, ready_edge(end_time), start_edge(setup_time),
                      core_view_edge(release_time)));
  endtask

  // An APB-side access set up after presetn rises starts, and ends, at the
  // later of its setup edge and the third pclk edge with presetn high.
  task automatic check_release_wait(string what, realtime release_time, bit ended, bit slverr,
                                    logic [31:0] data, logic [31:0] expected);
    realtime expected_edge;
    expected_edge = later(start_edge(u_apb.setup_time), pclk_edge(release_time, 3));
    if (!ended || slverr || data !== expected || !same_time(ready_edge(u_apb.end_time), expected_edge))
      error($sformatf("%s: ended %b slverr %b data %h at %0.1f ns, expected %h at %0.1f ns",
                      what, ended, slverr, data, ready_edge(u_apb.end_time), expected,
                      expected_edge));
  endtask

  // --------------------------------------------------------------------------
  // Accesses in flight and traffic
  // --------------------------------------------------------------------------
  task automatic launch_inflight(bit write, logic [12:0] addr, logic [31:0] wdata);
    inflight_over = 1'b0;
    fork
      begin
        apb_access(write, addr, wdata, inflight_rdata, inflight_slverr, inflight_ended);
        inflight_setup = u_apb.setup_time;
        inflight_end   = u_apb.end_time;
        inflight_over  = 1'b1;
      end
    join_none
  endtask

  task automatic wait_inflight(string what);
    int waited;
    waited = 0;
    while (!inflight_over && waited < 1000) begin
      @(negedge pclk);
      waited++;
    end
    if (!inflight_over)
      error($sformatf("%s: access in flight never ended", what));
  endtask

  task automatic wait_mid_traffic(string what);
    int waited;
    waited = 0;
    while (u_source.beats_sent < 3 * 256 + 77 && waited < 40000 && !abort_case) begin
      @(negedge clk);
      waited++;
    end
    if (u_source.beats_sent < 3 * 256 + 77)
      error($sformatf("%s: traffic did not reach the third frame", what));
  endtask

  task automatic wait_access_phase(logic [12:0] addr);
    int waited;
    waited = 0;
    while (!(apb_sel && apb_enable && apb_addr == addr) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // A short frame with an early tlast is offered from the first cycle after
  // the release. It must be taken and dropped, and it sets FRAME_ERR.
  task automatic first_beat_after_reset(string what);
    u_source.flush();
    u_source.push_generated(12, 11);
    @(posedge clk);
    @(posedge clk);
    if (s_axis_tvalid !== 1'b1)
      error($sformatf("%s: first beat not offered", what));
  endtask

  task automatic after_first_beat(string what);
    logic [31:0] status;
    wait_streams({what, " short frame"});
    wait_clk(20);
    reg_read(ADDR_STATUS, status, {what, " STATUS"});
    if (status !== FRAME_ERR)
      error($sformatf("%s: STATUS %h after reset and a short frame, expected %h", what, status, FRAME_ERR));
    reg_write(ADDR_STATUS, FRAME_ERR, {what, " clear FRAME_ERR"});
  endtask

  task automatic rerun_workload(string what);
    $display("NOTE %t %s: workload again", $realtime, what);
    u_source.rewind();
    u_sink.rewind();
    abort_case = 1'b0;
    run_script("workload");
    if (abort_case)
      error($sformatf("%s: workload did not complete after the reset", what));
    abort_case = 1'b0;
  endtask

  task automatic stop_traffic();
    abort_case = 1'b1;
    u_source.flush();
    u_sink.flush();
  endtask

  // The stream program of the workload never halts, and start is ignored
  // while it runs, so a reset stops it before the next pass.
  task automatic halt_core(string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status, what);
    if (status[0] === 1'b1) begin
      core_reset_assert();
      core_reset_release_after(32);
      wait_core_ready(what);
    end
  endtask

  task automatic reset_core_mid_traffic();
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    bit          refused;
    realtime     assert_time;
    realtime     release_time;

    $display("NOTE %t reset: rst_n alone in traffic", $realtime);
    u_source.rewind();
    u_sink.rewind();
    abort_case = 1'b0;
    fork
      run_script("workload");
      begin
        wait_mid_traffic("rst_n in traffic");
        launch_inflight(1'b0, ADDR_STATUS, '0);
        wait_access_phase(ADDR_STATUS);
        core_reset_assert();
        assert_time = $realtime;
        stop_traffic();
        core_reset_release_after(32);
        release_time = $realtime;
        first_beat_after_reset("rst_n in traffic");
      end
    join

    wait_inflight("rst_n in traffic");
    check_reset_reply("STATUS read in flight at rst_n", assert_time, inflight_setup, inflight_end, 0,
                      inflight_ended, inflight_slverr);

    apb_access(1'b1, ADDR_CONTROL, 32'h0123_0003, data, slverr, ended);
    check_release_reply("CONTROL write just after rst_n", release_time, u_apb.setup_time,
                        u_apb.end_time, ended, slverr, refused);
    wait_core_ready("rst_n in traffic");
    reg_expect(ADDR_CONTROL, refused ? 32'd0 : 32'h0123_0003, "CONTROL after the first write");
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
    after_first_beat("rst_n in traffic");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after rst_n");
    if (m_axis_tvalid !== 1'b0)
      error("output beat left over after rst_n");
  endtask

  task automatic reset_apb_mid_traffic();
    logic [31:0] data;
    bit          slverr;
    bit          ended;

    $display("NOTE %t reset: presetn alone in traffic", $realtime);
    u_source.rewind();
    u_sink.rewind();
    abort_case = 1'b0;
    fork
      run_script("workload");
      begin
        wait_mid_traffic("presetn in traffic");
        bus_reserved = 1'b1;
        launch_inflight(1'b1, ADDR_CONTROL, control_shadow ^ MESH_W_SEL);
        wait_access_phase(ADDR_CONTROL);
        apb_reset_assert();
        apb_reset_release_after(8);
        wait_inflight("presetn in traffic");
        if (inflight_ended)
          error("core access in flight at presetn got a response");

        apb_access(1'b1, ADDR_CONTROL, control_shadow ^ MESH_E_SEL, data, slverr, ended);
        if (!ended || slverr)
          error($sformatf("first write after presetn: ended %b slverr %b", ended, slverr));
        reg_expect(ADDR_CONTROL, control_shadow ^ MESH_E_SEL, "CONTROL after presetn");
        wait_pclk(30);
        reg_expect(ADDR_CONTROL, control_shadow ^ MESH_E_SEL, "CONTROL later after presetn");
        reg_write(ADDR_CONTROL, control_shadow, "CONTROL restore");
        reg_expect(ADDR_ID, ID_VALUE, "ID after presetn");
        bus_reserved = 1'b0;
      end
    join
    if (abort_case)
      error("presetn in traffic: workload did not complete");
    abort_case = 1'b0;
  endtask

  task automatic reset_both_mid_traffic();
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    realtime     release_time;

    $display("NOTE %t reset: both resets in traffic", $realtime);
    halt_core("both in traffic");
    u_source.rewind();
    u_sink.rewind();
    abort_case = 1'b0;
    fork
      run_script("workload");
      begin
        wait_mid_traffic("both in traffic");
        launch_inflight(1'b1, ADDR_CONTROL, control_shadow ^ MESH_W_SEL);
        wait_access_phase(ADDR_CONTROL);
        @(negedge clk);
        #(clk_period / 4.0);
        rst_n           = 1'b0;
        presetn         = 1'b0;
        done_expected   = 0;
        stop_traffic();
        fork
          begin
            core_reset_release_after(32);
            first_beat_after_reset("both in traffic");
          end
          begin
            repeat (8)
              @(posedge pclk);
            @(negedge pclk);
            #(pclk_period / 4.0);
            presetn = 1'b1;
            release_time = $realtime;
            apb_access(1'b0, ADDR_ID, '0, data, slverr, ended);
            check_release_wait("ID read just after presetn", release_time, ended, slverr, data, ID_VALUE);
          end
        join
      end
    join
    wait_inflight("both in traffic");
    if (inflight_ended)
      error("core access in flight at both resets got a response");
    wait_core_ready("both in traffic");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after both resets");
    after_first_beat("both in traffic");
    rerun_workload("both in traffic");
  endtask

  // Every transfer of a sweep starts 1 ns after a pclk falling edge inside a
  // low half of clk. At 8 ns the clocks repeat every 40 ns with one such
  // edge, but at 7.4 ns they repeat every 740 ns and the edge meets clk at
  // 18 phases, so the undisturbed ready edge is kept for each phase.
  realtime     reference_offset [longint];

  function automatic longint time_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Periods as the clock generators round their half periods
  function automatic longint clk_ps();
    return 2 * longint'(clk_period * 500.0);
  endfunction

  function automatic longint pclk_ps();
    return 2 * longint'(pclk_period * 500.0);
  endfunction

  function automatic longint common_period_ps();
    longint left;
    longint right;
    longint rest;
    left  = clk_ps();
    right = pclk_ps();
    while (right != 0) begin
      rest  = left % right;
      left  = right;
      right = rest;
    end
    return clk_ps() / left * pclk_ps();
  endfunction

  // A pclk falling edge at the same time as a clk edge is a race in
  // simulation, so it never starts a transfer.
  function automatic bit launch_edge(longint fall_ps);
    return fall_ps % clk_ps() > 0 && fall_ps % clk_ps() < clk_ps() / 2;
  endfunction

  function automatic longint launch_phase(realtime launch_time);
    return time_ps(launch_time) % common_period_ps();
  endfunction

  // Launch edges in one common period. Over 2 us the references would
  // stretch the sweeps past their time budget, so such clocks fail the run.
  function automatic int launch_phases();
    longint first_fall;
    int     count;
    if (common_period_ps() > 2_000_000) begin
      error($sformatf("clk %0.3f ns and pclk %0.3f ns repeat only every %0.1f ns",
                      clk_period, pclk_period, common_period_ps() / 1000.0));
      return 1;
    end
    first_fall = time_ps(pclk_phase) + pclk_ps() / 2;
    count      = 0;
    for (longint fall = first_fall; fall < first_fall + common_period_ps(); fall += pclk_ps())
      count += launch_edge(fall);
    return count;
  endfunction

  function automatic realtime reference_at(realtime launch_time);
    if (!reference_offset.exists(launch_phase(launch_time))) begin
      error($sformatf("no undisturbed transfer at the phase of the launch at %0.1f ns", launch_time));
      return 0;
    end
    return reference_offset[launch_phase(launch_time)];
  endfunction

  task automatic align_launch(output realtime launch_time);
    do
      @(negedge pclk);
    while (clk !== 1'b0 || !launch_edge(time_ps($realtime)));
    #1;
    launch_time = $realtime;
  endtask

  // The word holds its old value and, for a high-half write, the new low
  // half waits in the core.
  task automatic prepare_word(int word, logic [63:0] old_word, logic [63:0] new_word, bit hold_low);
    store_write(word, old_word);
    if (hold_low)
      reg_write(store_low(word), new_word[31:0], "held low half");
  endtask

  task automatic timed_access(input  bit          write,
                              input  logic [12:0] addr,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output bit          slverr,
                              output bit          ended,
                              output realtime     setup_time,
                              output realtime     end_time);
    apb_access(write, addr, wdata, rdata, slverr, ended);
    setup_time = u_apb.setup_time;
    end_time   = u_apb.end_time;
  endtask

  // Ready edge of an undisturbed transfer against its launch, at a phase
  // with no reference yet, and the number of clk cycles that a sweep covers
  // around it
  task automatic undisturbed_transfer(input  string       what,
                                      input  bit          write,
                                      input  logic [12:0] addr,
                                      input  logic [31:0] wdata,
                                      input  logic [31:0] expected,
                                      output realtime     ready_offset,
                                      output int          span);
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    realtime     launch_time;
    do
      align_launch(launch_time);
    while (reference_offset.exists(launch_phase(launch_time)));
    apb_access(write, addr, wdata, rdata, slverr, ended);
    if (!ended || slverr || (!write && rdata !== expected))
      error($sformatf("%s: undisturbed transfer ended %b slverr %b rdata %h", what, ended, slverr, rdata));
    ready_offset = ready_edge(u_apb.end_time) - launch_time;
    span         = int'(ready_offset / clk_period) + 4;
    reference_offset[launch_phase(launch_time)] = ready_offset;
  endtask

  // rst_n falls in each clk cycle of a CONTROL or store write. The reply and
  // the store commit follow the windows, and CONTROL reads 0 after the reset.
  task automatic reset_core_sweep(bit use_store);
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word_value;
    bit          slverr;
    bit          ended;
    bit          committed;
    int          span;
    int          phase_span;
    int          word;
    int          refused_count;
    int          committed_count;
    realtime     launch_time;
    realtime     assert_time;
    realtime     setup_time;
    realtime     end_time;
    realtime     ready_offset;
    string       what;
    string       step;

    what = use_store ? "rst_n across a store write" : "rst_n across a CONTROL write";
    $display("NOTE %t reset: %s", $realtime, what);
    halt_core(what);
    word            = 500;
    refused_count   = 0;
    committed_count = 0;

    old_word = store_pattern(word, 32'h2000);
    new_word = store_pattern(word, 32'h3000);
    reference_offset.delete();
    span = 0;
    do begin
      if (use_store) begin
        prepare_word(word, old_word, new_word, 1'b1);
        undisturbed_transfer(what, 1'b1, store_high(word), new_word[63:32], '0, ready_offset, phase_span);
      end else begin
        undisturbed_transfer(what, 1'b1, ADDR_CONTROL, 32'h0001_0000, '0, ready_offset, phase_span);
        reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
      end
      span = (phase_span > span) ? phase_span : span;
    end while (reference_offset.num() < launch_phases());

    for (int offset = 0; offset <= span; offset++) begin
      step     = $sformatf("%s, offset %0d", what, offset);
      value    = control_value(offset * 37 + 5, offset[0], offset[1]);
      old_word = store_pattern(word + offset, 32'h2000);
      new_word = store_pattern(word + offset, 32'h3000);
      if (use_store)
        prepare_word(word, old_word, new_word, 1'b1);
      align_launch(launch_time);
      fork
        if (use_store)
          timed_access(1'b1, store_high(word), new_word[63:32], rdata, slverr, ended, setup_time, end_time);
        else
          timed_access(1'b1, ADDR_CONTROL, value, rdata, slverr, ended, setup_time, end_time);
        begin
          repeat (offset)
            @(negedge clk);
          #(clk_period / 4.0);
          rst_n       = 1'b0;
          assert_time = $realtime;
          core_reset_release_after(32);
        end
      join
      check_reset_reply(step, assert_time, setup_time, end_time, launch_time + reference_at(launch_time),
                        ended, slverr);
      refused_count += slverr;
      wait_core_ready(what);
      if (use_store) begin
        committed = store_committed(assert_time, setup_time);
        committed_count += committed;
        store_read(word, word_value);
        if (word_value !== (committed ? new_word : old_word))
          error($sformatf("%s: word %h, expected %h (rst_n %0.1f ns after the setup edge)",
                          step, word_value, committed ? new_word : old_word,
                          assert_time - start_edge(setup_time)));
        wait_pclk(8);
        store_expect(word, word_value, {step, ", later"});
      end else begin
        reg_expect(ADDR_CONTROL, 32'd0, {step, ", CONTROL after the reset"});
        wait_pclk(8);
        reg_expect(ADDR_CONTROL, 32'd0, {step, ", CONTROL later"});
      end
    end

    // Both sides of each window must have been met
    $display("NOTE reset: %s: %0d offsets, apb_slverr at %0d, committed at %0d",
             what, span + 1, refused_count, committed_count);
    if (refused_count == 0 || refused_count > span)
      error($sformatf("%s: the sweep did not cross the reply window", what));
    if (use_store && (committed_count == 0 || committed_count > span))
      error($sformatf("%s: the sweep did not cross the commit window", what));
  endtask

  // Both resets fall together in each clk cycle of a store write, whose data
  // go from APB to the core, and of a store read, whose data come back. A
  // transfer not yet set up is started by the master after presetn, while
  // the core is still in reset, so it must end in its first access cycle
  // with apb_slverr. One under way gets no response, unless apb_ready was
  // seen before the assertion, and a write is committed by the rst_n window.
  task automatic reset_both_sweep(bit write);
    logic [31:0] rdata;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word_value;
    logic [63:0] expected;
    bit          slverr;
    bit          ended;
    bit          answered;
    int          span;
    int          phase_span;
    int          word;
    int          late_count;
    int          dropped_count;
    int          committed_count;
    realtime     launch_time;
    realtime     assert_time;
    realtime     release_time;
    realtime     setup_time;
    realtime     end_time;
    realtime     ready_offset;
    string       what;
    string       step;

    what = write ? "both resets across a store write" : "both resets across a store read";
    $display("NOTE %t reset: %s", $realtime, what);
    halt_core(what);
    word            = 502;
    late_count      = 0;
    dropped_count   = 0;
    committed_count = 0;

    old_word = store_pattern(word, 32'h6000);
    new_word = store_pattern(word, 32'h7000);
    reference_offset.delete();
    span = 0;
    do begin
      prepare_word(word, old_word, new_word, write);
      undisturbed_transfer(what, write, store_high(word), new_word[63:32], old_word[63:32],
                           ready_offset, phase_span);
      span = (phase_span > span) ? phase_span : span;
    end while (reference_offset.num() < launch_phases());

    for (int offset = 0; offset <= span; offset++) begin
      step     = $sformatf("%s, offset %0d", what, offset);
      old_word = store_pattern(word + offset, 32'h6000);
      new_word = store_pattern(word + offset, 32'h7000);
      prepare_word(word, old_word, new_word, write);
      align_launch(launch_time);
      fork
        timed_access(write, store_high(word), new_word[63:32], rdata, slverr, ended, setup_time, end_time);
        begin
          repeat (offset)
            @(negedge clk);
          #(clk_period / 4.0);
          rst_n         = 1'b0;
          presetn       = 1'b0;
          done_expected = 0;
          assert_time   = $realtime;
          fork
            core_reset_release_after(32);
            begin
              repeat (8)
                @(posedge pclk);
              @(negedge pclk);
              #(pclk_period / 4.0);
              presetn      = 1'b1;
              release_time = $realtime;
            end
          join
        end
      join

      answered = launch_time + reference_at(launch_time) + pclk_period / 2.0 < assert_time;
      late_count    += setup_time > assert_time;
      dropped_count += setup_time < assert_time && !answered;
      if (setup_time > assert_time) begin
        if (!ended || !slverr || !same_time(ready_edge(end_time),
                                            later(start_edge(setup_time), pclk_edge(release_time, 3))))
          error($sformatf("%s: transfer set up after presetn ended %b slverr %b at %0.1f ns",
                          step, ended, slverr, ready_edge(end_time)));
      end else if (answered) begin
        if (!ended || slverr || (!write && rdata !== old_word[63:32]))
          error($sformatf("%s: answered transfer ended %b slverr %b rdata %h", step, ended, slverr, rdata));
      end else if (ended) begin
        error($sformatf("%s: response at %0.1f ns after both resets at %0.1f ns",
                        step, ready_edge(end_time), assert_time));
      end

      wait_core_ready(what);
      expected = old_word;
      if (write && setup_time < assert_time && store_committed(assert_time, setup_time)) begin
        expected = new_word;
        committed_count++;
      end
      store_read(word, word_value);
      if (word_value !== expected)
        error($sformatf("%s: word %h, expected %h (resets %0.1f ns after the setup edge)",
                        step, word_value, expected, assert_time - start_edge(setup_time)));
      reg_expect(ADDR_CONTROL, 32'd0, {step, ", CONTROL after both resets"});
    end

    $display("NOTE reset: %s: %0d offsets, set up after presetn %0d, no response %0d, committed %0d",
             what, span + 1, late_count, dropped_count, committed_count);
    if (late_count == 0 || dropped_count == 0 || late_count + dropped_count > span)
      error($sformatf("%s: the sweep did not cover the transfer", what));
    if (write && (committed_count == 0 || committed_count >= dropped_count))
      error($sformatf("%s: the sweep did not cross the commit window", what));
  endtask

  // presetn falls in each pclk cycle of a core write, at a varying point of
  // the cycle but always before its rising edge, so that the 8 cycles are
  // whole. The write gets no response, takes effect exactly when a clk edge
  // saw its request before presetn fell, and the first access after the
  // release is an ordinary one.
  task automatic reset_apb_sweep(bit use_store);
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word_value;
    bit          slverr;
    bit          ended;
    bit          effect;
    int          span;
    int          word;
    int          effect_count;
    realtime     assert_time;
    realtime     setup_time;
    realtime     end_time;
    string       what;
    string       step;

    what = use_store ? "presetn across a store write" : "presetn across a CONTROL write";
    $display("NOTE %t reset: %s", $realtime, what);
    halt_core(what);
    word         = 501;
    old_value    = 32'h0002_0001;
    effect_count = 0;
    reg_write(ADDR_CONTROL, old_value, "span CONTROL");
    span = int'((u_apb.end_time - u_apb.setup_time) / pclk_period) + 3;

    for (int offset = 0; offset <= span; offset++) begin
      step     = $sformatf("%s, offset %0d", what, offset);
      value    = control_value(offset * 41 + 9, ~offset[0], offset[1]);
      old_word = store_pattern(word + offset, 32'h4000);
      new_word = store_pattern(word + offset, 32'h5000);
      if (use_store)
        prepare_word(word, old_word, new_word, 1'b1);
      else
        reg_write(ADDR_CONTROL, old_value, "CONTROL before presetn");

      // The previous acknowledge has dropped, so the transfer starts at its
      // setup edge and its request rises one pclk cycle later.
      wait_pclk(4);
      #1;
      fork
        if (use_store)
          timed_access(1'b1, store_high(word), new_word[63:32], rdata, slverr, ended, setup_time, end_time);
        else
          timed_access(1'b1, ADDR_CONTROL, value, rdata, slverr, ended, setup_time, end_time);
        begin
          repeat (offset + 1)
            @(negedge pclk);
          #(pclk_period * (0.05 + 0.1 * (offset % 5)));
          presetn     = 1'b0;
          assert_time = $realtime;
          apb_reset_release_after(8);
        end
      join
      if (ended && u_apb.end_time > assert_time)
        error($sformatf("%s, offset %0d: response after presetn", what, offset));

      // The write takes effect once a clk edge has seen its request before
      // presetn falls.
      effect = setup_time < assert_time
               && clk_edge(start_edge(setup_time) + pclk_period, 1) < assert_time;
      effect_count += effect;

      if (use_store) begin
        store_read(word, word_value);
        if (word_value !== (effect ? new_word : old_word))
          error($sformatf("%s: word %h, expected %h (presetn %0.1f ns after the setup edge)",
                          step, word_value, effect ? new_word : old_word,
                          assert_time - start_edge(setup_time)));
        wait_pclk(8);
        store_expect(word, word_value, $sformatf("%s, offset %0d, later", what, offset));
      end else begin
        reg_read(ADDR_CONTROL, data, what);
        if (data !== (effect ? value : old_value))
          error($sformatf("%s: CONTROL %h, expected %h (presetn %0.1f ns after the setup edge)",
                          step, data, effect ? value : old_value, assert_time - start_edge(setup_time)));
        wait_pclk(8);
        reg_expect(ADDR_CONTROL, data, $sformatf("%s, offset %0d, later", what, offset));
      end
    end
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
    $display("NOTE reset: %s: %0d offsets, write done at %0d", what, span + 1, effect_count);
    if (effect_count == 0 || effect_count > span)
      error($sformatf("%s: the sweep did not cross the write window", what));
  endtask

  // presetn falls just after the request of a CONTROL write rises, before
  // or after the first clk edge that can see it. That edge alone decides
  // whether the write takes effect.
  task automatic reset_apb_request_edge();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    bit          slverr;
    bit          ended;
    bit          effect;
    int          effect_count;
    realtime     request_time;
    realtime     assert_time;
    real         delays [4];
    string       step;

    $display("NOTE %t reset: presetn just after a request rises", $realtime);
    halt_core("presetn after the request");
    delays       = '{0.5, 1.0, 4.5, 5.0};
    old_value    = 32'h0003_0002;
    effect_count = 0;
    for (int pass = 0; pass < 8; pass++) begin
      step  = $sformatf("presetn %0.1f ns after the request, pass %0d", delays[pass % 4], pass);
      value = control_value(pass * 53 + 11, pass[0], !pass[1]);
      reg_write(ADDR_CONTROL, old_value, "CONTROL before presetn");
      wait_pclk(4 + pass / 4);
      fork
        apb_access(1'b1, ADDR_CONTROL, value, rdata, slverr, ended);
        begin
          @(posedge apb_sel);
          request_time = start_edge($realtime) + pclk_period;
          assert_time  = request_time + delays[pass % 4];

          // A clk edge at the very time of the assertion is a race in
          // simulation, so presetn then falls 0.1 ns after that edge.
          if (same_time(clk_edge(assert_time - 0.05, 1), assert_time))
            assert_time += 0.1;
          #(assert_time - $realtime);
          presetn     = 1'b0;
          assert_time = $realtime;
          repeat (8)
            @(posedge pclk);
          @(negedge pclk);
          #(pclk_period / 4.0);
          presetn = 1'b1;
        end
      join
      step   = $sformatf("presetn %0.1f ns after the request, pass %0d", assert_time - request_time, pass);
      effect = clk_edge(request_time, 1) < assert_time;
      effect_count += effect;
      if (ended)
        error($sformatf("%s: response after presetn", step));
      reg_expect(ADDR_CONTROL, effect ? value : old_value, step);
    end
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
    $display("NOTE reset: presetn just after a request: write done in %0d of 8", effect_count);
    if (effect_count == 0 || effect_count == 8)
      error("presetn just after a request: the passes did not cross the write window");
  endtask

  // start while rst_n is low is ignored and leaves nothing behind, and so
  // is start in the first cycle after the release.
  task automatic reset_start();
    logic [31:0] status;
    logic [31:0] bridge;
    logic [63:0] saved [0:2];
    bit          seen;
    int          cycles;
    int          count;
    int          polls;

    $display("NOTE %t reset: start and accesses in rst_n", $realtime);
    halt_core("start in rst_n");
    for (int i = 0; i < 3; i++)
      saved[i] = ucode[i][63:0];
    program_words = '{i_nop(), i_nop(), i_halt()};
    store_program(0);
    store_write(5, 64'h0123_4567_89AB_CDEF);

    core_reset_assert();
    wait_clk(8);
    pulse_start();
    wait_clk(8);
    polls = 0;
    do begin
      reg_read(ADDR_BRIDGE, bridge, "BRIDGE in rst_n");
      polls++;
    end while (bridge[0] !== 1'b1 && polls < 8);
    if (bridge !== 32'd1)
      error($sformatf("BRIDGE %h while rst_n is low", bridge));
    check_response(1'b0, ADDR_CONTROL, 1'b1, 0, "CONTROL read in rst_n");
    check_response(1'b1, ADDR_CONTROL, 1'b1, 0, "CONTROL write in rst_n");
    check_response(1'b0, ADDR_STATUS, 1'b1, 0, "STATUS read in rst_n");
    check_response(1'b0, store_low(5), 1'b1, 0, "store read in rst_n");
    check_response(1'b1, store_low(5), 1'b1, 0, "store low write in rst_n");
    check_response(1'b1, store_high(5), 1'b1, 0, "store high write in rst_n");
    reg_expect(ADDR_ID, ID_VALUE, "ID in rst_n");
    count = done_count;
    core_reset_release_after(8);
    wait_core_ready("start in rst_n");
    wait_clk(100);
    if (done_count != count)
      error("start in rst_n was not ignored");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after start in rst_n");
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL after writes in rst_n");
    store_expect(5, 64'h0123_4567_89AB_CDEF, "store after writes in rst_n");

    // start in the first to third cycle after the release: the first two
    // clk edges with rst_n high ignore it, so only the first cycle's is lost.
    for (int delay = 0; delay < 3; delay++) begin
      core_reset_assert();
      core_reset_release_after(32);
      count = done_count;
      repeat (delay)
        @(negedge clk);
      pulse_start();
      wait_done(200, cycles, seen);
      wait_core_ready("start after rst_n");
      reg_read(ADDR_STATUS, status, "STATUS after start just after rst_n");
      if (seen !== (delay > 0) || status !== (delay > 0 ? status_value(2, 0, 0, 0) : 32'd0))
        error($sformatf("start in cycle %0d after rst_n: done %b STATUS %h", delay + 1, seen, status));
      if (seen && cycles != HALT_CYCLES + 2)
        error($sformatf("start in cycle %0d after rst_n: done after %0d cycles, expected %0d",
                        delay + 1, cycles, HALT_CYCLES + 2));
    end

    done_strict = 1'b1;
    pulse_start();
    done_expected++;
    wait_done(200, cycles, seen);
    if (!seen)
      error("start after rst_n: no done");
    reg_expect(ADDR_STATUS, status_value(2, 0, 0, 0), "STATUS after start");
    done_strict = 1'b0;
    for (int i = 0; i < 3; i++)
      store_write(i, saved[i]);
  endtask

  // Accesses set up 0 to 5 pclk cycles after each reset rises, on both sides
  // of the edges at which each window closes
  task automatic reset_release_windows();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    bit          ended;
    bit          refused;
    int          refused_count;
    realtime     release_time;
    string       step;

    $display("NOTE %t reset: accesses just after each release", $realtime);
    halt_core("release windows");
    refused_count = 0;
    for (int delay = 0; delay < 6; delay++) begin
      step = $sformatf("ID read %0d pclk cycles after presetn", delay);
      apb_reset_assert();
      apb_reset_release_after(8);
      release_time = $realtime;
      wait_pclk(delay);
      apb_access(1'b0, ADDR_ID, '0, data, slverr, ended);
      check_release_wait(step, release_time, ended, slverr, data, ID_VALUE);
    end

    for (int delay = 0; delay < 6; delay++) begin
      step  = $sformatf("CONTROL write %0d pclk cycles after rst_n", delay);
      value = control_value(delay * 29 + 3, delay[0], !delay[0]);
      core_reset_assert();
      core_reset_release_after(32);
      release_time = $realtime;
      wait_pclk(delay);
      apb_access(1'b1, ADDR_CONTROL, value, data, slverr, ended);
      check_release_reply(step, release_time, u_apb.setup_time, u_apb.end_time, ended, slverr, refused);
      refused_count += refused;
      wait_core_ready(step);
      reg_expect(ADDR_CONTROL, refused ? 32'd0 : value, step);
      reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
    end
    if (refused_count == 0 || refused_count == 6)
      error($sformatf("CONTROL writes after rst_n: %0d of 6 refused, the delays miss the window",
                      refused_count));
  endtask

  // With test_mode at 1 the reset synchronizers are bypassed, so each reset
  // must act on its own domain from the pin. A read driven while presetn is
  // low must not end, and the stream outputs must drop as rst_n falls in
  // traffic.
  task automatic reset_test_mode();
    logic [31:0] status;
    bit          ready_seen;
    int          waited;

    $display("NOTE %t reset: both resets with test_mode", $realtime);
    @(negedge clk);
    test_mode = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID with test_mode");

    // presetn
    fork
      begin
        apb_reset_assert();
        apb_reset_release_after(8);
      end
      begin
        @(negedge presetn);
        u_apb.read_in_reset(ADDR_ID, 5, ready_seen);
      end
    join
    if (ready_seen)
      error("test_mode: a read ended while presetn was low");
    reg_expect(ADDR_ID, ID_VALUE, "ID after presetn with test_mode");
    reg_write(ADDR_CONTROL, 32'h0005_0002, "CONTROL after presetn with test_mode");
    reg_expect(ADDR_CONTROL, 32'h0005_0002, "CONTROL after presetn with test_mode");
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");

    // rst_n while a beat waits at each stream
    u_source.rewind();
    u_sink.rewind();
    abort_case = 1'b0;
    fork
      run_script("workload");
      begin
        waited = 0;
        while (!(s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1) && waited < 20000) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 20000)
          error("test_mode: no cycle with both streams busy");
        core_reset_assert();
        stop_traffic();
        @(negedge clk);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          error($sformatf("test_mode: s_axis_tready %b m_axis_tvalid %b in the first cycle of rst_n",
                          s_axis_tready, m_axis_tvalid));
        core_reset_release_after(31);
      end
    join
    wait_core_ready("rst_n with test_mode");
    reg_read(ADDR_STATUS, status, "STATUS after rst_n with test_mode");
    if (status !== 32'd0)
      error($sformatf("test_mode: STATUS %h after rst_n", status));
    reg_write(ADDR_CONTROL, 32'h0007_0001, "CONTROL after rst_n with test_mode");
    reg_expect(ADDR_CONTROL, 32'h0007_0001, "CONTROL after rst_n with test_mode");
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
    if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b1)
      error($sformatf("test_mode: s_axis_tready %b m_axis_tvalid %b after rst_n",
                      s_axis_tready, m_axis_tvalid));

    @(negedge clk);
    test_mode  = 1'b0;
    abort_case = 1'b0;
  endtask

  task automatic test_reset();
    bit ok;
    load_case("workload", ok);
    if (!ok)
      return;
    configure_streams("workload");
    program_case_store("workload");
    reset_test_mode();

    // The presetn pass is also the first full workload after rst_n.
    reset_core_mid_traffic();
    reset_apb_mid_traffic();
    reset_both_mid_traffic();
    reset_core_sweep(1'b0);
    reset_core_sweep(1'b1);
    reset_apb_sweep(1'b0);
    reset_apb_sweep(1'b1);
    reset_apb_request_edge();
    reset_both_sweep(1'b1);
    reset_both_sweep(1'b0);
    reset_release_windows();
    reset_start();

    // rst_n with writes and element control in flight in the tiles
    reset_both();
    clear_bench_state();
    run_case("inflight");
  endtask

  // ==========================================================================
  // Gaps and late service
  // ==========================================================================
  task automatic test_gaps();
    run_case("gaps");
    reset_both();
    clear_bench_state();
    run_case("service");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // Simulated time allowed for each item of a run, in microseconds. A hang
  // then fails within about twice the time of a good run.
  function automatic int budget_us(string name);
    case (name)
      "apb":   return 1000;
      "reset": return 600;
      "float": return 700;
      "idle":  return 1000;
      "gaps":  return 500;
      default: return 300;
    endcase
  endfunction

  initial begin
    string tests [$];
    string item;
    string name;

    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // A patched copy of the cases is read from its own folder
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("valid=%s", valid_name))
      valid_name = "";
    if (!$value$plusargs("ready=%s", ready_name))
      ready_name = "";
    random_state = mix(32'(seed));

    item = "";
    for (int i = 0; i < test_list.len(); i++) begin
      if (test_list[i] == "+" || test_list[i] == ",") begin
        if (item != "")
          tests.push_back(item);
        item = "";
      end else begin
        item = {item, test_list.substr(i, i)};
      end
    end
    if (item != "")
      tests.push_back(item);

    if (!$value$plusargs("watchdog_us=%d", watchdog_ns)) begin
      watchdog_ns = 20;
      foreach (tests[i])
        watchdog_ns += longint'(budget_us(tests[i]));
    end
    watchdog_ns = watchdog_ns * 1000;
    fork
      begin
        #(watchdog_ns * 1.0);
        error($sformatf("watchdog expired after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    power_on_reset();

    seed_valid = 1'b0;
    seed_last  = -1;
    foreach (tests[i]) begin
      name = tests[i];
      if (i > 0) begin
        reset_both();
        clear_bench_state();
      end
      if (name == "apb" && i + 1 < tests.size() && tests[i + 1] != "apb" && tests[i + 1] != "reset") begin
        load_case(tests[i + 1], seed_valid);
        if (seed_valid)
          seed_last = image_end();
      end
      case (name)
        "apb":   test_apb();
        "reset": test_reset();
        "gaps":  test_gaps();
        default: run_case(name);
      endcase
    end

    wait_clk(10);
    finish_run();
  end

endmodule
