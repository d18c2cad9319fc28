// ============================================================================
// scan_tb.sv
// Shift test of every scan chain of a level
// ============================================================================

`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP pea_tile
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  // Each phase is longer than the longest chain that the run can measure
  localparam int WINDOW = 2048;
  localparam int PHASES = 5;
  localparam int CYCLES = WINDOW * PHASES;

  // ==========================================================================
  // Level under test
  // ==========================================================================
  logic              clock;
  logic              reset_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Inputs outside the scan ports are left open, so that a chain which
  // passes through functional logic shows up as X.
  `SCAN_TOP dut (
    .clk       (clock),
    .rst_n     (reset_n),
`ifdef SCAN_APB_CLOCK
    .pclk      (clock),
    .presetn   (reset_n),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  logic [CHAINS-1:0] applied  [CYCLES];
  logic [CHAINS-1:0] captured [CYCLES];
  int                expected [CHAINS];
  int                max_length;
  real               period;

  // Phases: flush with 0, walking 1, alternating, pseudo-random, walking 0
  function automatic logic pattern(int chain, int cycle, ref logic [15:0] lfsr);
    int phase;
    int offset;
    phase  = cycle / WINDOW;
    offset = cycle % WINDOW;
    case (phase)
      0:       return 1'b0;
      1:       return offset == 0;
      2:       return offset[0] ^ chain[0];
      3: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
      end
      default: return offset != WINDOW / 2;
    endcase
  endfunction

  function automatic void read_lengths();
    string text;
    string item;
    int    chain;
    for (int c = 0; c < CHAINS; c++)
      expected[c] = -1;
    if (!$value$plusargs("lengths=%s", text))
      return;
    chain = 0;
    item  = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (chain < CHAINS)
          expected[chain] = item.atoi();
        chain++;
        item = "";
      end else begin
        item = {item, text.substr(i, i)};
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  initial begin
    logic [15:0] lfsr [CHAINS];
    int          errors;
    int          length;
    int          mismatches;
    int          first_bad;
    string       verdict;

    if (!$value$plusargs("period_ns=%f", period))
      period = 40.0;
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 800;
    read_lengths();
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1357);

    clock     = 1'b0;
    reset_n   = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    // Inputs change half a period before the rising edge and outputs are
    // read a quarter period before it, so a bare wire reads as length 0.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        applied[cycle][c] = pattern(c, cycle, lfsr[c]);
      scan_in = applied[cycle];
      #(period / 4.0);
      captured[cycle] = scan_out;
      #(period / 4.0);
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
    end

    // ========================================================================
    // Compare
    // ========================================================================
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = -1;
      for (int cycle = WINDOW; cycle < 2 * WINDOW; cycle++) begin
        if (captured[cycle][c] !== 1'b0) begin
          if (captured[cycle][c] === 1'b1)
            length = cycle - WINDOW;
          break;
        end
      end

      mismatches = 0;
      first_bad  = -1;
      if (length >= 0) begin
        for (int cycle = WINDOW + length; cycle < CYCLES; cycle++) begin
          if (captured[cycle][c] !== applied[cycle - length][c]) begin
            mismatches++;
            if (first_bad < 0)
              first_bad = cycle;
          end
        end
      end

      if (length < 0)
        verdict = "broken";
      else if (mismatches != 0)
        verdict = "corrupt";
      else if (expected[c] >= 0 && length != expected[c])
        verdict = "length";
      else if (length > max_length)
        verdict = "long";
      else
        verdict = "pass";
      if (verdict != "pass")
        errors++;

      $display("SCAN chain %0d length %0d expected %0d %s", c, length, expected[c], verdict);
      if (length < 0)
        $display("SCAN chain %0d: no walking 1 within %0d cycles, output %b", c, WINDOW,
                 captured[2 * WINDOW - 1][c]);
      if (mismatches != 0)
        $display("SCAN chain %0d: %0d bits differ, first at cycle %0d", c, mismatches, first_bad);
    end

    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
