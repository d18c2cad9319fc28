// ============================================================================
// pea_rstsync.sv
// Reset synchronizer with test bypass
// ============================================================================

module pea_rstsync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test bypass
  // A kit mux keeps the bypass as one cell, so rst_n reaches nothing but the
  // mux data pin and the synchronizer while test_mode is 0.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
