// Reset synchronizer

module hzm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  input  logic test_mode,
  output logic q
);

  logic first;
  logic second;

  // Clear both stages at once and release through them
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  // Pass the pin in test mode
  // Both stages stay out of the scan chains, so the tester drives the internal reset from the pin instead.
  assign q = test_mode ? reset_n : second;

endmodule
