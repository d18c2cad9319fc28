// ============================================================================
// pea_spctl.sv
// Shift-plane window and H service control
// ============================================================================

module pea_spctl
  import pea_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Sequencer
  input  logic       h_write_issue,
  input  logic       h_reload_issue,
  input  logic       h_release_issue,
  output logic [1:0] svc_state,
  output logic       cond_ex,
  output logic       cond_in_valid,
  output logic       cond_in_first,

  // Broadcast
  output sp_t        sp_cmd,

  // Input corner-turn
  input  logic       in_frame,
  output logic       in_feed,
  output logic       in_zero,

  // Output corner-turn
  input  logic       out_frame,
  output logic       out_take,

  output logic       active
);

  localparam logic [1:0] SVC_RELEASED  = 2'd0;
  localparam logic [1:0] SVC_EXCHANGED = 2'd1;
  localparam logic [1:0] SVC_WRITTEN   = 2'd2;
  localparam logic [1:0] SVC_RELOADED  = 2'd3;

  localparam logic [5:0] PLANES_FRAME  = 6'd16;
  localparam logic [5:0] ROOM_RESET    = 6'd32;
  localparam logic [4:0] LAST_SHIFT    = 5'd31;

  // H service
  logic       service_now;
  logic [2:0] service_recent;
  logic       quiet;
  logic       exchange_ok;
  logic       s_result;
  logic       h_result;
  logic       h_in_valid;
  logic       h_in_first;
  logic       service_enable;
  logic       service_clk;

  // Window
  logic       running;
  logic [4:0] shift_count;
  logic       window_in;
  logic       window_out;
  logic       window_first;
  logic       last_pending;
  logic       work;
  logic       room;
  logic       start;
  logic       exchange;
  logic       shift;
  logic       shift_in;
  logic       shift_out;
  logic       window_enable;
  logic       window_clk;

  // Plane credits
  logic [5:0] in_planes;
  logic [5:0] out_room;
  logic [3:0] in_plane;
  logic       staged;
  logic       credit_enable;
  logic       credit_clk;

  // Command pipeline, stage n holds the command for edge X at X-n
  logic [2:0] stage4;
  logic [2:0] stage3;
  logic [2:0] stage2;
  logic       stage1;
  logic       pipe_busy;
  logic       pipe_enable;
  logic       pipe_clk;

  // --------------------------------------------------------------------------
  // Run rule
  // --------------------------------------------------------------------------
  assign staged = in_planes != 6'd0;
  assign work   = staged || s_result || h_result;
  assign room   = !s_result || (out_room != 6'd0);
  assign start  = !running && work && room;

  // --------------------------------------------------------------------------
  // Exchange rule
  // --------------------------------------------------------------------------
  assign service_now  = h_write_issue || h_reload_issue || h_release_issue;
  assign quiet        = !service_now && (service_recent == 3'b000);
  assign exchange_ok  = ((svc_state == SVC_RELEASED) || (svc_state == SVC_RELOADED)) && quiet;
  assign last_pending = running && (shift_count == LAST_SHIFT);
  assign exchange     = last_pending && exchange_ok;

  // --------------------------------------------------------------------------
  // Shift decision for edge X, made in the cycle ending at X-4
  // --------------------------------------------------------------------------
  assign shift     = start || (running && !last_pending) || exchange;
  assign shift_in  = start ? staged   : window_in;
  assign shift_out = start ? s_result : window_out;

  // --------------------------------------------------------------------------
  // H service state and plane marks
  // --------------------------------------------------------------------------
  assign service_enable = service_now || (service_recent != 3'b000) || exchange || !rst_n;

  pea_clkgate u_gate_service (
    .clk         (clk),
    .enable      (service_enable),
    .test_enable (scan_en),
    .gated_clk   (service_clk)
  );

  // An instruction with both an H write and an h_op moves through WRITTEN
  // within the cycle, so the h_op pulses take priority here.
  always_ff @(posedge service_clk) begin
    if (!rst_n) begin
      svc_state      <= SVC_RELEASED;
      service_recent <= 3'b000;
      s_result       <= 1'b0;
      h_result       <= 1'b0;
      h_in_valid     <= 1'b0;
      h_in_first     <= 1'b0;
    end else begin
      service_recent <= {service_recent[1:0], service_now};
      if (exchange) begin
        svc_state  <= SVC_EXCHANGED;
        s_result   <= h_result;
        h_result   <= 1'b0;
        h_in_valid <= window_in;
        h_in_first <= window_first;
      end else if (h_reload_issue) begin
        svc_state  <= SVC_RELOADED;
        h_result   <= 1'b1;
      end else if (h_release_issue) begin
        svc_state  <= SVC_RELEASED;
      end else if (h_write_issue) begin
        svc_state  <= SVC_WRITTEN;
      end
    end
  end

  assign cond_ex       = svc_state == SVC_EXCHANGED;
  assign cond_in_valid = h_in_valid;
  assign cond_in_first = h_in_first;

  // --------------------------------------------------------------------------
  // Window counter
  // --------------------------------------------------------------------------
  assign window_enable = start || (running && (!last_pending || exchange)) || !rst_n;

  pea_clkgate u_gate_window (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      shift_count  <= 5'd0;
      window_in    <= 1'b0;
      window_out   <= 1'b0;
      window_first <= 1'b0;
    end else if (start) begin
      running      <= 1'b1;
      shift_count  <= 5'd1;
      window_in    <= staged;
      window_out   <= s_result;
      window_first <= staged && (in_plane == 4'd0);
    end else if (exchange) begin
      running      <= 1'b0;
      shift_count  <= 5'd0;
    end else begin
      shift_count  <= shift_count + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Plane credits
  // --------------------------------------------------------------------------
  assign credit_enable = in_frame || out_frame || start || !rst_n;

  pea_clkgate u_gate_credit (
    .clk         (clk),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      in_planes <= 6'd0;
      out_room  <= ROOM_RESET;
      in_plane  <= 4'd0;
    end else begin
      in_planes <= in_planes + (in_frame  ? PLANES_FRAME : 6'd0) - {5'd0, start && staged};
      out_room  <= out_room  + (out_frame ? PLANES_FRAME : 6'd0) - {5'd0, start && s_result};
      if (start && staged) begin
        in_plane <= in_plane + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command pipeline
  // --------------------------------------------------------------------------

  // Stage bits are {input column, zero column, result column}.
  assign pipe_busy   = sp_cmd.shift || (stage4 != 3'b000) || (stage3 != 3'b000)
                    || (stage2 != 3'b000) || stage1;
  assign pipe_enable = shift || pipe_busy || !rst_n;

  pea_clkgate u_gate_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      sp_cmd <= '0;
      stage4 <= 3'b000;
      stage3 <= 3'b000;
      stage2 <= 3'b000;
      stage1 <= 1'b0;
    end else begin
      sp_cmd.shift    <= shift;
      sp_cmd.exchange <= exchange;
      stage4          <= {shift && shift_in, shift && !shift_in, shift && shift_out};
      stage3          <= stage4;
      stage2          <= stage3;
      stage1          <= stage2[0];
    end
  end

  assign in_feed  = stage2[2];
  assign in_zero  = stage2[1];
  assign out_take = stage1;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign active = running || work || pipe_busy || (service_recent != 3'b000);

endmodule
