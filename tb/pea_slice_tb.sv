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
  // Cycle helpers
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
  // APB helpers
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
  // Reset helpers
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

  task automatic power_on_reset();
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (64)
          @(negedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (10)
          @(negedge pclk);
        #(pclk_period / 4.0);
        presetn       = 1'b1;
        u_apb.checks_on = 1'b1;
      end
    join
    wait_core_ready("power-on reset");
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
    folder = {"tests/cases/", name, "/"};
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
        end

        SCR_DONE: begin
          wait_done(int'(arg), cycles, seen);
          if (abort_case)
            break;
          if (!seen) begin
            error($sformatf("case %s: no done within %0d cycles of start", name, arg));
            abort_case = 1'b1;
          end else begin
            $display("NOTE %t case %s: start to done %0d cycles", $realtime, name, cycles);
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

        SCR_STATUS: begin
          script_read(ADDR_STATUS, data, {"case ", name, " STATUS"});
          if (!abort_case && data[4:0] !== arg[4:0])
            error($sformatf("case %s: STATUS[4:0] %b, expected %b (STATUS %h)",
                            name, data[4:0], arg[4:0], data));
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

        SCR_CLRERR: begin
          script_write(ADDR_STATUS, FRAME_ERR, {"case ", name, " CLRERR"});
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

    program_words = '{seq_word(4'd11, 20'hFFFFF), seq_word(4'd12, 20'h12345),
                      seq_word(4'd13, 20'h00001), seq_word(4'd14, 20'h80000),
                      seq_word(4'd15, 20'h0ABCD), i_halt()};
    check_program("operation codes 11 to 15", base, n_halt + 5, status_value(base + 5, 0, 0, 0));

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

  task automatic launch_inflight(bit write, logic [12:0] addr, logic [31:0] wdata);
    inflight_over = 1'b0;
    fork
      begin
        apb_access(write, addr, wdata, inflight_rdata, inflight_slverr, inflight_ended);
        inflight_over = 1'b1;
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
    realtime     assert_time;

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
        wait_clk(1);
        core_reset_assert();
        assert_time = $realtime;
        stop_traffic();
        core_reset_release_after(32);
        first_beat_after_reset("rst_n in traffic");
      end
    join

    wait_inflight("rst_n in traffic");
    if (inflight_ended && !inflight_slverr && u_apb.end_time > assert_time + 3 * pclk_period)
      error($sformatf("core access in flight at rst_n ended %0.1f ns after it without slverr",
                      u_apb.end_time - assert_time));

    apb_access(1'b1, ADDR_CONTROL, 32'h0123_0003, data, slverr, ended);
    if (!ended)
      error("CONTROL write just after rst_n did not end");
    wait_core_ready("rst_n in traffic");
    reg_expect(ADDR_CONTROL, slverr ? 32'd0 : 32'h0123_0003, "CONTROL after the first write");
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
            apb_access(1'b0, ADDR_ID, '0, data, slverr, ended);
            if (!ended || slverr || data !== ID_VALUE || u_apb.last_waits > 2)
              error($sformatf("ID read just after presetn: ended %b slverr %b data %h waits %0d",
                              ended, slverr, data, u_apb.last_waits));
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

  // rst_n falls in each clk cycle of a CONTROL or store write. The write
  // ends, with slverr unless its response was already crossing, and takes
  // effect at most once.
  task automatic reset_core_sweep(bit use_store);
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word_value;
    bit          slverr;
    bit          ended;
    int          span;
    int          word;
    realtime     assert_time;
    string       what;

    what = use_store ? "rst_n across a store write" : "rst_n across a CONTROL write";
    $display("NOTE %t reset: %s", $realtime, what);
    halt_core(what);
    word = 500;
    reg_write(ADDR_CONTROL, 32'h0001_0000, "span CONTROL");
    span = int'((u_apb.end_time - u_apb.setup_time) / clk_period) + 4;

    for (int offset = 0; offset <= span; offset++) begin
      value    = control_value(offset * 37 + 5, offset[0], offset[1]);
      old_word = store_pattern(word + offset, 32'h2000);
      new_word = store_pattern(word + offset, 32'h3000);
      if (use_store) begin
        store_write(word, old_word);
        reg_write(store_low(word), new_word[31:0], "held low before rst_n");
      end
      do
        @(negedge pclk);
      while (clk !== 1'b0);
      #1;
      fork
        begin
          if (use_store)
            apb_access(1'b1, store_high(word), new_word[63:32], rdata, slverr, ended);
          else
            apb_access(1'b1, ADDR_CONTROL, value, rdata, slverr, ended);
        end
        begin
          repeat (offset)
            @(negedge clk);
          #(clk_period / 4.0);
          rst_n       = 1'b0;
          assert_time = $realtime;
          core_reset_release_after(32);
        end
      join
      if (!ended)
        error($sformatf("%s, offset %0d: access did not end", what, offset));
      else if (!slverr && u_apb.end_time > assert_time + 3 * pclk_period)
        error($sformatf("%s, offset %0d: access ended %0.1f ns after rst_n without slverr",
                        what, offset, u_apb.end_time - assert_time));
      wait_core_ready(what);
      if (use_store) begin
        store_read(word, word_value);
        if (word_value !== old_word && word_value !== new_word)
          error($sformatf("%s, offset %0d: word %h, expected %h or %h",
                          what, offset, word_value, old_word, new_word));
        if (ended && !slverr && word_value !== new_word)
          error($sformatf("%s, offset %0d: write answered without slverr but not done", what, offset));
        wait_pclk(8);
        store_expect(word, word_value, $sformatf("%s, offset %0d, later", what, offset));
      end else begin
        reg_read(ADDR_CONTROL, data, what);
        if (data !== 32'd0 && !(slverr && data === value))
          error($sformatf("%s, offset %0d: CONTROL %h after the reset", what, offset, data));
        wait_pclk(8);
        reg_expect(ADDR_CONTROL, data, $sformatf("%s, offset %0d, later", what, offset));
        reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
      end
    end
  endtask

  // presetn falls in each pclk cycle of a core write, at a varying point of
  // the cycle but always before its rising edge, so that the 8 cycles are
  // whole. The write gets no response and takes effect at most once, and the
  // first access after the release is an ordinary one.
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
    int          span;
    int          word;
    realtime     assert_time;
    string       what;

    what = use_store ? "presetn across a store write" : "presetn across a CONTROL write";
    $display("NOTE %t reset: %s", $realtime, what);
    halt_core(what);
    word      = 501;
    old_value = 32'h0002_0001;
    reg_write(ADDR_CONTROL, old_value, "span CONTROL");
    span = int'((u_apb.end_time - u_apb.setup_time) / pclk_period) + 3;

    for (int offset = 0; offset <= span; offset++) begin
      value    = control_value(offset * 41 + 9, ~offset[0], offset[1]);
      old_word = store_pattern(word + offset, 32'h4000);
      new_word = store_pattern(word + offset, 32'h5000);
      if (use_store) begin
        store_write(word, old_word);
        reg_write(store_low(word), new_word[31:0], "held low before presetn");
      end else begin
        reg_write(ADDR_CONTROL, old_value, "CONTROL before presetn");
      end
      @(negedge pclk);
      #1;
      fork
        begin
          if (use_store)
            apb_access(1'b1, store_high(word), new_word[63:32], rdata, slverr, ended);
          else
            apb_access(1'b1, ADDR_CONTROL, value, rdata, slverr, ended);
        end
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

      if (use_store) begin
        store_read(word, word_value);
        if (word_value !== old_word && word_value !== new_word)
          error($sformatf("%s, offset %0d: word %h, expected %h or %h",
                          what, offset, word_value, old_word, new_word));
        if (ended && !slverr && word_value !== new_word)
          error($sformatf("%s, offset %0d: write answered but not done", what, offset));
        wait_pclk(8);
        store_expect(word, word_value, $sformatf("%s, offset %0d, later", what, offset));
      end else begin
        reg_read(ADDR_CONTROL, data, what);
        if (data !== old_value && data !== value)
          error($sformatf("%s, offset %0d: CONTROL %h, expected %h or %h",
                          what, offset, data, old_value, value));
        if (ended && !slverr && data !== value)
          error($sformatf("%s, offset %0d: write answered but not done", what, offset));
        wait_pclk(8);
        reg_expect(ADDR_CONTROL, data, $sformatf("%s, offset %0d, later", what, offset));
      end
    end
    reg_write(ADDR_CONTROL, 32'd0, "CONTROL clear");
  endtask

  // start while rst_n is low is ignored and leaves nothing behind. start in
  // the first cycle after the release may find the core still in reset, and
  // if it is taken, the program must run normally.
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

    core_reset_assert();
    core_reset_release_after(32);
    pulse_start();
    wait_done(200, cycles, seen);
    wait_core_ready("start after rst_n");
    reg_read(ADDR_STATUS, status, "STATUS after start in the first cycle");
    if (seen) begin
      if (status !== status_value(2, 0, 0, 0))
        error($sformatf("start in the first cycle: STATUS %h", status));
    end else if (status !== 32'd0) begin
      error($sformatf("start in the first cycle ignored, but STATUS %h", status));
    end
    $display("NOTE reset: start in the first cycle after rst_n %s", seen ? "ran" : "was ignored");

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
