// VDD_HZ regulator model

module hzm_regulator (
  input  logic pm_pwr_req,
  output logic pm_pwr_ack
);

  // set switching times in ns
  real rise_ns = 150.0;
  real fall_ns = 120.0;

  realtime changed_at = 0.0;
  int unsigned rises = 0;
  int unsigned falls = 0;

  initial
    pm_pwr_ack = 0;

  // check the request against the acknowledge
  always @(pm_pwr_req) begin
    changed_at = $realtime;
    if (pm_pwr_req === 1'b1 && pm_pwr_ack) begin
      $display("BENCH FAIL: regulator at %0t: pm_pwr_req rose while pm_pwr_ack was still high", $realtime);
      $finish;
    end
  end

  // follow the request after the switching time
  always begin
    #1.0;
    if (pm_pwr_req === 1'b1 && !pm_pwr_ack && $realtime - changed_at >= rise_ns) begin
      pm_pwr_ack = 1;
      rises++;
    end
    if (pm_pwr_req !== 1'b1 && pm_pwr_ack && $realtime - changed_at >= fall_ns) begin
      pm_pwr_ack = 0;
      falls++;
    end
  end

endmodule
