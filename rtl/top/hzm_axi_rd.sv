// AXI read and fill unit

module hzm_axi_rd
  import hzm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         credit_restore,

  input  logic [3:0]   line_valid,
  input  logic [1:0]   line_kind [4],
  input  logic [63:0]  line_data [4],
  output logic [3:0]   line_pop,

  output logic [35:0]  miss_tag [4],
  output logic [4:0]   miss_set [4],
  input  logic [3:0]   miss_blocked,
  input  logic [3:0]   miss_failed,

  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_slot [4],
  output logic [3:0]   fill_error,
  output logic [63:0]  fill_data [4],
  input  logic [3:0]   fill_credit_return,

  output logic         error_set,

  output logic [5:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  // Every read is one beat, so RLAST is ignored, and only bit 1 of RRESP marks an error
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int IDS = 64;

  // Miss request registers, one a bank
  logic [3:0]   miss_valid;
  logic [3:0]   miss_slot [4];
  logic [3:0]   miss_poison;
  logic [3:0]   eligible;

  // Read IDs in flight
  logic [IDS-1:0] id_busy;
  logic [IDS-1:0] id_drop;
  logic [IDS-1:0] staged;
  logic [IDS-1:0] staged_error;
  logic [IDS-1:0] id_poison;
  logic         poison_write;
  logic [5:0]   poison_id;
  logic         poison_value;

  // Fill registers
  logic [255:0] fill_line [4];
  logic [3:0]   fill_line_slot [4];
  logic [3:0]   fill_line_error;
  logic [3:0]   fill_busy;
  logic [3:0]   fill_reserved;
  logic [1:0]   fill_beat [4];
  logic [2:0]   fill_credit [4];

  // R capture
  logic         response_valid;
  logic [5:0]   response_id;
  logic [255:0] response_data;
  logic         response_error;
  logic         fill_error_in;
  logic         ready_r;

  // AR arbitration
  logic [1:0]   turn;
  logic         grant;
  logic [1:0]   grant_bank;
  logic [1:0]   ar_free;
  logic         push;
  logic [5:0]   push_id;
  logic [40:0]  push_line;
  logic [47:0]  push_address;
  logic         axi_arvalid_raw;

  // SRAM use
  logic         consume;
  logic [1:0]   response_bank;
  logic         to_register;
  logic         to_ram;
  logic [3:0]   read_want;
  logic         read_any;
  logic         do_read;
  logic [1:0]   read_bank;
  logic [3:0]   read_slot;
  logic         read_pending;
  logic [1:0]   read_pending_bank;
  logic [5:0]   read_pending_id;
  logic [255:0] ram_read_data;

  // Move miss requests off the line bus
  for (genvar b = 0; b < 4; b++) begin : g_miss
    assign line_pop[b] = line_valid[b] && line_kind[b] == LB_MISS && !miss_valid[b] && !hold;
    assign eligible[b] = miss_valid[b] && !miss_blocked[b] && !id_busy[{2'(b), miss_slot[b]}] && !hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_valid[b] <= 1'b0;
      end else if (hold) begin
        miss_valid[b] <= 1'b0;
      end else if (line_pop[b]) begin
        miss_valid[b] <= 1'b1;
      end else if (push && grant_bank == 2'(b)) begin
        miss_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (line_pop[b]) begin
        miss_tag[b] <= line_data[b][LBA_TAG +: TAG_BITS];
        miss_set[b] <= line_data[b][LBA_SET +: SET_BITS];
        miss_slot[b] <= line_data[b][LBA_SLOT +: SLOT_BITS];
      end
    end

    // Mark a miss whose line failed to write back while it waited
    always_ff @(posedge clk) begin
      if (line_pop[b]) begin
        miss_poison[b] <= 1'b0;
      end else if (miss_valid[b] && miss_failed[b]) begin
        miss_poison[b] <= 1'b1;
      end
    end
  end

  // Pick one bank for AR in turn
  always_comb begin
    grant = 1'b0;
    grant_bank = turn;
    for (int i = 0; i < 4; i++) begin
      if (!grant && eligible[2'(turn + 2'(i))]) begin
        grant = 1'b1;
        grant_bank = 2'(turn + 2'(i));
      end
    end
  end

  assign push = grant && ar_free != 2'd0;
  assign push_id = {grant_bank, miss_slot[grant_bank]};
  assign push_line = {miss_tag[grant_bank], miss_set[grant_bank]};
  assign push_address = {push_line[40:5], push_line[4:0] ^ push_line[9:5], grant_bank, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (push) begin
      turn <= grant_bank + 2'd1;
    end
  end

  hzm_out_slice #(.WIDTH(54)) u_ar (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(push),
    .in_data({push_id, push_address}),
    .in_free(ar_free),
    .out_valid(axi_arvalid_raw),
    .out_data({axi_arid, axi_araddr}),
    .out_ready(axi_arready)
  );

  assign axi_arvalid = axi_arvalid_raw && rst_n;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // Capture R beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      ready_r <= 1'b0;
    end else begin
      response_valid <= axi_rvalid && axi_rready;
      ready_r <= read_want == 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= axi_rid;
    response_data <= axi_rdata;
    response_error <= axi_rresp[1];
  end

  assign axi_rready = ready_r && rst_n;
  assign error_set = response_valid && response_error;

  // Fill a marked read as an error line
  // Its data predates the write that failed, so no test may be decided against it, and the sticky error flag is
  // left to the write's own response. The mark is stored a cycle after the AR push to keep 64 flop enables off
  // the push. No R beat of that ID can come earlier, because the AR leaves through a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_write <= 1'b0;
    end else begin
      poison_write <= push;
    end
  end

  always_ff @(posedge clk) begin
    poison_id <= push_id;
    poison_value <= miss_poison[grant_bank];
  end

  always_ff @(posedge clk) begin
    if (poison_write) begin
      id_poison[poison_id] <= poison_value;
    end
  end

  assign fill_error_in = response_error || id_poison[response_id];

  // Route R beats
  assign response_bank = response_id[5:4];
  assign consume = response_valid && !id_drop[response_id] && !hold;
  assign to_register = consume && !fill_busy[response_bank] && !fill_reserved[response_bank];
  assign to_ram = consume && !to_register;

  // Read staged lines back
  // The SRAM has one port, so a read waits for a cycle without an R beat, and rready drops to make one.
  for (genvar b = 0; b < 4; b++) begin : g_want
    assign read_want[b] = staged[16*b +: 16] != 16'd0 && !fill_busy[b] && !fill_reserved[b] && !hold;
  end

  assign read_any = read_want != 4'b0000;
  assign do_read = read_any && !response_valid;

  always_comb begin
    read_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (read_want[b]) begin
        read_bank = 2'(b);
      end
    end
    read_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (staged[{read_bank, 4'(s)}]) begin
        read_slot = 4'(s);
      end
    end
  end

  hzm_stage_ram u_stage_ram (
    .clk(clk),
    .enable(to_ram || do_read),
    .write(to_ram),
    .address(to_ram ? response_id : {read_bank, read_slot}),
    .write_data(response_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_pending_bank <= read_bank;
      read_pending_id <= {read_bank, read_slot};
    end
  end

  // Track read IDs
  // A read issued before a bank hold keeps its ID busy until it returns, and its data is dropped.
  logic [IDS-1:0] id_busy_next;
  logic [IDS-1:0] id_drop_next;
  logic [IDS-1:0] staged_next;

  always_comb begin
    id_busy_next = id_busy;
    id_drop_next = id_drop;
    staged_next = staged;
    if (hold) begin
      id_drop_next = id_drop | id_busy;
      staged_next = '0;
    end
    if (push) begin
      id_busy_next[push_id] = 1'b1;
    end
    if (response_valid) begin
      id_busy_next[response_id] = 1'b0;
      id_drop_next[response_id] = 1'b0;
    end
    if (to_ram) begin
      staged_next[response_id] = 1'b1;
    end
    if (do_read) begin
      staged_next[{read_bank, read_slot}] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy <= '0;
      id_drop <= '0;
      staged <= '0;
    end else begin
      id_busy <= id_busy_next;
      id_drop <= id_drop_next;
      staged <= staged_next;
    end
  end

  always_ff @(posedge clk) begin
    if (to_ram) begin
      staged_error[response_id] <= fill_error_in;
    end
  end

  // Send fill beats under the fill credits
  for (genvar b = 0; b < 4; b++) begin : g_fill
    logic load_direct;
    logic load_ram;
    logic send;

    assign load_direct = to_register && response_bank == 2'(b);
    assign load_ram = read_pending && read_pending_bank == 2'(b) && !hold;
    assign send = fill_busy[b] && fill_credit[b] != 3'd0 && !hold;

    assign fill_valid[b] = send;
    assign fill_slot[b] = fill_line_slot[b];
    assign fill_error[b] = fill_line_error[b];
    assign fill_data[b] = fill_line[b][64*fill_beat[b] +: 64];

    always_ff @(posedge clk) begin
      if (!rst_n || hold) begin
        fill_busy[b] <= 1'b0;
        fill_reserved[b] <= 1'b0;
        fill_beat[b] <= '0;
      end else begin
        if (load_direct || load_ram) begin
          fill_busy[b] <= 1'b1;
          fill_reserved[b] <= 1'b0;
          fill_beat[b] <= '0;
        end else if (send) begin
          fill_beat[b] <= fill_beat[b] + 2'd1;
          if (fill_beat[b] == 2'd3) begin
            fill_busy[b] <= 1'b0;
          end
        end
        if (do_read && read_bank == 2'(b)) begin
          fill_reserved[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_direct) begin
        fill_line[b] <= response_data;
        fill_line_slot[b] <= response_id[3:0];
        fill_line_error[b] <= fill_error_in;
      end else if (load_ram) begin
        fill_line[b] <= ram_read_data;
        fill_line_slot[b] <= read_pending_id[3:0];
        fill_line_error[b] <= staged_error[read_pending_id];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || credit_restore) begin
        fill_credit[b] <= 3'(FILL_CREDITS);
      end else begin
        fill_credit[b] <= fill_credit[b] - {2'd0, send} + {2'd0, fill_credit_return[b]};
      end
    end
  end

endmodule
