// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4000
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WALK = 32;
  localparam int PAIRS = 64;
  localparam int STREAM = 2 * WALK + PAIRS;
  localparam int SETTLE = 16;

  initial clock = 1'b0;
  always #5 clock = !clock;

  // Stream of each chain
  // A walking one, 0011 pairs and a walking zero, each placed by the chain's index, so that two chains that
  // swapped or merged never give the same stream.
  function automatic logic stream_bit(int chain, int position);
    if (position < 0 || position >= STREAM) begin
      return 1'b0;
    end else if (position < WALK) begin
      return position == chain % WALK;
    end else if (position < WALK + PAIRS) begin
      return (position - WALK + chain) % 4 >= 2;
    end else begin
      return position - WALK - PAIRS != chain % WALK;
    end
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  int unsigned known_from [CHAINS];
  logic        steady [CHAINS];
  int          length [CHAINS];
  int unsigned compared [CHAINS];
  int          last_position [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned edges;
  int unsigned longest;
  int unsigned failed;
  bit          all_known;
  logic        expected;
  string       status;

  initial begin
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      known_from[c] = 0;
      length[c] = -1;
      compared[c] = 0;
      last_position[c] = -1;
      mismatches[c] = 0;
      unknown[c] = 0;
    end

    // Flush zeros until every scan output has been known for a while
    $display("flushing %0d chains with zeros", CHAINS);
    edges = 0;
    all_known = 0;
    while (!all_known && edges < MAX_LENGTH) begin
      @(posedge clock);
      edges++;
      @(negedge clock);
      all_known = 1;
      for (int c = 0; c < CHAINS; c++) begin
        if (!known(scan_out[c])) begin
          known_from[c] = 0;
        end else if (known_from[c] == 0) begin
          known_from[c] = edges;
        end
        if (known_from[c] == 0 || edges - known_from[c] < SETTLE) begin
          all_known = 0;
        end
      end
      if (edges % 500 == 0) begin
        $display("  %0d shifts", edges);
      end
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      steady[c] = scan_out[c];
      if (known_from[c] > longest) begin
        longest = known_from[c];
      end
    end
    $display("flushed after %0d shifts, last scan output known after %0d", edges, longest);

    // Shift the stream and check each output against it
    // Once a chain's walking one appears, its length and polarity are known, and every later bit is compared.
    $display("shifting %0d stream bits through every chain", STREAM);
    for (int n = 1; n <= STREAM + WALK + longest + SETTLE; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_bit(c, n - 1);
      end
      @(posedge clock);
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (!known(scan_out[c])) begin
          unknown[c]++;
          continue;
        end
        if (length[c] < 0) begin
          if (scan_out[c] !== steady[c]) begin
            length[c] = n - c % WALK;
          end else begin
            continue;
          end
        end
        expected = stream_bit(c, n - length[c]) ^ steady[c];
        compared[c]++;
        last_position[c] = n - length[c];
        if (scan_out[c] !== expected) begin
          if (mismatches[c] == 0) begin
            $display("  chain %0d: first mismatch at stream bit %0d, got %b", c, n - length[c], scan_out[c]);
          end
          mismatches[c]++;
        end
      end
      if (n % 500 == 0) begin
        $display("  %0d shifts", n);
      end
    end

    // Report each chain
    failed = 0;
    $display("%-9s %7s %7s %9s %9s %11s %8s  %s", "chain", "length", "known", "inverted", "compared", "mismatches",
             "unknown", "status");
    for (int c = 0; c < CHAINS; c++) begin
      if (known_from[c] == 0) begin
        status = "FAIL unknown after flush";
      end else if (length[c] < 1) begin
        status = "FAIL no stream seen";
      end else if (mismatches[c] != 0) begin
        status = "FAIL mismatches";
      end else if (unknown[c] != 0) begin
        status = "FAIL unknown after load";
      end else if (last_position[c] < STREAM) begin
        status = "FAIL stream not seen whole";
      end else begin
        status = "PASS";
      end
      if (status != "PASS") begin
        failed++;
      end
      $display("CHAIN %-3d %7d %7d %9b %9d %11d %8d  %s", c, length[c], known_from[c], steady[c] === 1'b1, compared[c],
               mismatches[c], unknown[c], status);
    end
    if (failed == 0) begin
      $display("RESULT PASS %0d chains", CHAINS);
    end else begin
      $display("RESULT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

module scan_shift_bank_tb;

  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;

  // Functional inputs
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

  // Functional outputs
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

  hzm_bank dut (.*);

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module scan_shift_top_tb;

  logic         scan_clk;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic         clk = 1'b0;
  logic         pm_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pm_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;

  // Functional inputs
  logic         req_valid = 1'b0;
  logic [255:0] req_data = '0;
  logic         res_ready = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_arready = 1'b0;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic         pm_off_req = 1'b0;
  logic         pm_pwr_ack = 1'b1;

  // Functional outputs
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

  hzm_top dut (.*);

  scan_shift_driver #(.CHAINS(24)) u_driver (
    .clock(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
