// Power simulation vector recorder

`include "power_sim_ports.svh"

module power_sim_record;

  // Count time in picoseconds, so that $time needs no scaling
  timeunit 1ps;
  timeprecision 1ps;

  hzm_tb bench ();

  int inputs_file;
  int expect_file;
  logic [`POWER_SIM_INPUT_BITS-1:0] inputs;
  logic [`POWER_SIM_OUTPUT_BITS-1:0] outputs;
  logic [`POWER_SIM_OUTPUT_BITS-1:0] outputs_written;
  bit outputs_started = 0;

  // open the vector files
  initial begin
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix))
      prefix = "power";
    inputs_file = $fopen({prefix, ".in"}, "w");
    expect_file = $fopen({prefix, ".exp"}, "w");
    if (inputs_file == 0 || expect_file == 0) begin
      $display("RECORD FAIL: cannot write the vector files %s.in and %s.exp", prefix, prefix);
      $finish;
    end
  end

  final begin
    $fwrite(expect_file, "E %0d\n", $time);
    $fclose(inputs_file);
    $fclose(expect_file);
  end

  // write every input change
  assign inputs = `POWER_SIM_INPUTS(bench);

  always @(inputs)
    $fwrite(inputs_file, "%0d %h\n", $time, inputs);

  // write the outputs seen at each falling clock edge when they change
  // Each result taken at the next rising edge follows with the model's answer, in the same block to keep the file in time order.
  assign outputs = `POWER_SIM_OUTPUTS(bench);

  always @(negedge bench.clk) begin
    if (!outputs_started || outputs !== outputs_written) begin
      $fwrite(expect_file, "O %0d %h\n", $time, outputs);
      outputs_written = outputs;
      outputs_started = 1;
    end
    if (bench.rst_n && bench.res_valid && bench.res_ready && bench.u_checker.expected.size() > 0)
      $fwrite(expect_file, "R %0d %h %h %0d\n", $time, bench.res_data,
              bench.u_checker.expected[0].value, int'(bench.u_checker.expected[0].tolerance));
  end

  // write the model's dirty lines when the banks are asked to switch off
  always @(posedge bench.pm_off_req) begin
    foreach (bench.model.dirty[key])
      $fwrite(expect_file, "D %0d %h %h\n", $time, key, bench.model.truth[key]);
    $fwrite(expect_file, "P %0d %0d\n", $time, bench.model.dirty.num());
  end

endmodule
