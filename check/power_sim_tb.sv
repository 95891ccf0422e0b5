// Four-state power-sequence simulation

`timescale 1ps/1ps

`include "power_sim_ports.svh"

module power_sim_tb;

  // clocks, with the testbench's phases
  reg clk = 1'b0;
  reg pm_clk = 1'b0;
  reg scan_clk = 1'b0;

  initial
    forever #500 clk = ~clk;

  initial begin
    #3300;
    forever #10000 pm_clk = ~pm_clk;
  end

  initial
    forever #5000 scan_clk = ~scan_clk;

  // design ports
  reg          rst_n;
  reg          pm_rst_n;
  reg          pm_off_req;
  reg          pm_pwr_ack;
  reg          test_mode;
  reg          scan_en;
  reg  [23:0]  scan_in;
  reg          req_valid;
  reg  [255:0] req_data;
  reg          res_ready;
  reg          axi_awready;
  reg          axi_wready;
  reg  [5:0]   axi_bid;
  reg  [1:0]   axi_bresp;
  reg          axi_bvalid;
  reg          axi_arready;
  reg  [5:0]   axi_rid;
  reg  [255:0] axi_rdata;
  reg  [1:0]   axi_rresp;
  reg          axi_rlast;
  reg          axi_rvalid;
  wire         req_ready;
  wire         res_valid;
  wire [15:0]  res_data;
  wire [5:0]   axi_awid;
  wire [47:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_awvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [5:0]   axi_arid;
  wire [47:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         pm_off_ack;
  wire         pm_pwr_req;
  wire [23:0]  scan_out;

  hzm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .pm_clk(pm_clk),
    .pm_rst_n(pm_rst_n),
    .pm_off_req(pm_off_req),
    .pm_off_ack(pm_off_ack),
    .pm_pwr_req(pm_pwr_req),
    .pm_pwr_ack(pm_pwr_ack),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bank paths and clamp outputs of this netlist
  wire [84:0] clamp_out0;
  wire [84:0] clamp_out1;
  wire [84:0] clamp_out2;
  wire [84:0] clamp_out3;

  `include "power_sim_clamps.vh"

  // count cycles and failures
  integer cycle = 0;
  reg started = 1'b0;
  integer port_mismatches = 0;
  integer port_unknowns = 0;
  integer clamp_unknowns = 0;
  integer result_mismatches = 0;
  integer write_back_misses = 0;
  integer vector_errors = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  // print the first few failures of each kind
  string kinds [0:7];
  integer printed [0:7];
  integer kind_count = 0;

  task report(input string kind, input string text);
    integer slot;
    integer k;
    begin
      slot = -1;
      for (k = 0; k < kind_count; k = k + 1)
        if (kinds[k] == kind)
          slot = k;
      if (slot < 0 && kind_count < 8) begin
        slot = kind_count;
        kinds[slot] = kind;
        printed[slot] = 0;
        kind_count = kind_count + 1;
      end
      if (slot >= 0 && printed[slot] < 10)
        $display("[%0d] %0s at %0t ps: %0s", cycle, kind, $time, text);
      else if (slot >= 0 && printed[slot] == 10)
        $display("[%0d] further %0s failures are counted but not printed", cycle, kind);
      if (slot >= 0)
        printed[slot] = printed[slot] + 1;
    end
  endtask

  // Start checking once the start-up resets have acted on the synchronizers
  always @(posedge pm_rst_n)
    if (!started) begin
      started = 1'b1;
      $display("[%0d] start-up reset done, checks begin", cycle);
    end

  // replay the inputs
  // Inputs are applied 1 ps after their recorded time, so that changes made at a clock edge act after it, as they did in the testbench.
  reg [8*1024-1:0] input_path;
  reg [8*1024-1:0] expect_path;
  reg [`POWER_SIM_INPUT_BITS-1:0] input_vector;
  integer input_changes = 0;
  reg inputs_done = 1'b0;

  initial begin : replay_inputs
    integer file;
    integer count;
    reg [63:0] at;
    if (!$value$plusargs("inputs=%s", input_path) || !$value$plusargs("expect=%s", expect_path)) begin
      $display("ERROR: +inputs=FILE and +expect=FILE are required");
      vector_errors = vector_errors + 1;
      $finish;
    end
    file = $fopen(input_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %0s", input_path);
      vector_errors = vector_errors + 1;
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h\n", at, input_vector);
      if (count == 2) begin
        if (at + 1 > $time)
          #(at + 1 - $time);
        `POWER_SIM_INPUTS(power_sim_tb) = input_vector;
        input_changes = input_changes + 1;
      end else if (count != -1) begin
        report("VECTORS", "unreadable line in the input vectors");
        vector_errors = vector_errors + 1;
        $fclose(file);
        disable replay_inputs;
      end
    end
    $fclose(file);
    inputs_done = 1'b1;
  end

  // unpack the expected outputs
  reg [`POWER_SIM_OUTPUT_BITS-1:0] expected;
  reg          e_req_ready;
  reg          e_res_valid;
  reg  [15:0]  e_res_data;
  reg  [5:0]   e_axi_awid;
  reg  [47:0]  e_axi_awaddr;
  reg  [7:0]   e_axi_awlen;
  reg  [2:0]   e_axi_awsize;
  reg  [1:0]   e_axi_awburst;
  reg          e_axi_awvalid;
  reg  [255:0] e_axi_wdata;
  reg  [31:0]  e_axi_wstrb;
  reg          e_axi_wlast;
  reg          e_axi_wvalid;
  reg          e_axi_bready;
  reg  [5:0]   e_axi_arid;
  reg  [47:0]  e_axi_araddr;
  reg  [7:0]   e_axi_arlen;
  reg  [2:0]   e_axi_arsize;
  reg  [1:0]   e_axi_arburst;
  reg          e_axi_arvalid;
  reg          e_axi_rready;
  reg          e_pm_off_ack;
  reg          e_pm_pwr_req;
  reg  [23:0]  e_scan_out;
  reg          have_expected = 1'b0;

  always @(expected)
    {e_req_ready, e_res_valid, e_res_data,
     e_axi_awid, e_axi_awaddr, e_axi_awlen, e_axi_awsize, e_axi_awburst, e_axi_awvalid,
     e_axi_wdata, e_axi_wstrb, e_axi_wlast, e_axi_wvalid, e_axi_bready,
     e_axi_arid, e_axi_araddr, e_axi_arlen, e_axi_arsize, e_axi_arburst, e_axi_arvalid, e_axi_rready,
     e_pm_off_ack, e_pm_pwr_req, e_scan_out} = expected;

  // compare the ports at every falling clock edge
  // Handshake signals and the power-management outputs are compared in every cycle, payloads only while their valid is 1.
  integer compared_cycles = 0;

  task compare_bit(input string name, input actual, input wanted);
    if (actual !== wanted) begin
      if (actual !== 1'b0 && actual !== 1'b1) begin
        port_unknowns = port_unknowns + 1;
        report("PORT X", {name, " is unknown"});
      end else begin
        port_mismatches = port_mismatches + 1;
        report("PORT", $sformatf("%0s is %b, the testbench run gave %b", name, actual, wanted));
      end
    end
  endtask

  task compare_field(input string name, input [255:0] actual, input [255:0] wanted);
    if (actual !== wanted) begin
      if (^actual === 1'bx) begin
        port_unknowns = port_unknowns + 1;
        report("PORT X", {name, " holds unknown bits while valid"});
      end else begin
        port_mismatches = port_mismatches + 1;
        report("PORT", $sformatf("%0s is %0h, the testbench run gave %0h", name, actual, wanted));
      end
    end
  endtask

  always @(negedge clk) begin
    if (started && have_expected) begin
      compared_cycles = compared_cycles + 1;
      compare_bit("req_ready", req_ready, e_req_ready);
      compare_bit("res_valid", res_valid, e_res_valid);
      compare_bit("axi_awvalid", axi_awvalid, e_axi_awvalid);
      compare_bit("axi_wvalid", axi_wvalid, e_axi_wvalid);
      compare_bit("axi_bready", axi_bready, e_axi_bready);
      compare_bit("axi_arvalid", axi_arvalid, e_axi_arvalid);
      compare_bit("axi_rready", axi_rready, e_axi_rready);
      compare_bit("pm_off_ack", pm_off_ack, e_pm_off_ack);
      compare_bit("pm_pwr_req", pm_pwr_req, e_pm_pwr_req);
      compare_field("AXI constant fields", {axi_awlen, axi_awsize, axi_awburst, axi_wstrb, axi_wlast, axi_arlen, axi_arsize, axi_arburst},
                    {e_axi_awlen, e_axi_awsize, e_axi_awburst, e_axi_wstrb, e_axi_wlast, e_axi_arlen, e_axi_arsize, e_axi_arburst});
      if (e_res_valid === 1'b1)
        compare_field("res_data", res_data, e_res_data);
      if (e_axi_awvalid === 1'b1)
        compare_field("axi_awid/awaddr", {axi_awid, axi_awaddr}, {e_axi_awid, e_axi_awaddr});
      if (e_axi_wvalid === 1'b1)
        compare_field("axi_wdata", axi_wdata, e_axi_wdata);
      if (e_axi_arvalid === 1'b1)
        compare_field("axi_arid/araddr", {axi_arid, axi_araddr}, {e_axi_arid, e_axi_araddr});
    end
  end

  // count payload bits left unknown while their valid is 0
  // They are reported but not failed, because registers without reset hold unknowns until first loaded.
  integer idle_unknown_cycles = 0;

  always @(negedge clk)
    if (started && (^{res_data, axi_awid, axi_awaddr, axi_wdata, axi_arid, axi_araddr} === 1'bx))
      idle_unknown_cycles = idle_unknown_cycles + 1;

  // read the expected outputs, results and dirty lines
  integer results_checked = 0;
  integer results_exact = 0;
  integer results_relaxed = 0;
  reg expect_done = 1'b0;

  reg [42:0] dirty_key [0:4095];
  reg [255:0] dirty_data [0:4095];
  integer dirty_count = 0;
  integer power_downs_checked = 0;

  function tiles_match(input [15:0] value, input [15:0] wanted);
    integer tile;
    begin
      tiles_match = value[15:12] == wanted[15:12];
      for (tile = 0; tile < 4; tile = tile + 1)
        if (!(value[2 * tile +: 2] == wanted[2 * tile +: 2] && value[8 + tile] == wanted[8 + tile])
            && !(value[2 * tile +: 2] == 2'd0 && value[8 + tile] == 1'b0))
          tiles_match = 1'b0;
    end
  endfunction

  // Tolerances follow the testbench's: 0 exact, 1 while switching off, 2 while switching on, 3 per tile.
  task check_result(input [15:0] recorded, input [15:0] model_value, input integer tolerance);
    reg matched;
    begin
      results_checked = results_checked + 1;
      if (res_valid !== 1'b1 || res_ready !== 1'b1 || res_data !== recorded) begin
        result_mismatches = result_mismatches + 1;
        report("RESULT", $sformatf("result %0d is %h (valid %b ready %b), the testbench run gave %h",
                                   results_checked, res_data, res_valid, res_ready, recorded));
      end
      matched = res_data === model_value;
      if (matched)
        results_exact = results_exact + 1;
      else begin
        case (tolerance)
          1, 2: matched = res_data === 16'h0000;
          3: matched = tiles_match(res_data, model_value);
          default: matched = 1'b0;
        endcase
        if (matched)
          results_relaxed = results_relaxed + 1;
      end
      if (!matched) begin
        result_mismatches = result_mismatches + 1;
        report("RESULT", $sformatf("result %0d is %h, the reference model expects %h (tolerance %0d)",
                                   results_checked, res_data, model_value, tolerance));
      end
      if (results_checked % 1000 == 0)
        $display("[%0d] %0d results checked against the reference model", cycle, results_checked);
    end
  endtask

  initial begin : read_expected
    integer file;
    reg [8*256-1:0] line;
    reg [63:0] at;
    reg [`POWER_SIM_OUTPUT_BITS-1:0] vector;
    reg [15:0] recorded;
    reg [15:0] model_value;
    integer tolerance;
    reg [63:0] key;
    reg [255:0] data;
    integer count;
    #0;
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %0s", expect_path);
      vector_errors = vector_errors + 1;
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "O %d %h", at, vector) == 2) begin
        if (at > $time + 1)
          #(at - 1 - $time);
        expected = vector;
        have_expected = 1'b1;
      end else if ($sscanf(line, "R %d %h %h %d", at, recorded, model_value, tolerance) == 4) begin
        if (at + 100 > $time)
          #(at + 100 - $time);
        check_result(recorded, model_value, tolerance);
      end else if ($sscanf(line, "D %d %h %h", at, key, data) == 3) begin
        if (at > $time)
          #(at - $time);
        if (dirty_count < 4096) begin
          dirty_key[dirty_count] = key[42:0];
          dirty_data[dirty_count] = data;
        end
        dirty_count = dirty_count + 1;
      end else if ($sscanf(line, "P %d %d", at, count) == 2) begin
        if (at > $time)
          #(at - $time);
        $display("[%0d] pm_off_req raised with %0d dirty lines in the reference model", cycle, count);
        if (count != dirty_count || count > 4096) begin
          report("VECTORS", "the dirty-line list does not match its count");
          vector_errors = vector_errors + 1;
        end
      end else if ($sscanf(line, "E %d", at) == 1) begin
        if (at > $time)
          #(at - $time);
        expect_done = 1'b1;
      end else begin
        report("VECTORS", "unreadable line in the expected vectors");
        vector_errors = vector_errors + 1;
      end
    end
    $fclose(file);
    finish_run();
  end

  // track AXI writes at the ports
  // The n-th W beat belongs to the n-th AW, and B responses of one ID return in order. A core reset drops every write still open at both ends.
  reg [5:0] write_id [0:8191];
  reg [42:0] write_key [0:8191];
  reg [255:0] write_data [0:8191];
  reg [1:0] write_response [0:8191];
  reg write_address [0:8191];
  reg write_beat [0:8191];
  reg write_done [0:8191];
  reg write_lost [0:8191];
  integer aw_count = 0;
  integer w_count = 0;
  integer b_count = 0;
  integer writes_lost = 0;
  integer search;
  reg matched_write;

  initial
    for (search = 0; search < 8192; search = search + 1) begin
      write_address[search] = 1'b0;
      write_beat[search] = 1'b0;
      write_done[search] = 1'b0;
      write_lost[search] = 1'b0;
    end

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      for (search = 0; search < aw_count || search < w_count; search = search + 1)
        if (!write_done[search] && !write_lost[search]) begin
          write_lost[search] = 1'b1;
          writes_lost = writes_lost + 1;
        end
      if (aw_count < w_count)
        aw_count = w_count;
      else
        w_count = aw_count;
    end
    if (aw_count >= 8192 || w_count >= 8192) begin
      report("SETUP", "more than 8192 AXI writes, enlarge the write tables");
      vector_errors = vector_errors + 1;
      $finish;
    end
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      write_id[aw_count] = axi_awid;
      write_key[aw_count] = axi_awaddr[47:5];
      write_address[aw_count] = 1'b1;
      aw_count = aw_count + 1;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      write_data[w_count] = axi_wdata;
      write_beat[w_count] = 1'b1;
      w_count = w_count + 1;
    end
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      matched_write = 1'b0;
      for (search = 0; search < aw_count && !matched_write; search = search + 1)
        if (write_address[search] && write_beat[search] && !write_done[search] && !write_lost[search]
            && write_id[search] === axi_bid) begin
          write_done[search] = 1'b1;
          write_response[search] = axi_bresp;
          matched_write = 1'b1;
        end
      if (!matched_write) begin
        write_back_misses = write_back_misses + 1;
        report("WRITE-BACK", $sformatf("B response with ID %h matches no write", axi_bid));
      end
      b_count = b_count + 1;
    end
  end

  // check every dirty line before the supply request falls
  task check_write_backs;
    integer line;
    integer write;
    integer found;
    integer owed;
    integer missing;
    begin
      missing = 0;
      owed = 0;
      for (write = 0; write < aw_count || write < w_count; write = write + 1)
        if (!write_done[write] && !write_lost[write])
          owed = owed + 1;
      if (owed > 0) begin
        write_back_misses = write_back_misses + 1;
        report("WRITE-BACK", $sformatf("pm_pwr_req fell with %0d writes still open (%0d AW, %0d W, %0d B, %0d dropped by rst_n)",
                                       owed, aw_count, w_count, b_count, writes_lost));
      end
      for (line = 0; line < dirty_count && line < 4096; line = line + 1) begin
        found = -1;
        for (write = 0; write < aw_count; write = write + 1)
          if (write_key[write] === dirty_key[line] && write_done[write] && !write_lost[write])
            found = write;
        if (found < 0) begin
          write_back_misses = write_back_misses + 1;
          missing = missing + 1;
          report("DIRTY LINE", $sformatf("line %h has no completed write-back when pm_pwr_req falls", {dirty_key[line], 5'b0}));
        end else if (write_data[found] !== dirty_data[line] || write_response[found] !== 2'b00) begin
          write_back_misses = write_back_misses + 1;
          missing = missing + 1;
          report("DIRTY LINE", $sformatf("last write-back of line %h holds other data than the reference model or failed", {dirty_key[line], 5'b0}));
        end
      end
      $display("[%0d] pm_pwr_req fell: %0d of %0d dirty lines written back, %0d writes open, %0d B responses so far",
               cycle, dirty_count - missing, dirty_count, owed, b_count);
      power_downs_checked = power_downs_checked + 1;
      dirty_count = 0;
    end
  endtask

  always @(negedge pm_pwr_req)
    if (started && pm_rst_n === 1'b1)
      check_write_backs();
    else if (started)
      dirty_count = 0;

  // switch the bank supply
  // The banks count as unpowered from pm_pwr_ack low, or from 10 ns after pm_pwr_req falls if that is earlier, until pm_pwr_ack is high again.
  reg supply_off = 1'b1;
  integer corrupted_bits;
  integer power_cycles = 0;

  task corrupt_banks;
    begin
      corrupted_bits = $power_sim_corrupt(`POWER_SIM_BANK_SCOPE0)
                     + $power_sim_corrupt(`POWER_SIM_BANK_SCOPE1)
                     + $power_sim_corrupt(`POWER_SIM_BANK_SCOPE2)
                     + $power_sim_corrupt(`POWER_SIM_BANK_SCOPE3);
      if (corrupted_bits < 4 * 1000) begin
        report("SETUP", "too few bank state bits were found to corrupt");
        vector_errors = vector_errors + 1;
      end
    end
  endtask

  task power_down_banks;
    begin
      supply_off = 1'b1;
      `POWER_SIM_FORCE_BANK0
      `POWER_SIM_FORCE_BANK1
      `POWER_SIM_FORCE_BANK2
      `POWER_SIM_FORCE_BANK3
      corrupt_banks();
      $display("[%0d] VDD_HZ off: bank outputs forced unknown, %0d state bits set unknown", cycle, corrupted_bits);
    end
  endtask

  // Set the state unknown again as the supply returns, since a bank clock that was unknown while off may have loaded it.
  task power_up_banks;
    begin
      corrupt_banks();
      supply_off = 1'b0;
      `POWER_SIM_RELEASE_BANK0
      `POWER_SIM_RELEASE_BANK1
      `POWER_SIM_RELEASE_BANK2
      `POWER_SIM_RELEASE_BANK3
      power_cycles = power_cycles + 1;
      $display("[%0d] VDD_HZ on: bank outputs released, %0d state bits unknown", cycle, corrupted_bits);
    end
  endtask

  initial begin : supply
    #0;
    power_down_banks();
    forever begin
      wait (pm_pwr_ack === 1'b1);
      power_up_banks();
      wait (pm_pwr_ack !== 1'b1 || pm_pwr_req !== 1'b1);
      if (pm_pwr_ack === 1'b1) begin
        fork
          #10000;
          wait (pm_pwr_ack !== 1'b1);
        join_any
        disable fork;
      end
      power_down_banks();
      wait (pm_pwr_ack !== 1'b1);
    end
  end

  // report power-management events
  always @(pm_off_req)
    if (started)
      $display("[%0d] pm_off_req %b", cycle, pm_off_req);

  always @(pm_off_ack)
    if (started)
      $display("[%0d] pm_off_ack %b", cycle, pm_off_ack);

  always @(pm_pwr_req)
    if (started)
      $display("[%0d] pm_pwr_req %b", cycle, pm_pwr_req);

  integer pm_resets = 0;
  integer core_resets = 0;
  integer results_before_pm_reset = 0;

  always @(pm_rst_n)
    if (started) begin
      $display("[%0d] pm_rst_n %b", cycle, pm_rst_n);
      if (pm_rst_n === 1'b0) begin
        if (pm_resets == 0)
          results_before_pm_reset = results_checked;
        pm_resets = pm_resets + 1;
      end
    end

  // drop the dirty lines that a core reset loses
  // rst_n empties the banks without a write-back, so a line owed since pm_off_req is no longer owed once a reset comes
  // before its last write-back has completed with the reference model's data. Lines already written back stay checked.
  task drop_lost_lines;
    integer line;
    integer write;
    integer found;
    integer kept;
    begin
      kept = 0;
      for (line = 0; line < dirty_count && line < 4096; line = line + 1) begin
        found = -1;
        for (write = 0; write < aw_count; write = write + 1)
          if (write_key[write] === dirty_key[line] && write_done[write] && !write_lost[write])
            found = write;
        if (found >= 0 && write_data[found] === dirty_data[line] && write_response[found] === 2'b00) begin
          dirty_key[kept] = dirty_key[line];
          dirty_data[kept] = dirty_data[line];
          kept = kept + 1;
        end
      end
      if (dirty_count > kept)
        $display("[%0d] rst_n: %0d of %0d dirty lines dropped before their write-back", cycle, dirty_count - kept,
                 dirty_count);
      dirty_count = kept;
    end
  endtask

  always @(rst_n)
    if (started) begin
      $display("[%0d] rst_n %b", cycle, rst_n);
      if (rst_n === 1'b0) begin
        core_resets = core_resets + 1;
        drop_lost_lines();
      end
    end

  // check every clamp output
  // While VDD_HZ is off every clamp output must be 0. Otherwise a valid or credit must be known, and a payload bit may be unknown only while its valid is 0.
  task check_clamps(input integer bank, input [84:0] value);
    reg allowed;
    integer bit_number;
    begin
      if (started && ^value === 1'bx || started && supply_off && value !== 85'd0) begin
        for (bit_number = 0; bit_number < 85; bit_number = bit_number + 1) begin
          if (supply_off)
            allowed = value[bit_number] === 1'b0;
          else if (value[bit_number] === 1'b0 || value[bit_number] === 1'b1)
            allowed = 1'b1;
          else if (bit_number >= 77 && bit_number <= 82 || bit_number >= 72 && bit_number <= 75)
            allowed = value[83] === 1'b0 && value[76] === 1'b0;
          else if (bit_number >= 5 && bit_number <= 70)
            allowed = value[71] === 1'b0;
          else if (bit_number <= 3)
            allowed = scan_en === 1'b0;
          else
            allowed = 1'b0;
          if (!allowed) begin
            clamp_unknowns = clamp_unknowns + 1;
            report("CLAMP", $sformatf("bank %0d clamp output bit %0d is %b with VDD_HZ %0s", bank, bit_number,
                                      value[bit_number], supply_off ? "off" : "on"));
          end
        end
      end
    end
  endtask

  // Settle 1 ps after each change, because zero-delay gates can pass an unknown for an instant.
  always @(clamp_out0 or supply_off) begin
    #1;
    check_clamps(0, clamp_out0);
  end

  always @(clamp_out1 or supply_off) begin
    #1;
    check_clamps(1, clamp_out1);
  end

  always @(clamp_out2 or supply_off) begin
    #1;
    check_clamps(2, clamp_out2);
  end

  always @(clamp_out3 or supply_off) begin
    #1;
    check_clamps(3, clamp_out3);
  end

  always @(negedge clk) begin
    check_clamps(0, clamp_out0);
    check_clamps(1, clamp_out1);
    check_clamps(2, clamp_out2);
    check_clamps(3, clamp_out3);
  end

  // summarize
  task finish_run;
    integer failures;
    begin
      if (!expect_done || !inputs_done) begin
        report("VECTORS", "the vectors ended before the recorded run did");
        vector_errors = vector_errors + 1;
      end
      if (power_downs_checked == 0) begin
        report("SETUP", "no power-down reached pm_pwr_req");
        vector_errors = vector_errors + 1;
      end
      failures = port_mismatches + port_unknowns + clamp_unknowns + result_mismatches + write_back_misses + vector_errors;
      $display("[%0d] %0d input changes replayed, %0d cycles compared, %0d supply cycles", cycle, input_changes,
               compared_cycles, power_cycles);
      $display("[%0d] %0d cycles with a payload port unknown while its valid was 0", cycle, idle_unknown_cycles);
      if (pm_resets > 0)
        $display("[%0d] %0d pm_rst_n and %0d rst_n pulses, %0d results checked after the first pm_rst_n", cycle, pm_resets,
                 core_resets, results_checked - results_before_pm_reset);
      $display("[%0d] %0d results checked (%0d exact, %0d within the testbench's tolerance), %0d power-downs with %0d write-backs",
               cycle, results_checked, results_exact, results_relaxed, power_downs_checked, b_count);
      $display("SIM %0s results=%0d port_mismatches=%0d port_unknowns=%0d clamp_unknowns=%0d result_mismatches=%0d write_back_misses=%0d vector_errors=%0d",
               failures == 0 ? "PASS" : "FAIL", results_checked, port_mismatches, port_unknowns, clamp_unknowns,
               result_mismatches, write_back_misses, vector_errors);
      $finish;
    end
  endtask

endmodule
