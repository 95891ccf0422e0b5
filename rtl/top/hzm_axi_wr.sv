// AXI write-back unit

module hzm_axi_wr
  import hzm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  input  logic [3:0]   line_valid,
  input  logic [1:0]   line_kind [4],
  input  logic [63:0]  line_data [4],
  output logic [3:0]   line_pop,
  input  logic [3:0]   line_arrive_address,

  input  logic [35:0]  miss_tag [4],
  input  logic [4:0]   miss_set [4],
  output logic [3:0]   miss_blocked,
  output logic [3:0]   miss_failed,

  output logic [3:0]   write_complete,
  output logic [3:0]   write_outstanding_next [4],
  output logic [3:0]   stale_set,
  output logic         error_set,

  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  // Only the bank field of BID and the error bit of BRESP carry meaning here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int PENDING = 4;
  localparam int STAGED = 16;

  // Pending write-back table, one in-order queue a bank
  logic [40:0]  pending_line [4][PENDING];
  logic [1:0]   pending_surface [4][PENDING];
  logic [3:0]   pending_valid [4];
  logic [1:0]   pending_head [4];
  logic [1:0]   pending_issue [4];
  logic [1:0]   pending_tail [4];
  logic [2:0]   pending_count [4];
  logic [3:0]   outstanding [4];

  // Assembly registers
  logic [255:0] assembly [4];
  logic [3:0]   assembling;
  logic [3:0]   assembled;
  logic [1:0]   beat [4];

  // Staging queue in the SRAM
  // Only 16 of its 64 lines are used, since the table allows four write-backs a bank.
  logic [1:0]   staged_bank [STAGED];
  logic [3:0]   staged_write;
  logic [3:0]   staged_read;
  logic [4:0]   staged_count;
  logic         read_pending;
  logic [1:0]   read_bank;

  // Response capture
  logic         response_valid;
  logic [1:0]   response_bank;
  logic         response_error;
  logic         ready_b;

  // Arbitration
  logic [1:0]   turn;
  logic         grant;
  logic [1:0]   grant_bank;
  logic         slots;
  logic         can_read;
  logic         do_read;
  logic         do_direct;
  logic         do_stage;
  logic         push;
  logic [1:0]   push_bank;
  logic [255:0] push_data;
  logic [255:0] ram_read_data;
  logic [1:0]   aw_free;
  logic [1:0]   w_free;
  logic [3:0]   accept_address;
  logic [3:0]   accept_data;
  logic [3:0]   discard;
  logic [3:0]   issue;
  logic         axi_awvalid_raw;
  logic         axi_wvalid_raw;

  // Take line-bus beats of write-backs
  for (genvar b = 0; b < 4; b++) begin : g_take
    assign accept_address[b] = line_valid[b] && line_kind[b] == LB_WB_ADDR && !hold
                               && !assembling[b] && !assembled[b] && pending_count[b] != 3'(PENDING);
    assign accept_data[b] = line_valid[b] && line_kind[b] == LB_WB_DATA && !hold && assembling[b];
    assign line_pop[b] = accept_address[b] || accept_data[b];
    assign discard[b] = hold && assembling[b];
  end

  // Hold a read of any line that has a write-back pending
  // Tell the read unit when the write that holds its read fails, since memory then keeps the line from before it.
  for (genvar b = 0; b < 4; b++) begin : g_match
    logic [PENDING-1:0] hit;

    for (genvar e = 0; e < PENDING; e++) begin : g_entry
      assign hit[e] = pending_valid[b][e] && pending_line[b][e] == {miss_tag[b], miss_set[b]};
    end

    assign miss_blocked[b] = hit != '0;
    assign miss_failed[b] = response_valid && response_error && response_bank == 2'(b) && hit[pending_head[b]];
  end

  // Pick the issue source
  // A line goes straight to W only while the staging queue is empty, to keep each bank's writes in order.
  assign slots = aw_free != 2'd0 && w_free != 2'd0 && !(read_pending && (aw_free == 2'd1 || w_free == 2'd1));
  assign can_read = staged_count != 5'd0 && slots;
  assign do_read = can_read;

  always_comb begin
    grant = 1'b0;
    grant_bank = turn;
    for (int i = 0; i < 4; i++) begin
      if (!grant && assembled[2'(turn + 2'(i))]) begin
        grant = 1'b1;
        grant_bank = 2'(turn + 2'(i));
      end
    end
  end

  assign do_direct = grant && !do_read && !read_pending && staged_count == 5'd0 && slots;
  assign do_stage = grant && !do_read && !do_direct && staged_count != 5'(STAGED);

  // Push to AW and W
  assign push = read_pending || do_direct;
  assign push_bank = read_pending ? read_bank : grant_bank;
  assign push_data = read_pending ? ram_read_data : assembly[grant_bank];

  for (genvar b = 0; b < 4; b++) begin : g_issue
    assign issue[b] = push && push_bank == 2'(b);
  end

  hzm_stage_ram u_stage_ram (
    .clk(clk),
    .enable(do_read || do_stage),
    .write(do_stage),
    .address(do_stage ? {2'b00, staged_write} : {2'b00, staged_read}),
    .write_data(assembly[grant_bank]),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= '0;
      staged_read <= '0;
      staged_count <= '0;
      read_pending <= 1'b0;
      turn <= '0;
    end else begin
      if (do_stage) begin
        staged_write <= staged_write + 4'd1;
      end
      if (do_read) begin
        staged_read <= staged_read + 4'd1;
      end
      staged_count <= staged_count + {4'd0, do_stage} - {4'd0, do_read};
      read_pending <= do_read;
      if (grant && (do_direct || do_stage)) begin
        turn <= grant_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_stage) begin
      staged_bank[staged_write] <= grant_bank;
    end
    if (do_read) begin
      read_bank <= staged_bank[staged_read];
    end
  end

  // Capture B responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      ready_b <= 1'b0;
    end else begin
      response_valid <= axi_bvalid && axi_bready;
      ready_b <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    response_bank <= axi_bid[5:4];
    response_error <= axi_bresp[1];
  end

  assign axi_bready = ready_b && rst_n;

  // Update tables and assembly registers
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic complete;
    logic [2:0] count_next;

    assign complete = response_valid && response_bank == 2'(b);
    assign write_complete[b] = complete;
    assign count_next = pending_count[b] + {2'd0, accept_address[b]} - {2'd0, complete} - {2'd0, discard[b]};

    always_comb begin
      if (hold) begin
        write_outstanding_next[b] = {1'b0, count_next};
      end else begin
        write_outstanding_next[b] = outstanding[b] + {3'd0, line_arrive_address[b]} - {3'd0, complete};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[b] <= '0;
        pending_head[b] <= '0;
        pending_issue[b] <= '0;
        pending_tail[b] <= '0;
        pending_count[b] <= '0;
        outstanding[b] <= '0;
        assembling[b] <= 1'b0;
        assembled[b] <= 1'b0;
        beat[b] <= '0;
      end else begin
        pending_count[b] <= count_next;
        outstanding[b] <= write_outstanding_next[b];
        if (accept_address[b]) begin
          pending_valid[b][pending_tail[b]] <= 1'b1;
          pending_tail[b] <= pending_tail[b] + 2'd1;
          assembling[b] <= 1'b1;
          beat[b] <= 2'd0;
        end
        if (accept_data[b]) begin
          beat[b] <= beat[b] + 2'd1;
          if (beat[b] == 2'd3) begin
            assembling[b] <= 1'b0;
            assembled[b] <= 1'b1;
          end
        end
        if (discard[b]) begin
          pending_valid[b][pending_tail[b] - 2'd1] <= 1'b0;
          pending_tail[b] <= pending_tail[b] - 2'd1;
          assembling[b] <= 1'b0;
        end
        if (grant && grant_bank == 2'(b) && (do_direct || do_stage)) begin
          assembled[b] <= 1'b0;
        end
        if (issue[b]) begin
          pending_issue[b] <= pending_issue[b] + 2'd1;
        end
        if (complete) begin
          pending_valid[b][pending_head[b]] <= 1'b0;
          pending_head[b] <= pending_head[b] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept_address[b]) begin
        pending_line[b][pending_tail[b]] <= {line_data[b][LBA_TAG +: TAG_BITS], line_data[b][LBA_SET +: SET_BITS]};
        pending_surface[b][pending_tail[b]] <= line_data[b][LBA_SURFACE +: 2];
      end

      // Write each beat through a fixed slice. Yosys turns a slice at 64*beat into a shift by a negative amount,
      // and Verilator misreads that shift in the Verilog that Yosys writes back.
      for (int i = 0; i < 4; i++) begin
        if (accept_data[b] && beat[b] == 2'(i)) begin
          assembly[b][64*i +: 64] <= line_data[b];
        end
      end
    end
  end

  // Mark the surface of a failed write stale
  always_comb begin
    stale_set = 4'b0000;
    error_set = response_valid && response_error;
    if (error_set) begin
      stale_set[pending_surface[response_bank][pending_head[response_bank]]] = 1'b1;
    end
  end

  // Rebuild the address
  logic [40:0] issue_line;
  logic [47:0] issue_address;

  assign issue_line = pending_line[push_bank][pending_issue[push_bank]];
  assign issue_address = {issue_line[40:5], issue_line[4:0] ^ issue_line[9:5], push_bank, 5'd0};

  hzm_out_slice #(.WIDTH(54)) u_aw (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(push),
    .in_data({push_bank, 4'b0000, issue_address}),
    .in_free(aw_free),
    .out_valid(axi_awvalid_raw),
    .out_data({axi_awid, axi_awaddr}),
    .out_ready(axi_awready)
  );

  hzm_out_slice #(.WIDTH(256)) u_w (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(push),
    .in_data(push_data),
    .in_free(w_free),
    .out_valid(axi_wvalid_raw),
    .out_data(axi_wdata),
    .out_ready(axi_wready)
  );

  // Drive the fixed fields and drop valid in reset
  assign axi_awvalid = axi_awvalid_raw && rst_n;
  assign axi_wvalid = axi_wvalid_raw && rst_n;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;

endmodule
