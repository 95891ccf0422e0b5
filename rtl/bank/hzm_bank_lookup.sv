// Bank lookup, stages B2 and B3

module hzm_bank_lookup
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
#(
  parameter int MISS_SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // B1, the head of the input queue
  input  logic head_valid,
  input  bank_request_t head_request,
  output logic pop,

  // pacing
  input  logic replay_ready,
  input  logic replay_issue,
  input  logic tag_stuck,
  input  logic evict_hold,
  output logic b4_open,

  // slot table
  input  logic [MISS_SLOTS-1:0] slot_active,
  input  logic [MISS_SLOTS-1:0][SET_BITS-1:0] slot_set,
  input  logic [MISS_SLOTS-1:0][TAG_BITS-1:0] slot_tag,
  input  logic [MISS_SLOTS-1:0][1:0] slot_way,
  input  logic free_slot_valid,
  input  logic [$clog2(MISS_SLOTS)-1:0] free_slot,
  input  logic wait_space,

  // tag install and line install
  input  logic tag_write_valid,
  input  logic [1:0] tag_write_way,
  input  logic [SET_BITS-1:0] tag_write_set,
  input  logic [TAG_WORD_BITS-1:0] tag_write_word,
  output logic tag_write_grant,
  input  logic retire_valid,
  input  logic [SET_BITS-1:0] retire_set,
  input  logic [1:0] retire_way,

  // lines in B4 to B6 and their range writes
  input  logic [2:0] stage_valid,
  input  logic [2:0][SET_BITS-1:0] stage_set,
  input  logic [2:0][1:0] stage_way,
  input  logic dirty_valid,
  input  logic [SET_BITS-1:0] dirty_set,
  input  logic [1:0] dirty_way,

  // pseudo-LRU trees of the sets in B2 and B3
  output logic [1:0][SET_BITS-1:0] lru_query_set,
  input  logic [1:0][2:0] lru_query_bits,
  output logic touch_valid,
  output logic [SET_BITS-1:0] touch_set,
  output logic [1:0] touch_way,

  // line bus commands
  input  logic line_space,
  output logic write_back_push,
  output bank_line_command_t write_back_command,
  output logic miss_push,
  output bank_line_command_t miss_command,

  // B3 outcome
  output logic park,
  output logic [MISS_SLOTS-1:0] claim_select,
  output logic [MISS_SLOTS-1:0] match_select,
  output bank_test_t park_test,
  output logic allocate,
  output logic [SET_BITS-1:0] allocate_set,
  output logic [TAG_BITS-1:0] allocate_tag,
  output logic [1:0] allocate_surface,
  output logic [1:0] allocate_way,
  output logic hit_issue,
  output bank_test_t hit_test,
  output logic [SET_BITS-1:0] hit_set,
  output logic [1:0] hit_way,

  // flush
  output logic flush_pending,
  output logic [3:0] flush_mask,
  output logic [SEQ_BITS-1:0] flush_seq,
  input  logic flush_done,
  input  logic flush_tag_read,
  input  logic [SET_BITS-1:0] flush_tag_set,
  input  logic flush_invalidate,
  input  logic [SET_BITS-1:0] flush_invalidate_set,
  input  logic [1:0] flush_invalidate_way,
  output logic [WAYS-1:0][TAG_WORD_BITS-1:0] tag_read_data,
  output logic [SETS-1:0][WAYS-1:0] valid_bits,
  output logic [SETS-1:0][WAYS-1:0] dirty_bits
);

  localparam int SLOT_INDEX_BITS = $clog2(MISS_SLOTS);

  typedef struct packed {
    logic [WAYS-1:0] valid;
    logic [WAYS-1:0] dirty;
    logic [WAYS-1:0] slot_held;
    logic [2:0] lru;
  } set_state_t;

  typedef struct packed {
    logic valid;
    logic [1:0] way;
    logic entered;
    logic stayed;
  } line_event_t;

  logic b2_valid;
  bank_request_t b2_request;
  logic [MISS_SLOTS-1:0] b2_slot_match;
  logic b2_same_line;

  logic b3_valid;
  bank_request_t b3_request;
  logic [SETS-1:0] b3_set_select;
  logic [MISS_SLOTS-1:0] b3_slot_match;
  logic b3_same_line;
  logic b3_entered;
  set_state_t b2_state;
  set_state_t b3_state;
  set_state_t entered_state;
  set_state_t stayed_state;
  set_state_t live_state;
  line_event_t last_victim;
  logic last_retire_valid;
  logic [1:0] last_retire_way;
  line_event_t previous_retire;
  line_event_t last_flush;
  line_event_t last_dirty;
  line_event_t last_touch;
  line_event_t previous_touch;
  logic [SET_BITS-1:0] last_touch_set;
  logic b3_touch;
  logic [1:0] b3_touch_way;
  logic [SET_BITS-1:0] last_retire_set;
  logic retire_bypass;
  logic earlier_retire_bypass;
  logic dirty_bypass;
  logic flush_bypass;
  logic victim_bypass;
  logic touch_bypass;
  logic earlier_touch_bypass;
  logic [2:0] live_lru;
  logic [1:0] victim_preferred;
  logic b3_stall;
  logic tag_fresh;
  logic allocated_last;
  logic [SLOT_INDEX_BITS-1:0] allocated_slot;

  logic b3_test;
  logic b3_flush;
  logic b3_ready;
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] set_dirty;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] tag_hits;
  logic tag_hit;
  logic [1:0] tag_hit_way;
  logic [MISS_SLOTS-1:0] slot_hits;
  logic slot_hit;
  logic [WAYS-1:0] held;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] empty_candidates;
  logic victim_found;
  logic [1:0] victim_way;
  logic [TAG_WORD_BITS-1:0] victim_word;
  logic [TAG_WORD_BITS-1:0] queued_victim_word;
  logic [TAG_BITS-1:0] queued_tag;
  logic [SET_BITS-1:0] queued_set;
  logic [SLOT_INDEX_BITS-1:0] queued_slot;
  logic [1:0] queued_way;
  logic allocate_ready;
  logic park_in_flight;
  logic miss_issue;
  logic b3_hold;
  logic b3_leave;
  logic b2_free;
  logic front_bubble;

  logic read_b2;
  logic read_b3;
  logic [SET_BITS-1:0] tag_address;
  logic [WAYS-1:0] tag_write;

  // Match B2 against the slot table and the test in B3
  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      b2_slot_match[s] = slot_active[s] && slot_set[s] == b2_request.set && slot_tag[s] == b2_request.tag;
    end
  end

  assign b2_same_line = b3_valid && b3_request.set == b2_request.set && b3_request.tag == b2_request.tag;

  // Compare tags over four ways
  assign b3_test = b3_valid && !b3_request.flush;
  assign b3_flush = b3_valid && b3_request.flush;
  assign set_valid = live_state.valid;
  assign set_dirty = live_state.dirty;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign way_match[w] = tag_read_data[w][TAG_BITS-1:0] == b3_request.tag;
  end

  assign tag_hits = set_valid & way_match;

  always_comb begin
    tag_hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (tag_hits[w]) begin
        tag_hit_way = 2'(w);
      end
    end
  end

  assign tag_hit = |tag_hits;

  // Match live slots
  // A slot allocated by the previous test was not in the table when this test was in B2.
  always_comb begin
    slot_hits = b3_slot_match & slot_active;
    if (allocated_last && b3_same_line && slot_active[allocated_slot]) begin
      slot_hits[allocated_slot] = 1'b1;
    end
  end

  assign slot_hit = |slot_hits;

  // Read the set state for B2 and for a held B3
  // Both are registered every cycle and the choice between them is made in B3, so the victim choice
  // starts from registers. The slot part can hold a way one cycle after its slot retired, which only
  // narrows the choice.
  assign lru_query_set[0] = b2_request.set;
  assign lru_query_set[1] = b3_request.set;

  always_comb begin
    b2_state.valid = valid_bits[b2_request.set];
    b2_state.dirty = dirty_bits[b2_request.set];
    b2_state.lru = lru_query_bits[0];
    b2_state.slot_held = '0;
    b3_state.valid = valid_bits[b3_request.set];
    b3_state.dirty = dirty_bits[b3_request.set];
    b3_state.lru = lru_query_bits[1];
    b3_state.slot_held = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (slot_active[s] && slot_set[s] == b2_request.set) begin
        b2_state.slot_held[slot_way[s]] = 1'b1;
      end
      if (slot_active[s] && slot_set[s] == b3_request.set) begin
        b3_state.slot_held[slot_way[s]] = 1'b1;
      end
    end
  end

  // Bypass the last cycle's changes into the set state
  // Most changes carry their set match against both candidates for B3, made a cycle early. The
  // latest retirement is matched here instead, because its set settles late. A retirement reaches
  // the valid bits one cycle late, so the two latest are bypassed.
  assign retire_bypass = last_retire_valid && last_retire_set == b3_request.set;
  assign earlier_retire_bypass = previous_retire.valid && (b3_entered ? previous_retire.entered : previous_retire.stayed);
  assign dirty_bypass = last_dirty.valid && (b3_entered ? last_dirty.entered : last_dirty.stayed);
  assign flush_bypass = last_flush.valid && (b3_entered ? last_flush.entered : last_flush.stayed);
  assign victim_bypass = last_victim.valid && (b3_entered ? last_victim.entered : last_victim.stayed);
  assign touch_bypass = last_touch.valid && (b3_entered ? last_touch.entered : last_touch.stayed);
  assign earlier_touch_bypass = previous_touch.valid && (b3_entered ? previous_touch.entered : previous_touch.stayed);

  always_comb begin
    live_state = b3_entered ? entered_state : stayed_state;
    for (int w = 0; w < WAYS; w++) begin
      if (retire_bypass && last_retire_way == 2'(w)) begin
        live_state.valid[w] = 1'b1;
      end
      if (earlier_retire_bypass && previous_retire.way == 2'(w)) begin
        live_state.valid[w] = 1'b1;
      end
      if (dirty_bypass && last_dirty.way == 2'(w)) begin
        live_state.dirty[w] = 1'b1;
      end
      if (flush_bypass && last_flush.way == 2'(w)) begin
        live_state.valid[w] = 1'b0;
        live_state.dirty[w] = 1'b0;
      end
      if (victim_bypass && last_victim.way == 2'(w)) begin
        live_state.valid[w] = 1'b0;
        live_state.dirty[w] = 1'b0;
        live_state.slot_held[w] = 1'b1;
      end
    end
  end

  // Turn the tree away from the ways touched in the last two cycles
  // The pseudo-LRU bits take a touch one cycle late, like the valid bits take a retirement.
  function automatic logic [2:0] turned(input logic [2:0] bits, input logic [1:0] way);
    turned = bits;
    turned[0] = !way[1];
    if (way[1]) begin
      turned[2] = !way[0];
    end else begin
      turned[1] = !way[0];
    end
  endfunction

  always_comb begin
    live_lru = live_state.lru;
    if (earlier_touch_bypass) begin
      live_lru = turned(live_lru, previous_touch.way);
    end
    if (touch_bypass) begin
      live_lru = turned(live_lru, last_touch.way);
    end
  end

  assign victim_preferred = live_lru[0] ? {1'b1, live_lru[2]} : {1'b0, live_lru[1]};

  // Mark ways that cannot be a victim
  always_comb begin
    held = live_state.slot_held;
    for (int k = 0; k < 3; k++) begin
      if (stage_valid[k] && stage_set[k] == b3_request.set) begin
        held[stage_way[k]] = 1'b1;
      end
    end
  end

  // Choose the victim
  assign candidates = ~held;
  assign empty_candidates = candidates & ~set_valid;

  always_comb begin
    victim_found = |candidates;
    victim_way = '0;
    if (candidates[victim_preferred] && (!set_valid[victim_preferred] || !(|empty_candidates))) begin
      victim_way = victim_preferred;
    end else if (|empty_candidates) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (empty_candidates[w]) begin
          victim_way = 2'(w);
        end
      end
    end else begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (candidates[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  assign victim_word = tag_read_data[victim_way];

  // Classify the test in B3
  assign b3_ready = tag_fresh && !replay_issue;
  assign allocate_ready = free_slot_valid && wait_space && victim_found && line_space;
  assign park_in_flight = b3_test && b3_ready && slot_hit && wait_space;
  assign hit_issue = b3_test && b3_ready && !slot_hit && tag_hit;
  assign miss_issue = b3_test && b3_ready && !slot_hit && !tag_hit && allocate_ready;
  assign b3_hold = (b3_test && !(park_in_flight || hit_issue || miss_issue)) || (b3_flush && !flush_done);
  assign b3_leave = !b3_hold;
  assign b4_open = !b3_valid || b3_flush || b3_stall;

  // Insert bubbles for replays and tag installs
  assign b2_free = !b2_valid || b3_leave;
  assign front_bubble = (replay_ready && b2_valid && b3_valid) || (tag_stuck && b2_valid) || evict_hold;
  assign pop = head_valid && b2_free && !front_bubble;

  // Drive the tag SRAMs
  // Read a held test's set again after a tag write, because the write leaves no valid read data.
  assign read_b3 = b3_test && b3_hold && !(tag_fresh && tag_write_valid);
  assign read_b2 = b3_leave && b2_valid && !b2_request.flush;
  assign tag_write_grant = tag_write_valid && !read_b3 && !read_b2 && !flush_tag_read;

  always_comb begin
    if (flush_tag_read) begin
      tag_address = flush_tag_set;
    end else if (read_b3) begin
      tag_address = b3_request.set;
    end else if (read_b2) begin
      tag_address = b2_request.set;
    end else begin
      tag_address = tag_write_set;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    assign tag_write[w] = tag_write_grant && tag_write_way == 2'(w);

    hzm_tag_ram #(
      .WIDTH(TAG_WORD_BITS)
    ) u_tag_ram (
      .clk(clk),
      .read(flush_tag_read || read_b3 || read_b2),
      .write(tag_write[w]),
      .address(tag_address),
      .write_data(tag_write_word),
      .read_data(tag_read_data[w])
    );
  end

  // Advance B2 and B3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b3_stall <= 1'b0;
      tag_fresh <= 1'b0;
      allocated_last <= 1'b0;
      b3_entered <= 1'b0;
    end else begin
      b3_entered <= b3_leave;
      if (b2_free) begin
        b2_valid <= pop;
      end
      if (b3_leave) begin
        b3_valid <= b2_valid;
        allocated_last <= miss_issue;
      end
      b3_stall <= b3_test && b3_hold;
      tag_fresh <= read_b3 || read_b2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      b2_request <= head_request;
    end
    if (b3_leave) begin
      b3_request <= b2_request;
      for (int s = 0; s < SETS; s++) begin
        b3_set_select[s] <= b2_request.set == SET_BITS'(s);
      end
      b3_slot_match <= b2_slot_match;
      b3_same_line <= b2_same_line;
    end
    if (miss_issue) begin
      allocated_slot <= free_slot;
    end
  end

  // Register the set state and this cycle's changes
  always_ff @(posedge clk) begin
    entered_state <= b2_state;
    stayed_state <= b3_state;
    last_victim.way <= victim_way;
    last_victim.entered <= b3_request.set == b2_request.set;
    last_victim.stayed <= 1'b1;
    last_retire_set <= retire_set;
    last_retire_way <= retire_way;
    previous_retire.way <= last_retire_way;
    previous_retire.entered <= last_retire_set == b2_request.set;
    previous_retire.stayed <= last_retire_set == b3_request.set;
    last_flush.way <= flush_invalidate_way;
    last_flush.entered <= flush_invalidate_set == b2_request.set;
    last_flush.stayed <= flush_invalidate_set == b3_request.set;
    last_dirty.way <= dirty_way;
    last_dirty.entered <= dirty_set == b2_request.set;
    last_dirty.stayed <= dirty_set == b3_request.set;
    last_touch.way <= b3_touch_way;
    last_touch.entered <= b3_request.set == b2_request.set;
    last_touch.stayed <= 1'b1;
    last_touch_set <= b3_request.set;
    previous_touch.way <= last_touch.way;
    previous_touch.entered <= last_touch_set == b2_request.set;
    previous_touch.stayed <= last_touch_set == b3_request.set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_victim.valid <= 1'b0;
      last_retire_valid <= 1'b0;
      previous_retire.valid <= 1'b0;
      last_flush.valid <= 1'b0;
      last_dirty.valid <= 1'b0;
      last_touch.valid <= 1'b0;
      previous_touch.valid <= 1'b0;
    end else begin
      last_victim.valid <= miss_issue;
      last_retire_valid <= retire_valid;
      previous_retire.valid <= last_retire_valid;
      last_flush.valid <= flush_invalidate;
      last_dirty.valid <= dirty_valid;
      last_touch.valid <= b3_touch;
      previous_touch.valid <= last_touch.valid;
    end
  end

  // Keep valid and dirty bits
  // Set a retired line's valid bit a cycle after the retirement, because the retire choice settles
  // late in the cycle. The stale slot part of the set state keeps the way from victim choice meanwhile.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic dirty_hit;
      logic retire_hit;
      logic victim_hit;
      logic flush_hit;

      assign dirty_hit = dirty_valid && dirty_set == SET_BITS'(s) && dirty_way == 2'(w);
      assign retire_hit = last_retire_valid && last_retire_set == SET_BITS'(s) && last_retire_way == 2'(w);
      assign victim_hit = miss_issue && b3_set_select[s] && victim_way == 2'(w);
      assign flush_hit = flush_invalidate && flush_invalidate_set == SET_BITS'(s) && flush_invalidate_way == 2'(w);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_bits[s][w] <= 1'b0;
          dirty_bits[s][w] <= 1'b0;
        end else if (victim_hit || flush_hit) begin
          valid_bits[s][w] <= 1'b0;
          dirty_bits[s][w] <= 1'b0;
        end else begin
          if (retire_hit) begin
            valid_bits[s][w] <= 1'b1;
          end
          if (dirty_hit) begin
            dirty_bits[s][w] <= 1'b1;
          end
        end
      end
    end
  end

  // Hand the test on
  assign park = park_in_flight || miss_issue;
  assign claim_select = park_in_flight ? slot_hits : '0;
  assign match_select = b3_test ? slot_hits : '0;
  assign park_test = b3_request.test;

  assign allocate = miss_issue;
  assign allocate_set = b3_request.set;
  assign allocate_tag = b3_request.tag;
  assign allocate_surface = b3_request.surface;
  assign allocate_way = victim_way;

  assign hit_test = b3_request.test;
  assign hit_set = b3_request.set;
  assign hit_way = tag_hit_way;

  assign b3_touch = hit_issue || miss_issue;
  assign b3_touch_way = hit_issue ? tag_hit_way : victim_way;
  assign touch_valid = last_touch.valid;
  assign touch_set = last_touch_set;
  assign touch_way = last_touch.way;

  // Queue the victim's write-back ahead of the miss
  // Push both in the cycle after B3, so the wide queue write does not wait for the classification.
  // The line space that B3 checks counts these two as already queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_push <= 1'b0;
      miss_push <= 1'b0;
    end else begin
      write_back_push <= miss_issue && set_valid[victim_way] && set_dirty[victim_way];
      miss_push <= miss_issue;
    end
  end

  always_ff @(posedge clk) begin
    queued_victim_word <= victim_word;
    queued_tag <= b3_request.tag;
    queued_set <= b3_request.set;
    queued_slot <= free_slot;
    queued_way <= victim_way;
  end

  assign write_back_command.write_back = 1'b1;
  assign write_back_command.tag = queued_victim_word[TAG_BITS-1:0];
  assign write_back_command.set = queued_set;
  assign write_back_command.field = SLOT_BITS'(queued_victim_word[TAG_BITS+1:TAG_BITS]);
  assign write_back_command.way = queued_way;

  assign miss_command.write_back = 1'b0;
  assign miss_command.tag = queued_tag;
  assign miss_command.set = queued_set;
  assign miss_command.field = SLOT_BITS'(queued_slot);
  assign miss_command.way = queued_way;

  assign flush_pending = b3_flush;
  assign flush_mask = b3_request.flush_mask;
  assign flush_seq = b3_request.test.seq;

endmodule
