// ============================================================================
// pea_ctout.sv
// Output corner-turn and staging
// ============================================================================

module pea_ctout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Shift-plane control
  input  logic        out_take,
  output logic        out_frame,

  // Tile 3
  input  logic [15:0] sp_col,

  // Output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        active
);

  // Column capture
  logic [8:0]  take_count;
  logic [15:0] col_hi;
  logic [15:0] col_lo;
  logic        hi_clk;
  logic        lo_clk;
  logic        write_pending;
  logic [7:0]  write_addr;
  logic        write_last;
  logic        take_enable;
  logic        take_clk;
  logic [31:0] din;
  logic        din_clk;

  // Staging and read-back
  logic        fill_sram;
  logic [1:0]  staged;
  logic        read_sram;
  logic        read_bank;
  logic [3:0]  read_plane;
  logic [3:0]  read_pair;
  logic        read_go;
  logic        read_first;
  logic        read_finish;
  logic        store_enable;
  logic        store_clk;

  // Read tags, one stage per edge from the pins to the bank
  logic        pin_valid;
  logic        pin_sram;
  logic        pin_bank;
  logic [3:0]  pin_plane;
  logic        out_valid;
  logic        out_sram;
  logic        out_bank;
  logic [3:0]  out_plane;
  logic        word_valid;
  logic        word_sram;
  logic        word_bank;
  logic [3:0]  word_plane;

  // Staging SRAM pins
  logic [1:0]  pin_men;
  logic [1:0]  pin_enable;
  logic [1:0]  pin_clk;
  logic [1:0]  rdata_enable;
  logic [31:0] sram_dout [2];
  logic [31:0] rdata [2];
  logic [1:0]  rdata_clk;
  logic [31:0] word;

  // Transpose banks, one plane of 32 samples per row
  logic [31:0] plane_bits [2][16];
  logic [31:0] plane_enable;
  logic [31:0] plane_clk;
  logic [1:0]  bank_busy;
  logic [1:0]  bank_ready;
  logic [1:0]  bank_last;
  logic        bank_filled;
  logic        bank_enable;
  logic        bank_clk;

  // Beat output
  logic        emit_bank;
  logic [3:0]  emit_beat;
  logic        load_out;
  logic        bank_emitted;
  logic [31:0] beat_word;
  logic        emit_enable;
  logic        emit_clk;
  logic        data_clk;

  // Unit gate
  logic        unit_enable;
  logic        unit_clk;

  // --------------------------------------------------------------------------
  // Unit gate
  // --------------------------------------------------------------------------

  // The leaf gates of the column capture, the writer, the staging pins and
  // the banks hang below this gate, whose enable is the OR of theirs, so
  // each of them sees every edge that it lets through, and the branch of
  // the tree to them stops while the unit waits. Their enables come from
  // the unit's registers and the shift-plane control, never from a port.
  // The bank, emit and data gates, whose enables take the stream's ready,
  // and the staging SRAMs stay on the free clock.
  assign unit_enable = out_take || take_enable || write_pending || store_enable
                    || (pin_enable != '0) || (rdata_enable != '0) || (plane_enable != '0);

  pea_clkgate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Column capture from slice column 31
  // --------------------------------------------------------------------------
  pea_clkgate u_gate_hi (
    .clk         (unit_clk),
    .enable      (out_take && !take_count[0]),
    .test_enable (scan_en),
    .gated_clk   (hi_clk)
  );

  pea_clkgate u_gate_lo (
    .clk         (unit_clk),
    .enable      (out_take && take_count[0]),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  always_ff @(posedge hi_clk) begin
    col_hi <= sp_col;
  end

  always_ff @(posedge lo_clk) begin
    col_lo <= sp_col;
  end

  assign take_enable = out_take || write_pending || !rst_n;

  pea_clkgate u_gate_take (
    .clk         (unit_clk),
    .enable      (take_enable),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  // Shift j of a window gives column 32 - j, so a pair completes on every
  // second take and is written to pair 15 - (j - 1) / 2.
  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      take_count    <= 9'd0;
      write_pending <= 1'b0;
      write_last    <= 1'b0;
    end else begin
      write_pending <= out_take && take_count[0];
      if (out_take) begin
        take_count <= take_count + 9'd1;
        write_last <= take_count == 9'd511;
        write_addr <= {take_count[8:5], ~take_count[4:1]};
      end
    end
  end

  pea_clkgate u_gate_din (
    .clk         (unit_clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din <= {col_hi, col_lo};
  end

  // --------------------------------------------------------------------------
  // Staging state and read-back
  // --------------------------------------------------------------------------
  assign read_first  = read_plane == 4'd0;
  assign read_go     = staged[read_sram] && (!read_first || !bank_busy[read_bank]);
  assign read_finish = read_go && (read_plane == 4'd15) && (read_pair == 4'd15);

  assign store_enable = write_pending || read_go || out_frame
                     || pin_valid || out_valid || word_valid || !rst_n;

  pea_clkgate u_gate_store (
    .clk         (unit_clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      fill_sram  <= 1'b0;
      staged     <= 2'b00;
      read_sram  <= 1'b0;
      read_bank  <= 1'b0;
      read_plane <= 4'd0;
      read_pair  <= 4'd0;
      out_frame  <= 1'b0;
      pin_valid  <= 1'b0;
      out_valid  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      out_frame  <= read_finish;
      pin_valid  <= read_go;
      out_valid  <= pin_valid;
      word_valid <= out_valid;
      if (write_pending && write_last) begin
        staged[fill_sram] <= 1'b1;
        fill_sram         <= !fill_sram;
      end
      if (read_go) begin
        read_plane <= read_plane + 4'd1;
        if (read_plane == 4'd15) begin
          read_bank <= !read_bank;
          read_pair <= read_pair + 4'd1;
        end
      end
      if (read_finish) begin
        staged[read_sram] <= 1'b0;
        read_sram         <= !read_sram;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (read_go) begin
      pin_sram  <= read_sram;
      pin_bank  <= read_bank;
      pin_plane <= read_plane;
    end
    if (pin_valid) begin
      out_sram  <= pin_sram;
      out_bank  <= pin_bank;
      out_plane <= pin_plane;
    end
    if (out_valid) begin
      word_sram  <= out_sram;
      word_bank  <= out_bank;
      word_plane <= out_plane;
    end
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

    assign write_here = write_pending && (fill_sram == 1'(sram));
    assign read_here  = read_go && (read_sram == 1'(sram));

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
        addr_q <= write_addr;
      end else if (read_here) begin
        addr_q <= {read_plane, read_pair};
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

    assign rdata_enable[sram] = out_valid && (out_sram == 1'(sram));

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
  // Transpose banks
  // --------------------------------------------------------------------------
  assign word = rdata[word_sram];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar plane = 0; plane < 16; plane++) begin : g_plane
      localparam int ROW = 16 * bank + plane;

      assign plane_enable[ROW] = word_valid && (word_bank == 1'(bank)) && (word_plane == 4'(plane));

      pea_clkgate u_gate_plane (
        .clk         (unit_clk),
        .enable      (plane_enable[ROW]),
        .test_enable (scan_en),
        .gated_clk   (plane_clk[ROW])
      );

      logic [31:0] plane_q;

      always_ff @(posedge plane_clk[ROW]) begin
        plane_q <= word;
      end

      assign plane_bits[bank][plane] = plane_q;
    end
  end

  assign bank_filled  = word_valid && (word_plane == 4'd15);
  assign load_out     = bank_ready[emit_bank] && (!m_axis_tvalid || m_axis_tready);
  assign bank_emitted = load_out && (emit_beat == 4'd15);

  assign bank_enable = (read_go && read_first) || bank_filled || bank_emitted || !rst_n;

  pea_clkgate u_gate_bank (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      bank_busy  <= 2'b00;
      bank_ready <= 2'b00;
      bank_last  <= 2'b00;
    end else begin
      if (read_go && read_first) begin
        bank_busy[read_bank] <= 1'b1;
        bank_last[read_bank] <= read_pair == 4'd15;
      end
      if (bank_filled) begin
        bank_ready[word_bank] <= 1'b1;
      end
      if (bank_emitted) begin
        bank_busy[emit_bank]  <= 1'b0;
        bank_ready[emit_bank] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat output
  // --------------------------------------------------------------------------

  // Beat i of a bank carries samples 2i and 2i+1, each gathered from the 16
  // plane rows.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      beat_word[b]      = plane_bits[emit_bank][b][{emit_beat, 1'b0}];
      beat_word[16 + b] = plane_bits[emit_bank][b][{emit_beat, 1'b1}];
    end
  end

  assign emit_enable = load_out || (m_axis_tvalid && m_axis_tready) || !rst_n;

  pea_clkgate u_gate_emit (
    .clk         (clk),
    .enable      (emit_enable),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (!rst_n) begin
      emit_bank <= 1'b0;
      emit_beat <= 4'd0;
    end else if (load_out) begin
      emit_beat <= emit_beat + 4'd1;
      if (emit_beat == 4'd15) begin
        emit_bank <= !emit_bank;
      end
    end
  end

  always_ff @(posedge emit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= load_out || (m_axis_tvalid && !m_axis_tready);
    end
  end

  pea_clkgate u_gate_data (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_axis_tdata <= beat_word;
  end

  // tlast is cleared in reset, so no stream control output is unknown
  always_ff @(posedge emit_clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load_out) begin
      m_axis_tlast <= bank_last[emit_bank] && (emit_beat == 4'd15);
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign active = m_axis_tvalid || out_take || write_pending || out_frame
               || (staged != 2'b00) || (bank_busy != 2'b00)
               || pin_valid || out_valid || word_valid || (pin_men != 2'b00);

endmodule
