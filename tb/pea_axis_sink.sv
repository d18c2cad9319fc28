// ============================================================================
// pea_axis_sink.sv
// Output stream receiver and frame checker
// ============================================================================

`timescale 1ns/1ps

module pea_axis_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  localparam int MAX_FRAMES = 128;
  localparam int MAX_BEATS  = MAX_FRAMES * 256;
  localparam int MAX_QUEUE  = 256;

  localparam int ALWAYS     = 0;
  localparam int RANDOM     = 1;
  localparam int STALL      = 2;

  // --------------------------------------------------------------------------
  // Expected frames and queue
  // --------------------------------------------------------------------------
  logic [32:0] beats [0:MAX_BEATS-1];

  int          frames_loaded;
  int          next_frame;
  int          queue_frame [0:MAX_QUEUE-1];
  int          queue_head;
  int          queue_tail;

  int          pattern;
  logic [31:0] random_state;
  int          stall_after;
  int          stall_length;
  int          stall_left;
  bit          stall_done;
  bit          strict;
  int          beat;
  bit          fire;
  logic [31:0] held_data;
  logic        held_last;
  bit          held_valid;
  bit          held_ready;
  int          errors;

  int          frames_received;
  int          beats_received;
  int          last_beat_cycle;
  int          frame_start [0:MAX_QUEUE-1];
  int          frame_end   [0:MAX_QUEUE-1];

  initial begin
    m_axis_tready   = 1'b0;
    frames_loaded   = 0;
    next_frame      = 0;
    queue_head      = 0;
    queue_tail      = 0;
    pattern         = ALWAYS;
    random_state    = 32'h0C0F_FEE5;
    stall_after     = 64;
    stall_length    = 3000;
    stall_left      = 0;
    stall_done      = 1'b0;
    strict          = 1'b0;
    beat            = 0;
    fire            = 1'b0;
    held_data       = '0;
    held_last       = 1'b0;
    held_valid      = 1'b0;
    held_ready      = 1'b0;
    errors          = 0;
    frames_received = 0;
    beats_received  = 0;
    last_beat_cycle = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t sink: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================
  function automatic int load(string path);
    int count;
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = {1'b1, 32'd0};
    $readmemh(path, beats);
    count = 0;
    while (count < MAX_BEATS && !beats[count][32])
      count++;
    if (count % 256 != 0)
      error($sformatf("%s holds %0d beats, not whole frames", path, count));
    frames_loaded = count / 256;
    next_frame    = 0;
    return frames_loaded;
  endfunction

  function automatic void configure(int ready_pattern, logic [31:0] seed);
    pattern      = ready_pattern;
    random_state = pea_tb_pkg::mix(seed ^ 32'h5A17_0002);
    stall_left   = 0;
    stall_done   = 1'b0;
  endfunction

  function automatic void push(int frames);
    for (int i = 0; i < frames; i++) begin
      if (next_frame >= frames_loaded) begin
        error($sformatf("frame %0d expected, file holds %0d", next_frame, frames_loaded));
        return;
      end
      if (queue_tail - queue_head >= MAX_QUEUE) begin
        error("receive queue full");
        return;
      end
      queue_frame[queue_tail % MAX_QUEUE] = next_frame;
      queue_tail++;
      next_frame++;
    end
  endfunction

  // Skip frames of the file that will not be sent.
  function automatic void skip(int frames);
    next_frame += frames;
  endfunction

  function automatic void flush();
    queue_head = queue_tail;
    beat       = 0;
    fire       = 1'b0;
    held_valid = 1'b0;
  endfunction

  function automatic void rewind();
    flush();
    next_frame      = 0;
    frames_received = 0;
    beats_received  = 0;
    stall_left      = 0;
    stall_done      = 1'b0;
  endfunction

  function automatic bit idle();
    return queue_head == queue_tail;
  endfunction

  // ==========================================================================
  // Beat engine
  // ==========================================================================
  always @(negedge clk) begin
    logic [31:0] expected;
    int          frame;

    // beat taken at the rising edge just passed
    if (fire) begin
      if (queue_head == queue_tail) begin
        error($sformatf("unexpected output beat %h tlast %b", held_data, held_last));
      end else begin
        frame    = queue_frame[queue_head % MAX_QUEUE];
        expected = beats[frame * 256 + beat][31:0];
        if (beat == 0)
          frame_start[frames_received % MAX_QUEUE] = cycle;
        if (held_data !== expected)
          error($sformatf("frame %0d beat %0d: tdata %h, expected %h", frame, beat, held_data, expected));
        if (held_last !== (beat == 255))
          error($sformatf("frame %0d beat %0d: tlast %b", frame, beat, held_last));
        beats_received++;
        last_beat_cycle = cycle;
        beat++;
        if (beat == 256) begin
          frame_end[frames_received % MAX_QUEUE] = cycle;
          frames_received++;
          queue_head++;
          beat = 0;
        end
      end
    end

    // a beat that waited must stay on the bus unchanged
    if (rst_n && held_valid && !held_ready) begin
      if (m_axis_tvalid !== 1'b1)
        error("m_axis_tvalid dropped before the beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        error($sformatf("waiting beat changed from %h/%b to %h/%b",
                        held_data, held_last, m_axis_tdata, m_axis_tlast));
    end

    // ready for the next rising edge
    random_state = pea_tb_pkg::next_random(random_state);
    if (queue_head == queue_tail) begin
      m_axis_tready = strict;
    end else if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else begin
      case (pattern)
        RANDOM, STALL: m_axis_tready = (random_state[1:0] != 2'd0);
        default:       m_axis_tready = 1'b1;
      endcase
      if (pattern == STALL && !stall_done && beats_received >= stall_after) begin
        stall_done    = 1'b1;
        stall_left    = stall_length;
        m_axis_tready = 1'b0;
      end
    end

    held_valid = rst_n && (m_axis_tvalid === 1'b1);
    held_ready = m_axis_tready;
    held_data  = m_axis_tdata;
    held_last  = m_axis_tlast;
    fire       = held_valid && m_axis_tready;
  end

endmodule
