// ============================================================================
// pea_ctin.sv
// Input corner-turn and staging
// ============================================================================

module pea_ctin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Input stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic        frame_err,

  // Shift-plane control
  output logic        in_frame,
  input  logic        in_feed,
  input  logic        in_zero,

  // Tile 0
  output logic [15:0] sp_col,

  output logic        active
);

  // Beat acceptance
  logic        accept;
  logic [7:0]  beat;
  logic        fill_bank;
  logic [1:0]  bank_busy;
  logic        frame_end;
  logic        early_last;
  logic        bank_done;
  logic [7:0]  beat_next;
  logic        fill_bank_next;
  logic [1:0]  bank_busy_next;
  logic        ready_next;
  logic        accept_enable;
  logic        accept_clk;

  // Beat register
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_slot;
  logic        in_bank;
  logic [3:0]  in_pair;
  logic        in_done;
  logic        in_last;
  logic        beat_clk;

  // Transpose banks, one 32-bit beat per slot
  logic [31:0] slot      [2][16];
  logic [31:0] slot_enable;
  logic [31:0] slot_clk;

  // Bank writer
  logic [1:0]  bank_ready;
  logic [3:0]  bank_pair [2];
  logic [1:0]  bank_last;
  logic        write_bank;
  logic [3:0]  write_plane;
  logic        fill_sram;
  logic [1:0]  staged;
  logic        write_go;
  logic        write_finish;
  logic [31:0] write_word;
  logic        store_enable;
  logic        store_clk;
  logic [31:0] din;
  logic        din_clk;

  // Drain
  logic        drain_sram;
  logic [7:0]  read_count;
  logic        read_go;
  logic        read_finish;
  logic        read_pending;
  logic        read_sram;
  logic        out_full;
  logic        out_sram;
  logic        take;
  logic [1:0]  halves;
  logic        word_sram;
  logic        drain_enable;
  logic        drain_clk;
  logic [31:0] rdata [2];
  logic [1:0]  rdata_clk;
  logic [31:0] word;
  logic        col_clk;

  // Staging SRAM pins
  logic [1:0]  pin_men;
  logic [1:0]  pin_enable;
  logic [1:0]  pin_clk;
  logic [1:0]  rdata_enable;
  logic        col_enable;

  // Unit gate
  logic        unit_enable;
  logic        unit_clk;
  logic [31:0] sram_dout [2];

  // --------------------------------------------------------------------------
  // Unit gate
  // --------------------------------------------------------------------------

  // The leaf gates of the banks, the writer, the staging pins and the drain
  // hang below this gate, whose enable is the OR of theirs, so each of them
  // sees every edge that it lets through, and the branch of the tree to
  // them stops while the unit waits. Their enables come from the unit's
  // registers and the shift-plane control, never from a port. The accept
  // and beat gates, whose enables take the stream's valid and last, and the
  // staging SRAMs stay on the free clock.
  assign unit_enable = (slot_enable != '0) || store_enable || write_go || (pin_enable != '0)
                    || (rdata_enable != '0) || drain_enable || col_enable;

  pea_clkgate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Beat acceptance and frame rules
  // --------------------------------------------------------------------------
  assign accept     = s_axis_tvalid && s_axis_tready;
  assign frame_end  = beat == 8'd255;
  assign early_last = s_axis_tlast && !frame_end;
  assign bank_done  = (beat[3:0] == 4'd15) && !early_last;

  assign beat_next      = early_last ? 8'd0 : beat + 8'd1;
  assign fill_bank_next = (accept && bank_done) ? !fill_bank : fill_bank;

  always_comb begin
    bank_busy_next = bank_busy;
    if (write_finish) begin
      bank_busy_next[write_bank] = 1'b0;
    end
    if (accept && bank_done) begin
      bank_busy_next[fill_bank] = 1'b1;
    end
  end

  assign ready_next = !bank_busy_next[fill_bank_next];

  assign accept_enable = accept || in_valid || frame_err || write_finish
                      || (s_axis_tready != ready_next) || !rst_n;

  pea_clkgate u_gate_accept (
    .clk         (clk),
    .enable      (accept_enable),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!rst_n) begin
      beat      <= 8'd0;
      fill_bank <= 1'b0;
      bank_busy <= 2'b00;
      in_valid  <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      if (accept) begin
        beat <= beat_next;
      end
      fill_bank <= fill_bank_next;
      bank_busy <= bank_busy_next;
      in_valid  <= accept;
      frame_err <= accept && (early_last || (frame_end && !s_axis_tlast));
    end
  end

  // The ready flop is cleared straight from the core reset so that no beat is
  // taken from the edge after rst_n assertion, before the distributed reset.
  always_ff @(posedge accept_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  pea_clkgate u_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_data <= s_axis_tdata;
    in_slot <= beat[3:0];
    in_bank <= fill_bank;
    in_pair <= beat[7:4];
    in_done <= bank_done;
    in_last <= frame_end;
  end

  // --------------------------------------------------------------------------
  // Transpose banks
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < 16; index++) begin : g_slot
      localparam int SLOT = 16 * bank + index;

      assign slot_enable[SLOT] = in_valid && (in_bank == 1'(bank)) && (in_slot == 4'(index));

      pea_clkgate u_gate_slot (
        .clk         (unit_clk),
        .enable      (slot_enable[SLOT]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[SLOT])
      );

      logic [31:0] slot_q;

      always_ff @(posedge slot_clk[SLOT]) begin
        slot_q <= in_data;
      end

      assign slot[bank][index] = slot_q;
    end
  end

  // Plane word: bit i is bit write_plane of sample i of the bank.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_word[i] = slot[write_bank][i / 2][16 * (i % 2) + int'(write_plane)];
    end
  end

  // --------------------------------------------------------------------------
  // Bank writer and staging state
  // --------------------------------------------------------------------------
  assign write_go     = bank_ready[write_bank] && !staged[fill_sram];
  assign write_finish = write_go && (write_plane == 4'd15);

  assign read_go      = staged[drain_sram] && !read_pending && (!out_full || take);
  assign read_finish  = read_go && (read_count == 8'd255);

  assign store_enable = (in_valid && in_done) || write_go || read_finish || in_frame || !rst_n;

  pea_clkgate u_gate_store (
    .clk         (unit_clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      bank_ready  <= 2'b00;
      bank_last   <= 2'b00;
      write_bank  <= 1'b0;
      write_plane <= 4'd0;
      fill_sram   <= 1'b0;
      staged      <= 2'b00;
      in_frame    <= 1'b0;
    end else begin
      in_frame <= write_finish && bank_last[write_bank];
      if (in_valid && in_done) begin
        bank_ready[in_bank] <= 1'b1;
        bank_pair[in_bank]  <= in_pair;
        bank_last[in_bank]  <= in_last;
      end
      if (write_go) begin
        write_plane <= write_plane + 4'd1;
      end
      if (write_finish) begin
        bank_ready[write_bank] <= 1'b0;
        write_bank             <= !write_bank;
      end
      if (read_finish) begin
        staged[drain_sram] <= 1'b0;
      end
      if (write_finish && bank_last[write_bank]) begin
        staged[fill_sram] <= 1'b1;
        fill_sram         <= !fill_sram;
      end
    end
  end

  pea_clkgate u_gate_din (
    .clk         (unit_clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din <= write_word;
  end

  // --------------------------------------------------------------------------
  // Staging SRAMs, one frame each
  // --------------------------------------------------------------------------
  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    logic        write_here;
    logic        read_here;
    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [7:0]  addr_q;
    logic [31:0] rdata_q;

    assign write_here = write_go && (fill_sram == 1'(sram));
    assign read_here  = read_go && (drain_sram == 1'(sram));

    assign pin_enable[sram] = write_here || read_here || pin_men[sram] || !rst_n;

    pea_clkgate u_gate_pin (
      .clk         (unit_clk),
      .enable      (pin_enable[sram]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk[sram])
    );

    always_ff @(posedge pin_clk[sram]) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= write_here || read_here;
        wen_q <= write_here;
        ren_q <= read_here;
      end
    end

    always_ff @(posedge pin_clk[sram]) begin
      if (write_here) begin
        addr_q <= {write_plane, bank_pair[write_bank]};
      end else if (read_here) begin
        addr_q <= {read_count[7:4], ~read_count[3:0]};
      end
    end

    pea_sram256x32 u_stage (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din),
      .bm   (32'hFFFF_FFFF),
      .dout (sram_dout[sram])
    );

    assign rdata_enable[sram] = take && (out_sram == 1'(sram));

    pea_clkgate u_gate_rdata (
      .clk         (unit_clk),
      .enable      (rdata_enable[sram]),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk[sram])
    );

    always_ff @(posedge rdata_clk[sram]) begin
      rdata_q <= sram_dout[sram];
    end

    assign pin_men[sram] = men_q;
    assign rdata[sram]   = rdata_q;
  end

  // --------------------------------------------------------------------------
  // Drain into column 0
  // --------------------------------------------------------------------------

  // A read may be issued while the SRAM output still holds a word, provided
  // that word is taken at the same edge, because the SRAM only samples the
  // new read one edge later.
  assign take = out_full && ((halves == 2'd0) || ((halves == 2'd1) && in_feed));

  assign drain_enable = read_go || read_pending || take || in_feed || !rst_n;

  pea_clkgate u_gate_drain (
    .clk         (unit_clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_sram   <= 1'b0;
      read_count   <= 8'd0;
      read_pending <= 1'b0;
      read_sram    <= 1'b0;
      out_full     <= 1'b0;
      out_sram     <= 1'b0;
      halves       <= 2'd0;
      word_sram    <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        read_count <= read_count + 8'd1;
        read_sram  <= drain_sram;
      end
      if (read_finish) begin
        drain_sram <= !drain_sram;
      end
      if (read_pending) begin
        out_full <= 1'b1;
        out_sram <= read_sram;
      end else if (take) begin
        out_full <= 1'b0;
      end
      if (take) begin
        halves    <= 2'd2;
        word_sram <= out_sram;
      end else if (in_feed) begin
        halves    <= halves - 2'd1;
      end
    end
  end

  assign word = rdata[word_sram];

  assign col_enable = in_feed || in_zero;

  pea_clkgate u_gate_col (
    .clk         (unit_clk),
    .enable      (col_enable),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  // Columns leave high half first, column 2k+1 before column 2k.
  always_ff @(posedge col_clk) begin
    if (in_zero) begin
      sp_col <= 16'd0;
    end else if (halves == 2'd2) begin
      sp_col <= word[31:16];
    end else begin
      sp_col <= word[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign active = s_axis_tready || in_valid || frame_err || in_frame
               || (bank_busy != 2'b00) || (bank_ready != 2'b00) || (staged != 2'b00)
               || read_pending || out_full || (halves != 2'd0) || (pin_men != 2'b00);

endmodule
