// Core side of the power sequence

module hzm_pm_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pm_rst_n,
  input  logic sequencer_rst_n,
  input  logic test_mode,

  input  logic clock_request,
  input  logic reset_request,
  input  logic clamp_request,
  input  logic drain_request,
  output logic clock_ack,
  output logic reset_ack,
  output logic clamp_ack,

  input  logic miss_seen,
  input  logic drain_finished,

  output logic bank_clock_enable,
  output logic bank_reset,
  output logic clamp_open,
  output logic drain,
  output logic hold,
  output logic banks_alive,
  output logic stale_all
);

  logic clock_sync;
  logic reset_sync;
  logic clamp_sync;
  logic drain_sync;
  logic pm_rst_n_sync;
  logic clamp_applied;
  logic pm_rst_n_applied;
  logic lost;
  logic lines_held;

  // Synchronize the sequencer's requests
  hzm_sync u_sync_clock (.clk(clk), .d(clock_request), .q(clock_sync));
  hzm_sync u_sync_reset (.clk(clk), .d(reset_request), .q(reset_sync));
  hzm_sync u_sync_clamp (.clk(clk), .d(clamp_request), .q(clamp_sync));
  hzm_sync u_sync_drain (.clk(clk), .d(drain_request), .q(drain_sync));

  // Synchronize the power-management reset
  // pm_rst_n clears this copy at once, and the copy is released only after the sequencer's own reset. By then the
  // sequencer has dropped its clamp request, so the clamps cannot reopen on a request from before the reset.
  hzm_reset_sync u_sync_pm_reset (
    .clk(clk),
    .reset_n(pm_rst_n),
    .d(sequencer_rst_n),
    .test_mode(test_mode),
    .q(pm_rst_n_sync)
  );

  // Apply each control and return it as the acknowledge
  assign bank_clock_enable = clock_sync;
  assign bank_reset = reset_sync;
  assign drain = drain_sync;
  assign clock_ack = clock_sync;
  assign reset_ack = reset_sync;

  // Request the clamp state from the bank ports
  // Each bank port registers clamp_open beside its clamps. The synchronized reset forces it low, so a
  // power-management reset cuts every bank output at one edge of clk.
  assign clamp_open = clamp_sync && pm_rst_n_sync;

  // Follow the clamp registers of the bank ports
  // clamp_applied takes clamp_open at the same edge as the register in each bank port, so the acknowledge never
  // runs ahead of a clamp. The reset is delayed by the same cycle, so a hold starts one cycle after the clamps close.
  always_ff @(posedge clk) begin
    clamp_applied <= clamp_open;
    pm_rst_n_applied <= pm_rst_n_sync;
  end

  assign clamp_ack = clamp_applied;

  // Hold the banks from a power-management reset until their own reset is applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (!pm_rst_n_applied) begin
      lost <= 1'b1;
    end else if (reset_sync) begin
      lost <= 1'b0;
    end
  end

  assign hold = lost || reset_sync;

  // Show when the banks can take requests
  // The drain request leaves this high, because the dispatch places the power-down cut in request order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_alive <= 1'b0;
    end else begin
      banks_alive <= clamp_applied && !hold;
    end
  end

  // Track lines held
  // A power-management reset loses every dirty line, so all surfaces go stale if the banks held any.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= 1'b0;
    end else if (reset_sync || drain_finished) begin
      lines_held <= 1'b0;
    end else if (miss_seen && !hold) begin
      lines_held <= 1'b1;
    end
  end

  assign stale_all = lines_held && (lost || !pm_rst_n_applied);

endmodule
