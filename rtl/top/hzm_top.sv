// Esposende-HZM top level

module hzm_top
  import hzm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [15:0]  res_data,

  output logic [5:0]   axi_awid,
  output logic [ADDR_BITS-1:0] axi_awaddr,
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
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [5:0]   axi_arid,
  output logic [ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         pm_clk,
  input  logic         pm_rst_n,
  input  logic         pm_off_req,
  output logic         pm_off_ack,
  output logic         pm_pwr_req,
  input  logic         pm_pwr_ack,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // The top's own chains are stitched by the flow on bits 23:16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Clocks and core reset
  logic core_clk;
  logic core_pm_clk;
  logic core_rst_n;

  hzm_clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(core_clk)
  );

  hzm_clock_mux u_pm_clock_mux (
    .clk_func(pm_clk),
    .clk_test(scan_clk),
    .select_test(test_mode),
    .clk_out(core_pm_clk)
  );

  hzm_reset_sync u_sync_reset (
    .clk(core_clk),
    .reset_n(rst_n),
    .d(1'b1),
    .test_mode(test_mode),
    .q(core_rst_n)
  );

  // Power sequence
  logic       clock_request;
  logic       reset_request;
  logic       clamp_request;
  logic       drain_request;
  logic       clock_ack;
  logic       reset_ack;
  logic       clamp_ack;
  logic       drain_ack;
  logic       drain_finished;
  logic       miss_seen;
  logic       bank_clock_enable;
  logic       bank_reset;
  logic       clamp_open;
  logic       drain;
  logic       hold;
  logic       banks_alive;
  logic       stale_all;
  logic       sequencer_rst_n;

  hzm_pm_seq u_pm_seq (
    .pm_clk(core_pm_clk),
    .pm_rst_n(pm_rst_n),
    .test_mode(test_mode),
    .sequencer_rst_n(sequencer_rst_n),
    .pm_off_req(pm_off_req),
    .pm_off_ack(pm_off_ack),
    .pm_pwr_req(pm_pwr_req),
    .pm_pwr_ack(pm_pwr_ack),
    .clock_request(clock_request),
    .reset_request(reset_request),
    .clamp_request(clamp_request),
    .drain_request(drain_request),
    .clock_ack(clock_ack),
    .reset_ack(reset_ack),
    .clamp_ack(clamp_ack),
    .drain_ack(drain_ack)
  );

  hzm_pm_ctrl u_pm_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pm_rst_n(pm_rst_n),
    .sequencer_rst_n(sequencer_rst_n),
    .test_mode(test_mode),
    .clock_request(clock_request),
    .reset_request(reset_request),
    .clamp_request(clamp_request),
    .drain_request(drain_request),
    .clock_ack(clock_ack),
    .reset_ack(reset_ack),
    .clamp_ack(clamp_ack),
    .miss_seen(miss_seen),
    .drain_finished(drain_finished),
    .bank_clock_enable(bank_clock_enable),
    .bank_reset(bank_reset),
    .clamp_open(clamp_open),
    .drain(drain),
    .hold(hold),
    .banks_alive(banks_alive),
    .stale_all(stale_all)
  );

  // Request input
  logic         head_valid;
  logic [255:0] head_packet;
  logic         head_take;
  logic         advance;
  logic [1:0]   request_count;

  hzm_req_in u_req_in (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .advance(advance),
    .head_valid(head_valid),
    .head_data(head_packet),
    .head_take(head_take),
    .count(request_count)
  );

  // Descriptors, stale bits and error flag
  logic [40:0] read_base;
  logic [15:0] read_pitch;
  logic        read_enable;
  logic [3:0]  stale;
  logic [3:0]  dispatch_stale_set;
  logic [3:0]  stale_clear;
  logic [3:0]  rob_stale_set;
  logic [3:0]  write_stale_set;
  logic [3:0]  write_failed;
  logic        read_error;
  logic        write_error;
  logic        error_clear;
  logic        error_flag;

  hzm_desc u_desc (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .write_valid(head_take && head_packet[HDR_TYPE +: 2] == PKT_DESC),
    .write_surface(head_packet[HDR_SURFACE +: 2]),
    .write_base(head_packet[DESC_BASE + 7 +: 41]),
    .write_pitch(head_packet[DESC_PITCH +: PITCH_BITS]),
    .write_enable(head_packet[DESC_ENABLE]),
    .read_surface(head_packet[HDR_SURFACE +: 2]),
    .read_base(read_base),
    .read_pitch(read_pitch),
    .read_enable(read_enable),
    .stale_set(dispatch_stale_set | rob_stale_set | write_stale_set | {4{stale_all}}),
    .stale_clear(stale_clear),
    .stale(stale),
    .write_failed_set(write_stale_set),
    .write_failed(write_failed),
    .error_set(read_error || write_error),
    .error_clear(error_clear),
    .error_flag(error_flag)
  );

  // Address unit
  logic         next_valid;
  logic [1:0]   next_type;
  logic [1:0]   address_count;
  logic         group_valid;
  logic [1:0]   group_type;
  logic [1:0]   group_surface;
  logic [2:0]   group_depth_func;
  logic [2:0]   group_stencil_func;
  logic         group_update;
  logic         group_full;
  logic         group_flush_all;
  logic         group_enable;
  logic [35:0]  group_tag;
  logic [4:0]   group_set;
  logic [1:0]   group_entry;
  logic [223:0] group_tiles;

  hzm_addr u_addr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .in_valid(head_valid),
    .in_packet(head_packet),
    .in_base(read_base),
    .in_pitch(read_pitch),
    .in_enable(read_enable),
    .next_valid(next_valid),
    .next_type(next_type),
    .count(address_count),
    .out_valid(group_valid),
    .out_type(group_type),
    .out_surface(group_surface),
    .out_depth_func(group_depth_func),
    .out_stencil_func(group_stencil_func),
    .out_update(group_update),
    .out_full(group_full),
    .out_flush_all(group_flush_all),
    .out_enable(group_enable),
    .out_tag(group_tag),
    .out_set(group_set),
    .out_entry(group_entry),
    .out_tiles(group_tiles)
  );

  // Dispatch
  logic [2:0]   front_count;
  logic [3:0]   credit_return;
  logic [5:0]   rob_tail;
  logic         rob_space_next;
  logic         rob_alloc;
  logic [15:0]  rob_alloc_result;
  logic         rob_alloc_done;
  logic [1:0]   rob_alloc_surface;
  logic         flush_busy;
  logic         flush_finishing;
  logic         drain_want;
  logic         flush_issue;
  logic         flush_issue_to_banks;
  logic         flush_issue_drain;
  logic [5:0]   flush_issue_seq;
  logic         send_valid;
  logic         send_flush;
  logic [5:0]   send_seq;
  logic [1:0]   send_surface;
  logic [35:0]  send_tag;
  logic [4:0]   send_set;
  logic [1:0]   send_entry;
  logic [2:0]   send_depth_func;
  logic [2:0]   send_stencil_func;
  logic         send_update;
  logic         send_full;
  logic [3:0]   send_flush_mask;
  logic [223:0] send_tiles;

  assign front_count = {1'b0, request_count} + {1'b0, address_count};

  hzm_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(group_valid),
    .in_type(group_type),
    .in_surface(group_surface),
    .in_depth_func(group_depth_func),
    .in_stencil_func(group_stencil_func),
    .in_update(group_update),
    .in_full(group_full),
    .in_flush_all(group_flush_all),
    .in_enable(group_enable),
    .in_tag(group_tag),
    .in_set(group_set),
    .in_entry(group_entry),
    .in_tiles(group_tiles),
    .next_valid(next_valid),
    .next_type(next_type),
    .front_count(front_count),
    .advance(advance),
    .banks_alive(banks_alive),
    .drain(drain),
    .stale(stale),
    .stale_set(dispatch_stale_set),
    .stale_clear(stale_clear),
    .credit_restore(hold),
    .credit_return(credit_return),
    .rob_tail(rob_tail),
    .rob_space_next(rob_space_next),
    .rob_alloc(rob_alloc),
    .rob_alloc_result(rob_alloc_result),
    .rob_alloc_done(rob_alloc_done),
    .rob_alloc_surface(rob_alloc_surface),
    .flush_busy(flush_busy),
    .flush_finishing(flush_finishing),
    .drain_want(drain_want),
    .flush_issue(flush_issue),
    .flush_issue_to_banks(flush_issue_to_banks),
    .flush_issue_drain(flush_issue_drain),
    .flush_issue_seq(flush_issue_seq),
    .send_valid(send_valid),
    .send_flush(send_flush),
    .send_seq(send_seq),
    .send_surface(send_surface),
    .send_tag(send_tag),
    .send_set(send_set),
    .send_entry(send_entry),
    .send_depth_func(send_depth_func),
    .send_stencil_func(send_stencil_func),
    .send_update(send_update),
    .send_full(send_full),
    .send_flush_mask(send_flush_mask),
    .send_tiles(send_tiles)
  );

  // Reorder buffer and result port
  logic [3:0]  result_valid;
  logic [5:0]  result_seq [4];
  logic [1:0]  result_outcome [4];
  logic [3:0]  result_updated;
  logic [3:0]  result_skipped;
  logic        finish_valid;
  logic [5:0]  finish_seq;
  logic        finish_error;
  logic        rob_out_valid;
  logic [15:0] rob_out_data;
  logic        rob_out_ready;
  logic        res_valid_raw;
  logic [1:0]  res_free;

  assign rob_out_ready = res_free != 2'd0;

  hzm_rob u_rob (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .alloc(rob_alloc),
    .alloc_result(rob_alloc_result),
    .alloc_done(rob_alloc_done),
    .alloc_surface(rob_alloc_surface),
    .tail(rob_tail),
    .space_next(rob_space_next),
    .result_valid(result_valid),
    .result_seq(result_seq),
    .result_outcome(result_outcome),
    .result_updated(result_updated),
    .result_skipped(result_skipped),
    .finish_valid(finish_valid),
    .finish_seq(finish_seq),
    .finish_error(finish_error),
    .recover(hold),
    .write_failed(write_failed),
    .out_valid(rob_out_valid),
    .out_data(rob_out_data),
    .out_ready(rob_out_ready),
    .stale_set(rob_stale_set)
  );

  hzm_out_slice #(.WIDTH(16)) u_res (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(rob_out_valid),
    .in_data(rob_out_data),
    .in_free(res_free),
    .out_valid(res_valid_raw),
    .out_data(res_data),
    .out_ready(res_ready)
  );

  assign res_valid = res_valid_raw && core_rst_n;

  // Flush unit
  logic [3:0] flush_done;
  logic [3:0] write_complete;
  logic [3:0] write_outstanding_next [4];

  hzm_flush u_flush (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .issue(flush_issue),
    .issue_to_banks(flush_issue_to_banks),
    .issue_drain(flush_issue_drain),
    .issue_seq(flush_issue_seq),
    .bank_done(flush_done),
    .write_complete(write_complete),
    .write_outstanding_next(write_outstanding_next),
    .hold(hold),
    .drain_request(drain),
    .drain_want(drain_want),
    .drain_ack(drain_ack),
    .drain_finished(drain_finished),
    .error_flag(error_flag),
    .error_clear(error_clear),
    .busy(flush_busy),
    .finishing(flush_finishing),
    .finish_valid(finish_valid),
    .finish_seq(finish_seq),
    .finish_error(finish_error)
  );

  // Shared group fields, one bus a side
  logic        side_flush [2];
  logic [5:0]  side_seq [2];
  logic [1:0]  side_surface [2];
  logic [35:0] side_tag [2];
  logic [4:0]  side_set [2];
  logic [1:0]  side_entry [2];
  logic [2:0]  side_depth_func [2];
  logic [2:0]  side_stencil_func [2];
  logic        side_update [2];
  logic        side_full [2];
  logic [3:0]  side_flush_mask [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    hzm_group_bus u_group_bus (
      .clk(core_clk),
      .load(send_valid),
      .in_flush(send_flush),
      .in_seq(send_seq),
      .in_surface(send_surface),
      .in_tag(send_tag),
      .in_set(send_set),
      .in_entry(send_entry),
      .in_depth_func(send_depth_func),
      .in_stencil_func(send_stencil_func),
      .in_update(send_update),
      .in_full(send_full),
      .in_flush_mask(send_flush_mask),
      .req_flush(side_flush[s]),
      .req_seq(side_seq[s]),
      .req_surface(side_surface[s]),
      .req_tag(side_tag[s]),
      .req_set(side_set[s]),
      .req_entry(side_entry[s]),
      .req_depth_func(side_depth_func[s]),
      .req_stencil_func(side_stencil_func[s]),
      .req_update(side_update[s]),
      .req_full(side_full[s]),
      .req_flush_mask(side_flush_mask[s])
    );
  end

  // Bank channels
  logic [3:0]  line_credit;
  logic [3:0]  fill_valid;
  logic [3:0]  fill_slot [4];
  logic [3:0]  fill_error;
  logic [63:0] fill_data [4];
  logic [3:0]  fill_credit_return;
  logic [3:0]  line_valid;
  logic [1:0]  line_kind [4];
  logic [63:0] line_data [4];
  logic [3:0]  head_line_valid;
  logic [1:0]  head_line_kind [4];
  logic [63:0] head_line_data [4];
  logic [3:0]  read_pop;
  logic [3:0]  write_pop;
  logic [3:0]  arrive_address;
  logic [3:0]  arrive_miss;
  logic [3:0]  bank_scan_out [4];

  logic [3:0]  bank_clk;
  logic [3:0]  bank_rst_n;
  logic [3:0]  bank_req_valid;
  logic [23:0] bank_req_min [4];
  logic [23:0] bank_req_max [4];
  logic [7:0]  bank_req_stencil_ref [4];
  logic [3:0]  bank_lb_credit;
  logic [3:0]  bank_fb_valid;
  logic [3:0]  bank_fb_slot [4];
  logic [3:0]  bank_fb_error;
  logic [63:0] bank_fb_data [4];
  logic [3:0]  bank_req_credit;
  logic [3:0]  bank_res_valid;
  logic [5:0]  bank_res_seq [4];
  logic [3:0]  bank_res_flush;
  logic [1:0]  bank_res_outcome [4];
  logic [3:0]  bank_res_updated;
  logic [3:0]  bank_res_skipped;
  logic [3:0]  bank_lb_valid;
  logic [1:0]  bank_lb_kind [4];
  logic [63:0] bank_lb_data [4];
  logic [3:0]  bank_fb_credit;
  logic [3:0]  bank_scan_raw [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hzm_bank_port u_port (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .bank_clock_enable(bank_clock_enable),
      .bank_reset(bank_reset),
      .clamp_open(clamp_open),
      .hold(hold),
      .send_valid(send_valid),
      .send_tile(send_tiles[TILE_BITS*b +: TILE_BITS]),
      .line_credit(line_credit[b]),
      .fill_valid(fill_valid[b]),
      .fill_slot(fill_slot[b]),
      .fill_error(fill_error[b]),
      .fill_data(fill_data[b]),
      .credit_return(credit_return[b]),
      .result_valid(result_valid[b]),
      .result_seq(result_seq[b]),
      .result_outcome(result_outcome[b]),
      .result_updated(result_updated[b]),
      .result_skipped(result_skipped[b]),
      .flush_done(flush_done[b]),
      .line_valid(line_valid[b]),
      .line_kind(line_kind[b]),
      .line_data(line_data[b]),
      .fill_credit_return(fill_credit_return[b]),
      .scan_out(bank_scan_out[b]),
      .bank_clk(bank_clk[b]),
      .bank_rst_n(bank_rst_n[b]),
      .bank_req_valid(bank_req_valid[b]),
      .bank_req_min(bank_req_min[b]),
      .bank_req_max(bank_req_max[b]),
      .bank_req_stencil_ref(bank_req_stencil_ref[b]),
      .bank_lb_credit(bank_lb_credit[b]),
      .bank_fb_valid(bank_fb_valid[b]),
      .bank_fb_slot(bank_fb_slot[b]),
      .bank_fb_error(bank_fb_error[b]),
      .bank_fb_data(bank_fb_data[b]),
      .bank_req_credit(bank_req_credit[b]),
      .bank_res_valid(bank_res_valid[b]),
      .bank_res_seq(bank_res_seq[b]),
      .bank_res_flush(bank_res_flush[b]),
      .bank_res_outcome(bank_res_outcome[b]),
      .bank_res_updated(bank_res_updated[b]),
      .bank_res_skipped(bank_res_skipped[b]),
      .bank_lb_valid(bank_lb_valid[b]),
      .bank_lb_kind(bank_lb_kind[b]),
      .bank_lb_data(bank_lb_data[b]),
      .bank_fb_credit(bank_fb_credit[b]),
      .bank_scan_out(bank_scan_raw[b])
    );

    hzm_line_in u_line_in (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .clear(hold),
      .beat_valid(line_valid[b]),
      .beat_kind(line_kind[b]),
      .beat_data(line_data[b]),
      .head_valid(head_line_valid[b]),
      .head_kind(head_line_kind[b]),
      .head_data(head_line_data[b]),
      .pop(read_pop[b] || write_pop[b]),
      .credit(line_credit[b])
    );

    assign arrive_address[b] = line_valid[b] && line_kind[b] == LB_WB_ADDR;
    assign arrive_miss[b] = line_valid[b] && line_kind[b] == LB_MISS;
    assign scan_out[4*b +: 4] = bank_scan_out[b];
  end

  assign miss_seen = arrive_miss != 4'b0000;
  assign scan_out[TOP_CHAINS-1:16] = '0;

  // Bank partitions
  hzm_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_raw[0]),
    .req_valid(bank_req_valid[0]),
    .req_flush(side_flush[0]),
    .req_seq(side_seq[0]),
    .req_surface(side_surface[0]),
    .req_tag(side_tag[0]),
    .req_set(side_set[0]),
    .req_entry(side_entry[0]),
    .req_depth_func(side_depth_func[0]),
    .req_stencil_func(side_stencil_func[0]),
    .req_update(side_update[0]),
    .req_full(side_full[0]),
    .req_flush_mask(side_flush_mask[0]),
    .req_min(bank_req_min[0]),
    .req_max(bank_req_max[0]),
    .req_stencil_ref(bank_req_stencil_ref[0]),
    .req_credit(bank_req_credit[0]),
    .res_valid(bank_res_valid[0]),
    .res_seq(bank_res_seq[0]),
    .res_flush(bank_res_flush[0]),
    .res_outcome(bank_res_outcome[0]),
    .res_updated(bank_res_updated[0]),
    .res_skipped(bank_res_skipped[0]),
    .lb_valid(bank_lb_valid[0]),
    .lb_kind(bank_lb_kind[0]),
    .lb_data(bank_lb_data[0]),
    .lb_credit(bank_lb_credit[0]),
    .fb_valid(bank_fb_valid[0]),
    .fb_slot(bank_fb_slot[0]),
    .fb_error(bank_fb_error[0]),
    .fb_data(bank_fb_data[0]),
    .fb_credit(bank_fb_credit[0])
  );

  hzm_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_raw[1]),
    .req_valid(bank_req_valid[1]),
    .req_flush(side_flush[0]),
    .req_seq(side_seq[0]),
    .req_surface(side_surface[0]),
    .req_tag(side_tag[0]),
    .req_set(side_set[0]),
    .req_entry(side_entry[0]),
    .req_depth_func(side_depth_func[0]),
    .req_stencil_func(side_stencil_func[0]),
    .req_update(side_update[0]),
    .req_full(side_full[0]),
    .req_flush_mask(side_flush_mask[0]),
    .req_min(bank_req_min[1]),
    .req_max(bank_req_max[1]),
    .req_stencil_ref(bank_req_stencil_ref[1]),
    .req_credit(bank_req_credit[1]),
    .res_valid(bank_res_valid[1]),
    .res_seq(bank_res_seq[1]),
    .res_flush(bank_res_flush[1]),
    .res_outcome(bank_res_outcome[1]),
    .res_updated(bank_res_updated[1]),
    .res_skipped(bank_res_skipped[1]),
    .lb_valid(bank_lb_valid[1]),
    .lb_kind(bank_lb_kind[1]),
    .lb_data(bank_lb_data[1]),
    .lb_credit(bank_lb_credit[1]),
    .fb_valid(bank_fb_valid[1]),
    .fb_slot(bank_fb_slot[1]),
    .fb_error(bank_fb_error[1]),
    .fb_data(bank_fb_data[1]),
    .fb_credit(bank_fb_credit[1])
  );

  hzm_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_raw[2]),
    .req_valid(bank_req_valid[2]),
    .req_flush(side_flush[1]),
    .req_seq(side_seq[1]),
    .req_surface(side_surface[1]),
    .req_tag(side_tag[1]),
    .req_set(side_set[1]),
    .req_entry(side_entry[1]),
    .req_depth_func(side_depth_func[1]),
    .req_stencil_func(side_stencil_func[1]),
    .req_update(side_update[1]),
    .req_full(side_full[1]),
    .req_flush_mask(side_flush_mask[1]),
    .req_min(bank_req_min[2]),
    .req_max(bank_req_max[2]),
    .req_stencil_ref(bank_req_stencil_ref[2]),
    .req_credit(bank_req_credit[2]),
    .res_valid(bank_res_valid[2]),
    .res_seq(bank_res_seq[2]),
    .res_flush(bank_res_flush[2]),
    .res_outcome(bank_res_outcome[2]),
    .res_updated(bank_res_updated[2]),
    .res_skipped(bank_res_skipped[2]),
    .lb_valid(bank_lb_valid[2]),
    .lb_kind(bank_lb_kind[2]),
    .lb_data(bank_lb_data[2]),
    .lb_credit(bank_lb_credit[2]),
    .fb_valid(bank_fb_valid[2]),
    .fb_slot(bank_fb_slot[2]),
    .fb_error(bank_fb_error[2]),
    .fb_data(bank_fb_data[2]),
    .fb_credit(bank_fb_credit[2])
  );

  hzm_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_raw[3]),
    .req_valid(bank_req_valid[3]),
    .req_flush(side_flush[1]),
    .req_seq(side_seq[1]),
    .req_surface(side_surface[1]),
    .req_tag(side_tag[1]),
    .req_set(side_set[1]),
    .req_entry(side_entry[1]),
    .req_depth_func(side_depth_func[1]),
    .req_stencil_func(side_stencil_func[1]),
    .req_update(side_update[1]),
    .req_full(side_full[1]),
    .req_flush_mask(side_flush_mask[1]),
    .req_min(bank_req_min[3]),
    .req_max(bank_req_max[3]),
    .req_stencil_ref(bank_req_stencil_ref[3]),
    .req_credit(bank_req_credit[3]),
    .res_valid(bank_res_valid[3]),
    .res_seq(bank_res_seq[3]),
    .res_flush(bank_res_flush[3]),
    .res_outcome(bank_res_outcome[3]),
    .res_updated(bank_res_updated[3]),
    .res_skipped(bank_res_skipped[3]),
    .lb_valid(bank_lb_valid[3]),
    .lb_kind(bank_lb_kind[3]),
    .lb_data(bank_lb_data[3]),
    .lb_credit(bank_lb_credit[3]),
    .fb_valid(bank_fb_valid[3]),
    .fb_slot(bank_fb_slot[3]),
    .fb_error(bank_fb_error[3]),
    .fb_data(bank_fb_data[3]),
    .fb_credit(bank_fb_credit[3])
  );

  // AXI read and fill
  logic [35:0] miss_tag [4];
  logic [4:0]  miss_set [4];
  logic [3:0]  miss_blocked;
  logic [3:0]  miss_failed;

  hzm_axi_rd u_axi_rd (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hold(hold),
    .credit_restore(hold),
    .line_valid(head_line_valid),
    .line_kind(head_line_kind),
    .line_data(head_line_data),
    .line_pop(read_pop),
    .miss_tag(miss_tag),
    .miss_set(miss_set),
    .miss_blocked(miss_blocked),
    .miss_failed(miss_failed),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .fill_credit_return(fill_credit_return),
    .error_set(read_error),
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
    .axi_rready(axi_rready)
  );

  // AXI write-back
  hzm_axi_wr u_axi_wr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hold(hold),
    .line_valid(head_line_valid),
    .line_kind(head_line_kind),
    .line_data(head_line_data),
    .line_pop(write_pop),
    .line_arrive_address(arrive_address),
    .miss_tag(miss_tag),
    .miss_set(miss_set),
    .miss_blocked(miss_blocked),
    .miss_failed(miss_failed),
    .write_complete(write_complete),
    .write_outstanding_next(write_outstanding_next),
    .stale_set(write_stale_set),
    .error_set(write_error),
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
    .axi_bready(axi_bready)
  );

endmodule
