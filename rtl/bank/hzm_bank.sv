// Esposende-HZM bank partition

module hzm_bank
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
#(
  parameter int MISS_SLOTS = 12
) (
  input  logic clk,
  input  logic rst_n,

  // north edge
  input  logic req_valid,
  input  logic req_flush,
  input  logic [SEQ_BITS-1:0] req_seq,
  input  logic [1:0] req_surface,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [SET_BITS-1:0] req_set,
  input  logic [ENTRY_BITS-1:0] req_entry,
  input  logic [2:0] req_depth_func,
  input  logic [2:0] req_stencil_func,
  input  logic req_update,
  input  logic req_full,
  input  logic [3:0] req_flush_mask,
  input  logic [DEPTH_BITS-1:0] req_min,
  input  logic [DEPTH_BITS-1:0] req_max,
  input  logic [STENCIL_BITS-1:0] req_stencil_ref,
  output logic req_credit,
  output logic res_valid,
  output logic [SEQ_BITS-1:0] res_seq,
  output logic res_flush,
  output logic [1:0] res_outcome,
  output logic res_updated,
  output logic res_skipped,

  // south edge
  output logic lb_valid,
  output logic [1:0] lb_kind,
  output logic [63:0] lb_data,
  input  logic lb_credit,
  input  logic fb_valid,
  input  logic [SLOT_BITS-1:0] fb_slot,
  input  logic fb_error,
  input  logic [63:0] fb_data,
  output logic fb_credit,

  // scan
  // The flow stitches the chains and ties the clock gates' test enables. Until then these inputs have no load.
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int SLOT_INDEX_BITS = $clog2(MISS_SLOTS);

  logic local_rst_n;
  logic output_rst_n;
  bank_request_t arriving_request;
  logic head_valid;
  bank_request_t head_request;
  logic pop;

  logic [MISS_SLOTS-1:0] slot_active;
  logic [MISS_SLOTS-1:0][SET_BITS-1:0] slot_set;
  logic [MISS_SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [MISS_SLOTS-1:0][1:0] slot_way;
  logic free_slot_valid;
  logic [SLOT_INDEX_BITS-1:0] free_slot;
  logic wait_space;
  logic tracker_empty;

  logic allocate;
  logic [SET_BITS-1:0] allocate_set;
  logic [TAG_BITS-1:0] allocate_tag;
  logic [1:0] allocate_surface;
  logic [1:0] allocate_way;
  logic park;
  logic [MISS_SLOTS-1:0] claim_select;
  logic [MISS_SLOTS-1:0] match_select;
  bank_test_t park_test;
  logic hit_issue;
  bank_test_t hit_test;
  logic [SET_BITS-1:0] hit_set;
  logic [1:0] hit_way;

  logic tag_write_valid;
  logic [1:0] tag_write_way;
  logic [SET_BITS-1:0] tag_write_set;
  logic [TAG_WORD_BITS-1:0] tag_write_word;
  logic tag_write_grant;
  logic tag_stuck;
  logic retire_valid;
  logic [SET_BITS-1:0] retire_set;
  logic [1:0] retire_way;

  logic replay_ready;
  logic replay_issue;
  bank_test_t replay_test;
  logic [SET_BITS-1:0] replay_set;
  logic [1:0] replay_way;
  logic b4_open;

  logic issue_valid;
  bank_test_t issue_test;
  logic [SET_BITS-1:0] issue_set;
  logic [1:0] issue_way;

  logic [2:0] stage_valid;
  logic [2:0][SET_BITS-1:0] stage_set;
  logic [2:0][1:0] stage_way;
  logic test_busy;

  logic test_read_valid;
  logic [1:0] test_read_way;
  logic [6:0] test_read_address;
  logic test_write_valid;
  logic [1:0] test_write_way;
  logic [6:0] test_write_address;
  logic [LINE_WORD_BITS-1:0] test_write_data;
  logic evict_read_valid;
  logic [1:0] evict_read_way;
  logic [6:0] evict_read_address;
  logic fill_write_valid;
  logic [1:0] fill_write_way;
  logic [6:0] fill_write_address;
  logic [LINE_WORD_BITS-1:0] fill_write_data;
  logic [WAYS-1:0][LINE_WORD_BITS-1:0] line_read_data;

  logic [1:0][SET_BITS-1:0] lru_query_set;
  logic [1:0][2:0] lru_query_bits;
  logic touch_valid;
  logic [SET_BITS-1:0] touch_set;
  logic [1:0] touch_way;
  logic line_space_two;
  logic line_space_one;
  logic line_idle;
  logic lookup_write_back_push;
  bank_line_command_t lookup_write_back_command;
  logic miss_push;
  bank_line_command_t miss_command;
  logic fill_done;
  logic [SLOT_BITS-1:0] fill_slot;
  logic evict_hold;

  logic flush_pending;
  logic [3:0] flush_mask;
  logic [SEQ_BITS-1:0] flush_seq;
  logic flush_start;
  logic flush_done;
  logic flush_tag_read;
  logic [SET_BITS-1:0] flush_tag_set;
  logic flush_invalidate;
  logic [SET_BITS-1:0] flush_invalidate_set;
  logic [1:0] flush_invalidate_way;
  logic flush_write_back_push;
  bank_line_command_t flush_write_back_command;
  logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data;
  logic [SETS-1:0][WAYS-1:0] valid_bits;
  logic [SETS-1:0][WAYS-1:0] dirty_bits;

  // Register the bank reset
  // The reset port arrives late in the cycle and reaches every control flop, so the bank spreads a
  // registered copy. The input queue takes the port directly and so refuses nothing in the first
  // cycle after reset, and the output registers are held in reset by both.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign output_rst_n = rst_n && local_rst_n;

  // Queue requests
  assign arriving_request.flush = req_flush;
  assign arriving_request.flush_mask = req_flush_mask;
  assign arriving_request.tag = req_tag;
  assign arriving_request.set = req_set;
  assign arriving_request.test.seq = req_seq;
  assign arriving_request.surface = req_surface;
  assign arriving_request.test.entry = req_entry;
  assign arriving_request.test.depth_func = req_depth_func;
  assign arriving_request.test.stencil_func = req_stencil_func;
  assign arriving_request.test.update = req_update;
  assign arriving_request.test.full = req_full;
  assign arriving_request.test.depth_min = req_min;
  assign arriving_request.test.depth_max = req_max;
  assign arriving_request.test.stencil_ref = req_stencil_ref;

  hzm_bank_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(req_valid),
    .push_request(arriving_request),
    .pop(pop),
    .head_valid(head_valid),
    .head_request(head_request),
    .credit(req_credit)
  );

  // Look up tags and slots
  hzm_bank_lookup #(
    .MISS_SLOTS(MISS_SLOTS)
  ) u_lookup (
    .clk(clk),
    .rst_n(local_rst_n),
    .head_valid(head_valid),
    .head_request(head_request),
    .pop(pop),
    .replay_ready(replay_ready),
    .replay_issue(replay_issue),
    .tag_stuck(tag_stuck),
    .evict_hold(evict_hold),
    .b4_open(b4_open),
    .slot_active(slot_active),
    .slot_set(slot_set),
    .slot_tag(slot_tag),
    .slot_way(slot_way),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .wait_space(wait_space),
    .tag_write_valid(tag_write_valid),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_word(tag_write_word),
    .tag_write_grant(tag_write_grant),
    .retire_valid(retire_valid),
    .retire_set(retire_set),
    .retire_way(retire_way),
    .stage_valid(stage_valid),
    .stage_set(stage_set),
    .stage_way(stage_way),
    .dirty_valid(test_write_valid),
    .dirty_set(test_write_address[6:2]),
    .dirty_way(test_write_way),
    .lru_query_set(lru_query_set),
    .lru_query_bits(lru_query_bits),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .line_space(line_space_two),
    .write_back_push(lookup_write_back_push),
    .write_back_command(lookup_write_back_command),
    .miss_push(miss_push),
    .miss_command(miss_command),
    .park(park),
    .claim_select(claim_select),
    .match_select(match_select),
    .park_test(park_test),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_tag(allocate_tag),
    .allocate_surface(allocate_surface),
    .allocate_way(allocate_way),
    .hit_issue(hit_issue),
    .hit_test(hit_test),
    .hit_set(hit_set),
    .hit_way(hit_way),
    .flush_pending(flush_pending),
    .flush_mask(flush_mask),
    .flush_seq(flush_seq),
    .flush_done(flush_done),
    .flush_tag_read(flush_tag_read),
    .flush_tag_set(flush_tag_set),
    .flush_invalidate(flush_invalidate),
    .flush_invalidate_set(flush_invalidate_set),
    .flush_invalidate_way(flush_invalidate_way),
    .tag_read_data(tag_read_data),
    .valid_bits(valid_bits),
    .dirty_bits(dirty_bits)
  );

  // Track misses and waiting tests
  hzm_miss_tracker #(
    .MISS_SLOTS(MISS_SLOTS)
  ) u_miss_tracker (
    .clk(clk),
    .rst_n(local_rst_n),
    .slot_active(slot_active),
    .slot_set(slot_set),
    .slot_tag(slot_tag),
    .slot_way(slot_way),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .wait_space(wait_space),
    .empty(tracker_empty),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_tag(allocate_tag),
    .allocate_surface(allocate_surface),
    .allocate_way(allocate_way),
    .park(park),
    .claim_select(claim_select),
    .match_select(match_select),
    .park_test(park_test),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .tag_write_valid(tag_write_valid),
    .tag_write_way(tag_write_way),
    .tag_write_set(tag_write_set),
    .tag_write_word(tag_write_word),
    .tag_write_grant(tag_write_grant),
    .tag_stuck(tag_stuck),
    .replay_ready(replay_ready),
    .replay_test(replay_test),
    .replay_set(replay_set),
    .replay_way(replay_way),
    .replay_issue(replay_issue),
    .retire_valid(retire_valid),
    .retire_set(retire_set),
    .retire_way(retire_way)
  );

  // Replay into B4 when B3 leaves it free
  assign replay_issue = replay_ready && b4_open && !evict_hold;
  assign issue_valid = hit_issue || replay_issue;
  assign issue_test = replay_issue ? replay_test : hit_test;
  assign issue_set = replay_issue ? replay_set : hit_set;
  assign issue_way = replay_issue ? replay_way : hit_way;

  // Test tiles
  hzm_bank_test u_test (
    .clk(clk),
    .rst_n(local_rst_n),
    .output_rst_n(output_rst_n),
    .issue_valid(issue_valid),
    .issue_test(issue_test),
    .issue_set(issue_set),
    .issue_way(issue_way),
    .read_valid(test_read_valid),
    .read_way(test_read_way),
    .read_address(test_read_address),
    .read_data(line_read_data),
    .write_valid(test_write_valid),
    .write_way(test_write_way),
    .write_address(test_write_address),
    .write_data(test_write_data),
    .stage_valid(stage_valid),
    .stage_set(stage_set),
    .stage_way(stage_way),
    .busy(test_busy),
    .flush_done(flush_done),
    .flush_seq(flush_seq),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_flush(res_flush),
    .res_outcome(res_outcome),
    .res_updated(res_updated),
    .res_skipped(res_skipped)
  );

  // Evict, write back and fill
  hzm_bank_evict #(
    .MISS_SLOTS(MISS_SLOTS)
  ) u_evict (
    .clk(clk),
    .rst_n(local_rst_n),
    .output_rst_n(output_rst_n),
    .lru_query_set(lru_query_set),
    .lru_query_bits(lru_query_bits),
    .touch_valid(touch_valid),
    .touch_set(touch_set),
    .touch_way(touch_way),
    .push_first(lookup_write_back_push || flush_write_back_push),
    .command_first(flush_write_back_push ? flush_write_back_command : lookup_write_back_command),
    .push_second(miss_push),
    .command_second(miss_command),
    .lookup_pushes(2'(lookup_write_back_push) + 2'(miss_push)),
    .space_two(line_space_two),
    .space_one(line_space_one),
    .idle(line_idle),
    .lb_valid(lb_valid),
    .lb_kind(lb_kind),
    .lb_data(lb_data),
    .lb_credit(lb_credit),
    .test_read_valid(test_read_valid),
    .test_read_way(test_read_way),
    .read_valid(evict_read_valid),
    .read_way(evict_read_way),
    .read_address(evict_read_address),
    .read_data(line_read_data),
    .test_write_valid(test_write_valid),
    .test_write_way(test_write_way),
    .fill_write_valid(fill_write_valid),
    .fill_write_way(fill_write_way),
    .fill_write_address(fill_write_address),
    .fill_write_data(fill_write_data),
    .fb_valid(fb_valid),
    .fb_slot(fb_slot),
    .fb_error(fb_error),
    .fb_data(fb_data),
    .fb_credit(fb_credit),
    .slot_set(slot_set),
    .slot_way(slot_way),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .hold(evict_hold)
  );

  // Flush once every earlier test has finished
  assign flush_start = flush_pending && !test_busy && tracker_empty;

  hzm_bank_flush u_flush (
    .clk(clk),
    .rst_n(local_rst_n),
    .start(flush_start),
    .mask(flush_mask),
    .done(flush_done),
    .valid_bits(valid_bits),
    .dirty_bits(dirty_bits),
    .tag_read(flush_tag_read),
    .tag_set(flush_tag_set),
    .tag_read_data(tag_read_data),
    .invalidate(flush_invalidate),
    .invalidate_set(flush_invalidate_set),
    .invalidate_way(flush_invalidate_way),
    .line_space(line_space_one),
    .line_idle(line_idle),
    .write_back_push(flush_write_back_push),
    .write_back_command(flush_write_back_command)
  );

  // Share the line SRAM ports
  // B4 and B6 own the ports of their way, and the write-back and fill logic keeps to the other ways.
  for (genvar w = 0; w < WAYS; w++) begin : g_line
    logic test_reads;
    logic test_writes;

    assign test_reads = test_read_valid && test_read_way == 2'(w);
    assign test_writes = test_write_valid && test_write_way == 2'(w);

    hzm_line_ram u_line_ram (
      .clk(clk),
      .read(test_reads || (evict_read_valid && evict_read_way == 2'(w))),
      .read_address(test_reads ? test_read_address : evict_read_address),
      .read_data(line_read_data[w]),
      .write(test_writes || (fill_write_valid && fill_write_way == 2'(w))),
      .write_address(test_writes ? test_write_address : fill_write_address),
      .write_data(test_writes ? test_write_data : fill_write_data)
    );
  end

  // Leave scan to the flow
  assign scan_out = '0;

endmodule
