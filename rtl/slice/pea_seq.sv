// ============================================================================
// pea_seq.sv
// Broadcast sequencer and core registers
// ============================================================================

module pea_seq
  import pea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control
  input  logic        start,
  output logic        done,

  // Core access port
  input  logic        core_req,
  input  logic        core_write,
  input  logic [12:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_err,

  // Microcode store
  output logic        fetch_en,
  output logic [8:0]  fetch_addr,
  output logic        ir_load,
  input  logic [63:0] ir,
  output logic        store_req,
  output logic        store_write,
  output logic [9:0]  store_addr,
  output logic [31:0] store_wdata,
  input  logic        store_busy,
  input  logic        store_ack,
  input  logic [31:0] store_rdata,

  // Shift-plane control
  output logic        h_write_issue,
  output logic        h_reload_issue,
  output logic        h_release_issue,
  input  logic [1:0]  svc_state,
  input  logic        cond_ex,
  input  logic        cond_in_valid,
  input  logic        cond_in_first,
  input  logic        frame_err,

  // Broadcast
  output port_t       port_cmd,
  output ctl_t        ctl,
  output logic        ctl_valid,
  output logic        mesh_w_sel,
  output logic        mesh_e_sel,
  input  logic [3:0]  tile_gor
);

  localparam logic [1:0]  SVC_RELEASED  = 2'd0;
  localparam logic [1:0]  SVC_EXCHANGED = 2'd1;
  localparam logic [1:0]  SVC_WRITTEN   = 2'd2;

  localparam logic [1:0]  CAUSE_ILLEGAL = 2'd0;
  localparam logic [1:0]  CAUSE_PORT    = 2'd1;
  localparam logic [1:0]  CAUSE_H_ORDER = 2'd2;
  localparam logic [1:0]  CAUSE_STACK   = 2'd3;

  localparam logic [10:0] WORD_STATUS   = 11'h404;
  localparam logic [10:0] WORD_CONTROL  = 11'h405;

  localparam int          WRITE_DELAY   = 5;
  localparam int          CTL_DELAY     = 3;
  localparam int          DRAIN_CYCLES  = 9;

  // Run state
  logic        run;
  logic        drain;
  logic        halted;
  logic        start_sample;
  logic        start_wait;
  logic        start_seen;
  logic        leave_halt;
  logic        finish;
  logic [DRAIN_CYCLES-1:0] issued;
  logic        state_enable;
  logic        state_clk;

  // Fetch
  logic [8:0]  pc;
  logic        fetched;
  logic [8:0]  fetched_pc;
  logic        ir_valid;
  logic [8:0]  ir_pc;
  logic        fetch_step;
  logic [8:0]  next_pc;
  logic        fetch_enable;
  logic        fetch_clk;

  // Decode
  logic [3:0]  op;
  logic [19:0] imm;
  logic        condition;
  logic        stall;
  logic        attempt;
  logic        illegal;
  logic        rule_broken;
  logic        issue;
  logic        fault;
  logic [1:0]  fault_cause;
  logic        stop;
  logic        halt_issue;
  logic        taken;
  logic [8:0]  target;
  logic        read_en;
  logic        write_en;
  logic [2:0]  read_ar;
  logic [2:0]  write_ar;
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic        collision;
  logic        h_write;
  logic        h_reload;
  logic        h_release;
  logic        h_order_bad;
  logic        stack_bad;
  ctl_t        decoded;

  // Global-OR
  logic        gor;

  // Loop stack
  logic [8:0]  loop_end   [4];
  logic [8:0]  loop_start [4];
  logic [9:0]  loop_count [4];
  logic [2:0]  loop_depth;
  logic [1:0]  loop_top;
  logic [1:0]  loop_slot;
  logic        loop_at_end;
  logic        loop_again;
  logic        loop_back;
  logic        loop_pop;
  logic        loop_push;
  logic [3:0]  loop_enable;
  logic [3:0]  loop_clk;
  logic [3:0]  count_enable;
  logic [3:0]  count_clk;

  // Call stack
  logic [8:0]  call_return [4];
  logic [2:0]  call_depth;
  logic [1:0]  call_top;
  logic        call_push;
  logic        call_pop;
  logic [3:0]  call_enable;
  logic [3:0]  call_clk;

  // Address and SR length registers
  logic [8:0]  ar [8];
  logic [7:0]  ar_enable;
  logic [7:0]  ar_clk;
  logic [4:0]  sr_len;
  logic        sr_enable;
  logic        sr_clk;

  // Port and element pipelines
  logic [WRITE_DELAY-1:0] write_valid;
  logic [8:0]  write_pipe [WRITE_DELAY];
  ctl_t        bubble;
  ctl_t        ctl_stage  [CTL_DELAY];
  logic        port_enable;
  logic        port_clk;
  logic        ctl_enable;
  logic        ctl_clk;

  // Core registers
  logic [10:0] core_word;
  logic        sel_store;
  logic        sel_status;
  logic        sel_control;
  logic        status_write;
  logic        control_write;
  logic        status_enable;
  logic        status_clk;
  logic        control_enable;
  logic        control_clk;
  logic        reply_enable;
  logic        reply_clk;
  logic        reply_ack;
  logic        reply_err;
  logic [31:0] reply_rdata;
  logic        error;
  logic        illegal_flag;
  logic [1:0]  cause;
  logic        frame_flag;
  logic [8:0]  stop_pc;
  logic [8:0]  entry;
  logic [31:0] status_word;
  logic [31:0] control_word;

  // Unit gate
  logic        unit_enable;
  logic        unit_clk;

  // --------------------------------------------------------------------------
  // Unit gate
  // --------------------------------------------------------------------------

  // The leaf gates of the state, fetch, address, SR length, pipeline and
  // core registers hang below this gate, whose enable is the OR of theirs,
  // so each of them sees every edge that it lets through, and the branch of
  // the tree to them stops while the sequencer is halted. The loop and call
  // stack gates, whose enables decode the instruction register late in the
  // cycle, and the start, done and global-OR registers stay on the free
  // clock.
  assign unit_enable = state_enable || fetch_enable || (ar_enable != '0) || sr_enable || port_enable
                    || ctl_enable || status_enable || control_enable || reply_enable;

  pea_clkgate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Start and stop
  // --------------------------------------------------------------------------
  assign halted     = !run && !drain;
  assign start_seen = (start_sample || start_wait) && halted;
  assign leave_halt = start_seen && !store_busy;
  assign finish     = drain && (issued == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sample <= 1'b0;
      start_wait   <= 1'b0;
      gor          <= 1'b0;
    end else begin
      start_sample <= start;
      start_wait   <= start_seen && store_busy;
      gor          <= |tile_gor;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  assign state_enable = run || drain || (issued != '0) || !rst_n;

  pea_clkgate u_gate_state (
    .clk         (unit_clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // The drain ends when the last issued instruction has passed its E+2 edge.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      drain  <= 1'b0;
      issued <= '0;
    end else begin
      issued <= {issued[DRAIN_CYCLES-2:0], issue};
      if (stop) begin
        drain <= 1'b1;
      end else if (finish) begin
        drain <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign op         = ir[OP_HI:OP_LO];
  assign imm        = ir[IMM_HI:IMM_LO];
  assign read_en    = ir[RD_EN];
  assign write_en   = ir[WR_EN];
  assign read_ar    = ir[RD_AR_HI:RD_AR_LO];
  assign write_ar   = ir[WR_AR_HI:WR_AR_LO];
  assign read_addr  = ar[read_ar];
  assign write_addr = ar[write_ar];

  always_comb begin
    case (imm[12:9])
      COND_GOR:      condition = gor;
      COND_EX:       condition = cond_ex;
      COND_IN_VALID: condition = cond_in_valid;
      COND_IN_FIRST: condition = cond_in_first;
      COND_ALWAYS:   condition = 1'b1;
      default:       condition = 1'b0;
    endcase
  end

  // Stall
  assign stall   = ir_valid && (op == OP_WAIT) && !condition;
  assign attempt = ir_valid && !stall;

  // Error checks
  assign illegal     = op >= 4'd11;
  assign collision   = read_en && write_valid[WRITE_DELAY-1];
  assign h_write     = write_en && (ir[WR_SRC_HI:WR_SRC_LO] == WSRC_H);
  assign h_reload    = ir[H_OP_HI:H_OP_LO] == HOP_RELOAD;
  assign h_release   = ir[H_OP_HI:H_OP_LO] == HOP_RELEASE;
  assign h_order_bad = (h_write && (svc_state != SVC_EXCHANGED))
                    || ((h_reload || h_release) && !h_write
                        && (svc_state != SVC_WRITTEN) && (svc_state != SVC_RELEASED));
  assign stack_bad   = ((op == OP_CALL) && (call_depth == 3'd4))
                    || ((op == OP_RET)  && (call_depth == 3'd0))
                    || ((op == OP_LOOP) && (loop_depth == 3'd4));

  // An illegal word is never issued, and its other checks are not reported,
  // since the rest of the word has no defined meaning.
  assign rule_broken = illegal || collision || h_order_bad || stack_bad;
  assign fault       = attempt && rule_broken;
  assign issue       = attempt && !rule_broken;

  always_comb begin
    if (illegal) begin
      fault_cause = CAUSE_ILLEGAL;
    end else if (collision) begin
      fault_cause = CAUSE_PORT;
    end else if (h_order_bad) begin
      fault_cause = CAUSE_H_ORDER;
    end else begin
      fault_cause = CAUSE_STACK;
    end
  end

  assign halt_issue = issue && (op == OP_HALT);
  assign stop       = halt_issue || fault;

  // H service pulses
  assign h_write_issue   = issue && h_write;
  assign h_reload_issue  = issue && h_reload;
  assign h_release_issue = issue && h_release;

  // Element control
  always_comb begin
    decoded.sr_len_m1 = (op == OP_SETSR) ? imm[4:0] : sr_len;
    decoded.wr_mask   = ir[WR_MASK];
    decoded.wr_src    = ir[WR_SRC_HI:WR_SRC_LO];
    decoded.h_load    = h_reload;
    decoded.sr_op     = ir[SR_OP_HI:SR_OP_LO];
    decoded.lut       = ir[LUT_HI:LUT_LO];
    decoded.p_inv     = ir[P_INV];
    decoded.g_sel     = ir[G_SEL_HI:G_SEL_LO];
    decoded.c_sel     = ir[C_SEL_HI:C_SEL_LO];
    decoded.b_sel     = ir[B_SEL_HI:B_SEL_LO];
    decoded.p_sel     = ir[P_SEL_HI:P_SEL_LO];
    decoded.a_sel     = ir[A_SEL_HI:A_SEL_LO];
    decoded.mask      = ir[EL_MASK];
  end

  // --------------------------------------------------------------------------
  // Program counter and fetch
  // --------------------------------------------------------------------------

  // A stalled WAIT holds the counter, the store output and the instruction
  // register, so the store is not read again.
  assign fetch_step = run && !stall;
  assign fetch_en   = fetch_step;
  assign fetch_addr = pc;
  assign ir_load    = fetch_step && fetched;

  // Branches
  always_comb begin
    case (op)
      OP_JUMP, OP_CALL, OP_RET: taken = ir_valid;
      OP_BR:                    taken = ir_valid && condition;
      OP_BRN:                   taken = ir_valid && !condition;
      default:                  taken = 1'b0;
    endcase
  end

  assign target = (op == OP_RET) ? call_return[call_top] : imm[8:0];

  // Loop end at fetch
  assign loop_top    = loop_depth[1:0] - 2'd1;
  assign loop_at_end = (loop_depth != 3'd0) && (pc == loop_end[loop_top]);
  assign loop_again  = loop_count[loop_top] != 10'd0;
  assign loop_back   = fetch_step && !taken && loop_at_end && loop_again;
  assign loop_pop    = fetch_step && !taken && loop_at_end && !loop_again;
  assign loop_push   = issue && (op == OP_LOOP);
  assign loop_slot   = loop_pop ? loop_top : loop_depth[1:0];

  assign call_top  = call_depth[1:0] - 2'd1;
  assign call_push = issue && (op == OP_CALL);
  assign call_pop  = issue && (op == OP_RET);

  always_comb begin
    if (taken) begin
      next_pc = target;
    end else if (loop_at_end && loop_again) begin
      next_pc = loop_start[loop_top];
    end else begin
      next_pc = pc + 9'd1;
    end
  end

  assign fetch_enable = leave_halt || fetch_step || !rst_n;

  pea_clkgate u_gate_fetch (
    .clk         (unit_clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      pc         <= '0;
      fetched    <= 1'b0;
      ir_valid   <= 1'b0;
      loop_depth <= '0;
      call_depth <= '0;
    end else if (leave_halt) begin
      run        <= 1'b1;
      pc         <= entry;
      fetched    <= 1'b0;
      ir_valid   <= 1'b0;
      loop_depth <= '0;
      call_depth <= '0;
    end else if (stop) begin
      run        <= 1'b0;
      pc         <= next_pc;
      fetched    <= 1'b0;
      ir_valid   <= 1'b0;
    end else begin
      pc         <= next_pc;
      fetched    <= 1'b1;
      ir_valid   <= fetched;
      loop_depth <= loop_depth + {2'b00, loop_push} - {2'b00, loop_pop};
      call_depth <= call_depth + {2'b00, call_push} - {2'b00, call_pop};
    end
  end

  always_ff @(posedge fetch_clk) begin
    fetched_pc <= pc;
    ir_pc      <= fetched_pc;
  end

  // --------------------------------------------------------------------------
  // Loop and call stacks
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_stack
    logic       loop_write;
    logic       loop_load;
    logic       loop_count_down;
    logic       call_write;
    logic [8:0] end_address;
    logic [8:0] start_address;
    logic [9:0] count;
    logic [8:0] return_address;

    assign loop_load       = (op == OP_LOOP) && (loop_slot == 2'(i));
    assign loop_write      = loop_push && (loop_slot == 2'(i));
    assign loop_count_down = loop_back && (loop_top == 2'(i));
    assign call_write      = call_push && (call_depth[1:0] == 2'(i));

    assign loop_enable[i]  = loop_write;
    assign count_enable[i] = loop_write || loop_count_down;
    assign call_enable[i]  = call_write;

    pea_clkgate u_gate_loop (
      .clk         (clk),
      .enable      (loop_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (loop_clk[i])
    );

    pea_clkgate u_gate_count (
      .clk         (clk),
      .enable      (count_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge loop_clk[i]) begin
      end_address   <= imm[8:0];
      start_address <= ir_pc + 9'd1;
    end

    // The count of the top entry can step down in the cycle of a push, but
    // never that of the slot being pushed, so the select needs no issue.
    always_ff @(posedge count_clk[i]) begin
      if (loop_load) begin
        count <= imm[18:9];
      end else begin
        count <= count - 10'd1;
      end
    end

    pea_clkgate u_gate_call (
      .clk         (clk),
      .enable      (call_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (call_clk[i])
    );

    always_ff @(posedge call_clk[i]) begin
      return_address <= ir_pc + 9'd3;
    end

    assign loop_end[i]    = end_address;
    assign loop_start[i]  = start_address;
    assign loop_count[i]  = count;
    assign call_return[i] = return_address;
  end

  // --------------------------------------------------------------------------
  // Address registers
  // --------------------------------------------------------------------------

  // LDAR takes priority over an increment of the same register.
  for (genvar i = 0; i < 8; i++) begin : g_ar
    logic       load;
    logic       step_read;
    logic       step_write;
    logic [1:0] step;
    logic [8:0] value;

    assign load       = (op == OP_LDAR) && (imm[11:9] == 3'(i));
    assign step_read  = read_en && ir[RD_INC] && (read_ar == 3'(i));
    assign step_write = write_en && ir[WR_INC] && (write_ar == 3'(i));
    assign step       = {1'b0, step_read} + {1'b0, step_write};

    assign ar_enable[i] = (issue && (load || step_read || step_write)) || !rst_n;

    pea_clkgate u_gate_ar (
      .clk         (unit_clk),
      .enable      (ar_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (ar_clk[i])
    );

    always_ff @(posedge ar_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load) begin
        value <= imm[8:0];
      end else begin
        value <= value + {7'd0, step};
      end
    end

    assign ar[i] = value;
  end

  // SR length
  assign sr_enable = (issue && (op == OP_SETSR)) || !rst_n;

  pea_clkgate u_gate_sr (
    .clk         (unit_clk),
    .enable      (sr_enable),
    .test_enable (scan_en),
    .gated_clk   (sr_clk)
  );

  always_ff @(posedge sr_clk) begin
    if (!rst_n) begin
      sr_len <= 5'd31;
    end else begin
      sr_len <= imm[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Port command
  // --------------------------------------------------------------------------

  // The write of the instruction issued five cycles earlier shares this
  // instruction's read cycle on the port.
  assign port_enable = (attempt && (read_en || write_en))
                    || (write_valid != '0)
                    || port_cmd.ren || port_cmd.wen
                    || !rst_n;

  pea_clkgate u_gate_port (
    .clk         (unit_clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      write_valid  <= '0;
      port_cmd.ren <= 1'b0;
      port_cmd.wen <= 1'b0;
    end else begin
      write_valid  <= {write_valid[WRITE_DELAY-2:0], issue && write_en};
      port_cmd.ren <= issue && read_en;
      port_cmd.wen <= write_valid[WRITE_DELAY-1];
    end
  end

  always_ff @(posedge port_clk) begin
    write_pipe[0] <= write_addr;
    for (int i = 1; i < WRITE_DELAY; i++) begin
      write_pipe[i] <= write_pipe[i-1];
    end
    port_cmd.addr <= write_valid[WRITE_DELAY-1] ? write_pipe[WRITE_DELAY-1] : read_addr;
  end

  // --------------------------------------------------------------------------
  // Element control
  // --------------------------------------------------------------------------
  assign ctl_enable = attempt || (issued[CTL_DELAY:0] != '0) || !rst_n;
  assign ctl_valid  = issued[CTL_DELAY];

  pea_clkgate u_gate_ctl (
    .clk         (unit_clk),
    .enable      (ctl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // A bubble keeps the SR length, because an SR write in the cycle before it
  // reads the tap of the next cycle's length.
  always_comb begin
    bubble           = '0;
    bubble.sr_len_m1 = sr_len;
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CTL_DELAY; i++) begin
        ctl_stage[i] <= '0;
      end
      ctl <= '0;
    end else begin
      ctl_stage[0] <= issue ? decoded : bubble;
      for (int i = 1; i < CTL_DELAY; i++) begin
        ctl_stage[i] <= ctl_stage[i-1];
      end
      ctl <= ctl_stage[CTL_DELAY-1];
    end
  end

  // --------------------------------------------------------------------------
  // Core access decode
  // --------------------------------------------------------------------------
  assign core_word     = core_addr[12:2];
  assign sel_store     = !core_addr[12];
  assign sel_status    = core_word == WORD_STATUS;
  assign sel_control   = core_word == WORD_CONTROL;
  assign status_write  = core_req && core_write && sel_status;
  assign control_write = core_req && core_write && sel_control;

  // Store accesses
  assign store_req   = core_req && sel_store && halted;
  assign store_write = core_write;
  assign store_addr  = core_addr[11:2];
  assign store_wdata = core_wdata;

  // --------------------------------------------------------------------------
  // STATUS and CONTROL
  // --------------------------------------------------------------------------
  assign status_word  = {7'd0, stop_pc, 10'd0, illegal_flag, frame_flag, cause, error, run || drain};
  assign control_word = {7'd0, entry, 14'd0, mesh_e_sel, mesh_w_sel};

  assign status_enable = leave_halt || stop || frame_err || status_write || !rst_n;

  pea_clkgate u_gate_status (
    .clk         (unit_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // A FRAME_ERR pulse wins over a clearing write in the same cycle.
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      error        <= 1'b0;
      illegal_flag <= 1'b0;
      cause        <= '0;
      stop_pc      <= '0;
      frame_flag   <= 1'b0;
    end else begin
      if (leave_halt) begin
        error        <= 1'b0;
        illegal_flag <= 1'b0;
        cause        <= '0;
      end else if (fault) begin
        error <= 1'b1;
        cause <= fault_cause;
        if (illegal) begin
          illegal_flag <= 1'b1;
        end
      end
      if (stop) begin
        stop_pc <= ir_pc;
      end
      if (frame_err) begin
        frame_flag <= 1'b1;
      end else if (status_write && core_wdata[4]) begin
        frame_flag <= 1'b0;
      end
    end
  end

  assign control_enable = control_write || !rst_n;

  pea_clkgate u_gate_control (
    .clk         (unit_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mesh_w_sel <= 1'b0;
      mesh_e_sel <= 1'b0;
      entry      <= '0;
    end else begin
      mesh_w_sel <= core_wdata[0];
      mesh_e_sel <= core_wdata[1];
      entry      <= core_wdata[24:16];
    end
  end

  // --------------------------------------------------------------------------
  // Core access reply
  // --------------------------------------------------------------------------

  // Store accesses while running and reserved words are answered here with
  // an error, and change nothing.
  assign reply_enable = core_req || reply_ack || !rst_n;

  pea_clkgate u_gate_reply (
    .clk         (unit_clk),
    .enable      (reply_enable),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      reply_ack   <= 1'b0;
      reply_err   <= 1'b0;
      reply_rdata <= '0;
    end else begin
      reply_ack   <= core_req && !store_req;
      reply_err   <= core_req && !store_req && !sel_status && !sel_control;
      reply_rdata <= '0;
      if (core_req && !core_write) begin
        if (sel_status) begin
          reply_rdata <= status_word;
        end else if (sel_control) begin
          reply_rdata <= control_word;
        end
      end
    end
  end

  assign core_ack   = reply_ack || store_ack;
  assign core_err   = reply_err;
  assign core_rdata = reply_rdata | (store_ack ? store_rdata : 32'd0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(port_cmd.ren && port_cmd.wen))
        else $error("pea_seq: read and write on one port cycle");
    end
  end

endmodule
