// Reset testbench for hzm_bank

`timescale 1ns/1ps

module reset_sim_bank_tb;

  localparam int CONTROLS = 5;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_IN_RESET = 8;
  localparam int CYCLES_AFTER_RELEASE = 800;

  // Clock
  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Idle inputs
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_flush = 1'b0;
  logic [5:0]  req_seq = '0;
  logic [1:0]  req_surface = '0;
  logic [35:0] req_tag = '0;
  logic [4:0]  req_set = '0;
  logic [1:0]  req_entry = '0;
  logic [2:0]  req_depth_func = '0;
  logic [2:0]  req_stencil_func = '0;
  logic        req_update = 1'b0;
  logic        req_full = 1'b0;
  logic [3:0]  req_flush_mask = '0;
  logic [23:0] req_min = '0;
  logic [23:0] req_max = '0;
  logic [7:0]  req_stencil_ref = '0;
  logic        lb_credit = 1'b0;
  logic        fb_valid = 1'b0;
  logic [3:0]  fb_slot = '0;
  logic        fb_error = 1'b0;
  logic [63:0] fb_data = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;

  // Outputs
  logic        req_credit;
  logic        res_valid;
  logic [5:0]  res_seq;
  logic        res_flush;
  logic [1:0]  res_outcome;
  logic        res_updated;
  logic        res_skipped;
  logic        lb_valid;
  logic [1:0]  lb_kind;
  logic [63:0] lb_data;
  logic        fb_credit;
  logic [3:0]  scan_out;

  hzm_bank dut (.*);

  // Control outputs
  logic [CONTROLS-1:0] control;
  string names [CONTROLS] = '{"req_credit", "res_valid", "res_flush", "lb_valid", "fb_credit"};

  assign control = {req_credit, res_valid, res_flush, lb_valid, fb_credit};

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

  // Reset and release
  int unsigned release_cycle;
  int unsigned total_unknown;
  int unsigned bad_outputs;

  initial begin
    $display("hzm_bank: rst_n asserted, clock running, inputs idle");
    repeat (CHECK_IN_RESET) @(negedge clk);
    $display("%0d of %0d control outputs unknown at the first falling edge of clk", start_unknown, CONTROLS);
    checking = 1;
    $display("checking control outputs from cycle %0d of reset", CHECK_IN_RESET);
    repeat (RESET_CYCLES - CHECK_IN_RESET) @(negedge clk);

    // Release the reset
    rst_n = 1'b1;
    in_reset = 0;
    release_cycle = cycle;
    $display("rst_n released at %0.1f ns (cycle %0d)", $realtime, cycle);
    repeat (CYCLES_AFTER_RELEASE) @(negedge clk);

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
    $display("checked %0d cycles in reset and %0d cycles from rst_n release",
             RESET_CYCLES - CHECK_IN_RESET, cycle - release_cycle);
    if (bad_outputs != 0) begin
      $display("RESULT FAIL hzm_bank: %0d of %0d control outputs unknown, %0d unknown samples (%0d in reset)",
               bad_outputs, CONTROLS, total_unknown, reset_unknown);
    end else begin
      $display("RESULT PASS hzm_bank: %0d control outputs known in every sample", CONTROLS);
    end
    $finish;
  end

endmodule
