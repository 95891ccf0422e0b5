// Reset testbench for hzm_top

`timescale 1ns/1ps

module reset_sim_tb;

  localparam int CONTROLS = 9;
  localparam int RESET_CYCLES = 200;
  localparam int CHECK_IN_RESET = 16;
  localparam int PM_RESET_DELAY = 100;
  localparam int REGULATOR_CYCLES = 3;
  localparam int CYCLES_AFTER_ON = 600;
  localparam int TIMEOUT_CYCLES = 6000;

  // Clocks
  logic clk = 1'b0;
  logic pm_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk = !clk;
  always #5 scan_clk = !scan_clk;

  // Start pm_clk at an odd phase, since it is asynchronous to clk
  initial begin
    #3.3;
    forever #10 pm_clk = !pm_clk;
  end

  // Idle inputs
  logic         rst_n = 1'b0;
  logic         pm_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [255:0] req_data = '0;
  logic         res_ready = 1'b1;
  logic         axi_awready = 1'b1;
  logic         axi_wready = 1'b1;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_arready = 1'b1;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         pm_off_req = 1'b0;
  logic         pm_pwr_ack = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  // Outputs
  logic         req_ready;
  logic         res_valid;
  logic [15:0]  res_data;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         pm_off_ack;
  logic         pm_pwr_req;
  logic [23:0]  scan_out;

  hzm_top dut (.*);

  // Follow the supply request like a regulator
  // The acknowledge keeps its level while the request is unknown, so an unknown request shows at the port alone.
  int unsigned regulator_count = 0;

  always @(posedge pm_clk) begin
    if ((pm_pwr_req !== 1'b0 && pm_pwr_req !== 1'b1) || pm_pwr_req == pm_pwr_ack) begin
      regulator_count <= 0;
    end else if (regulator_count == REGULATOR_CYCLES - 1) begin
      regulator_count <= 0;
      pm_pwr_ack <= pm_pwr_req;
    end else begin
      regulator_count <= regulator_count + 1;
    end
  end

  // Control outputs
  logic [CONTROLS-1:0] control;
  string names [CONTROLS] = '{
    "req_ready", "res_valid", "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid",
    "axi_rready", "pm_off_ack", "pm_pwr_req"
  };

  assign control = {
    req_ready, res_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid,
    axi_rready, pm_off_ack, pm_pwr_req
  };

  int unsigned samples [CONTROLS];
  int unsigned unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int unsigned reset_unknown = 0;
  int unsigned start_unknown = 0;
  int unsigned cycle = 0;
  bit checking = 0;
  bit in_reset = 1;
  logic value;

  // Sample every control output mid-cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < CONTROLS; i++) begin
      value = control[CONTROLS - 1 - i];
      if (cycle == 0 && value !== 1'b0 && value !== 1'b1) begin
        start_unknown++;
      end
      if (checking) begin
        samples[i]++;
        if (value !== 1'b0 && value !== 1'b1) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
            if (in_reset) begin
              $display("unknown %s = %b at %0.1f ns, in reset", names[i], value, $realtime);
            end else begin
              $display("unknown %s = %b at %0.1f ns", names[i], value, $realtime);
            end
          end
          unknown[i]++;
          if (in_reset) begin
            reset_unknown++;
          end
        end
      end
    end
  end

  // Reset, release and power-up
  int unsigned release_cycle;
  int unsigned on_cycle;
  int unsigned total_unknown;
  int unsigned bad_outputs;
  bit powered_up;

  initial begin
    $display("hzm_top: both resets asserted, clocks running, inputs idle");
    repeat (CHECK_IN_RESET) @(negedge clk);
    $display("%0d of %0d control outputs unknown at the first falling edge of clk", start_unknown, CONTROLS);
    checking = 1;
    $display("checking control outputs from cycle %0d of reset", CHECK_IN_RESET);
    repeat (RESET_CYCLES - CHECK_IN_RESET) @(negedge clk);

    // Release the core reset, then the power-management reset
    rst_n = 1'b1;
    in_reset = 0;
    release_cycle = cycle;
    $display("rst_n released at %0.1f ns (cycle %0d)", $realtime, cycle);
    repeat (PM_RESET_DELAY) @(negedge clk);
    pm_rst_n = 1'b1;
    $display("pm_rst_n released at %0.1f ns", $realtime);

    // Wait for the banks to come on
    powered_up = 0;
    fork
      begin
        wait (pm_off_ack === 1'b1);
        $display("pm_off_ack rose at %0.1f ns, banks off", $realtime);
        wait (pm_pwr_req === 1'b1);
        $display("pm_pwr_req rose at %0.1f ns", $realtime);
        wait (pm_pwr_ack === 1'b1);
        $display("pm_pwr_ack rose at %0.1f ns", $realtime);
        wait (pm_off_ack === 1'b0);
        $display("pm_off_ack fell at %0.1f ns, banks on with clamps open", $realtime);
        powered_up = 1;
      end
      begin
        wait (cycle >= release_cycle + TIMEOUT_CYCLES);
      end
    join_any
    disable fork;
    on_cycle = cycle;
    if (powered_up) begin
      repeat (CYCLES_AFTER_ON) @(negedge clk);
    end

    // Report each output
    total_unknown = 0;
    bad_outputs = 0;
    $display("%-12s %8s %8s  %s", "output", "samples", "unknown", "first unknown");
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("%-12s %8d %8d  -", names[i], samples[i], unknown[i]);
      end else begin
        $display("%-12s %8d %8d  %0.1f ns", names[i], samples[i], unknown[i], first_unknown[i]);
        bad_outputs++;
      end
      total_unknown += unknown[i];
    end
    $display("checked %0d cycles in reset and %0d cycles from rst_n release, banks on at cycle %0d after it",
             RESET_CYCLES - CHECK_IN_RESET, cycle - release_cycle, on_cycle - release_cycle);
    if (!powered_up) begin
      $display("RESULT FAIL hzm_top: banks did not come on within %0d cycles", TIMEOUT_CYCLES);
    end else if (bad_outputs != 0) begin
      $display("RESULT FAIL hzm_top: %0d of %0d control outputs unknown, %0d unknown samples (%0d in reset)",
               bad_outputs, CONTROLS, total_unknown, reset_unknown);
    end else begin
      $display("RESULT PASS hzm_top: %0d control outputs known in every sample", CONTROLS);
    end
    $finish;
  end

endmodule
