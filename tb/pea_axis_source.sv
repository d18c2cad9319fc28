// ============================================================================
// pea_axis_source.sv
// Input stream sender with valid patterns
// ============================================================================

`timescale 1ns/1ps

module pea_axis_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  output logic [31:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready
);

  localparam int MAX_FRAMES = 128;
  localparam int MAX_BEATS  = MAX_FRAMES * 256;
  localparam int MAX_QUEUE  = 256;

  localparam int CONTINUOUS = 0;
  localparam int RANDOM     = 1;

  // --------------------------------------------------------------------------
  // Frame store and queue
  // --------------------------------------------------------------------------
  // Bit 32 of an entry marks a beat that the file did not fill.
  logic [32:0] beats [0:MAX_BEATS-1];

  int          frames_loaded;
  int          next_frame;
  int          queue_frame  [0:MAX_QUEUE-1];
  int          queue_length [0:MAX_QUEUE-1];
  int          queue_last   [0:MAX_QUEUE-1];
  int          queue_head;
  int          queue_tail;

  int          pattern;
  logic [31:0] random_state;
  int          gap;
  int          beat;
  bit          fire;
  int          errors;

  int          frames_sent;
  int          beats_sent;
  int          last_beat_cycle;
  int          frame_start [0:MAX_QUEUE-1];
  int          frame_end   [0:MAX_QUEUE-1];

  initial begin
    s_axis_tdata    = '0;
    s_axis_tvalid   = 1'b0;
    s_axis_tlast    = 1'b0;
    frames_loaded   = 0;
    next_frame      = 0;
    queue_head      = 0;
    queue_tail      = 0;
    pattern         = CONTINUOUS;
    random_state    = 32'h0BAD_5EED;
    gap             = 0;
    beat            = 0;
    fire            = 1'b0;
    errors          = 0;
    frames_sent     = 0;
    beats_sent      = 0;
    last_beat_cycle = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t source: %s", $realtime, text);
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

  function automatic void configure(int valid_pattern, logic [31:0] seed);
    pattern      = valid_pattern;
    random_state = pea_tb_pkg::mix(seed ^ 32'h5A17_0001);
  endfunction

  function automatic void enqueue(int frame, int length, int last_beat);
    if (queue_tail - queue_head >= MAX_QUEUE) begin
      error("send queue full");
      return;
    end
    queue_frame[queue_tail % MAX_QUEUE]  = frame;
    queue_length[queue_tail % MAX_QUEUE] = length;
    queue_last[queue_tail % MAX_QUEUE]   = last_beat;
    queue_tail++;
  endfunction

  // Queue the next frames of the file, each with tlast on beat 255.
  function automatic void push(int frames);
    for (int i = 0; i < frames; i++) begin
      if (next_frame >= frames_loaded) begin
        error($sformatf("frame %0d requested, file holds %0d", next_frame, frames_loaded));
        return;
      end
      enqueue(next_frame, 256, 255);
      next_frame++;
    end
  endfunction

  // Queue the next frame of the file cut to length beats, with tlast on
  // last_beat (-1 for none).
  function automatic void push_odd(int length, int last_beat);
    if (next_frame >= frames_loaded) begin
      error($sformatf("frame %0d requested, file holds %0d", next_frame, frames_loaded));
      return;
    end
    enqueue(next_frame, length, last_beat);
    next_frame++;
  endfunction

  // Queue a frame of generated data (frame index -1).
  function automatic void push_generated(int length, int last_beat);
    enqueue(-1, length, last_beat);
  endfunction

  // Drop every queued beat and withdraw the one on the bus.
  function automatic void flush();
    queue_head    = queue_tail;
    beat          = 0;
    fire          = 1'b0;
    gap           = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endfunction

  function automatic void rewind();
    flush();
    next_frame  = 0;
    frames_sent = 0;
    beats_sent  = 0;
  endfunction

  function automatic bit idle();
    return queue_head == queue_tail;
  endfunction

  function automatic int beats_queued();
    int total;
    total = 0;
    for (int i = queue_head; i < queue_tail; i++)
      total += queue_length[i % MAX_QUEUE];
    return total - beat;
  endfunction

  function automatic logic [31:0] beat_data(int slot, int index);
    int frame;
    frame = queue_frame[slot % MAX_QUEUE];
    if (frame < 0)
      return pea_tb_pkg::mix(32'(slot * 4096 + index) ^ random_state);
    return beats[frame * 256 + index][31:0];
  endfunction

  // ==========================================================================
  // Beat engine
  // ==========================================================================
  // The handshake decided at one falling edge takes place at the next rising
  // edge, because s_axis_tready comes from a flop and holds until then.
  always @(negedge clk) begin
    if (fire) begin
      if (beat == 0)
        frame_start[frames_sent % MAX_QUEUE] = cycle;
      beats_sent++;
      last_beat_cycle = cycle;
      beat++;
      if (beat == queue_length[queue_head % MAX_QUEUE]) begin
        frame_end[frames_sent % MAX_QUEUE] = cycle;
        frames_sent++;
        queue_head++;
        beat = 0;
      end
      s_axis_tvalid = 1'b0;
    end
    fire = 1'b0;

    if (!rst_n) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid && queue_head != queue_tail) begin
      if (gap > 0) begin
        gap--;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beat_data(queue_head, beat);
        s_axis_tlast  = (beat == queue_last[queue_head % MAX_QUEUE]);
        if (pattern == RANDOM) begin
          random_state = pea_tb_pkg::next_random(random_state);
          if (random_state[4:0] == 0)
            gap = 16 + int'(random_state[10:5]);
          else if (random_state[5])
            gap = int'(random_state[7:6]);
        end
      end
    end

    if (!s_axis_tvalid) begin
      s_axis_tdata = '0;
      s_axis_tlast = 1'b0;
    end
    fire = s_axis_tvalid && (s_axis_tready === 1'b1);
  end

endmodule
