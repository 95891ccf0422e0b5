// Miss tracker

module hzm_miss_tracker
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
#(
  parameter int MISS_SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // slot table, read by the lookup
  output logic [MISS_SLOTS-1:0] slot_active,
  output logic [MISS_SLOTS-1:0][SET_BITS-1:0] slot_set,
  output logic [MISS_SLOTS-1:0][TAG_BITS-1:0] slot_tag,
  output logic [MISS_SLOTS-1:0][1:0] slot_way,
  output logic free_slot_valid,
  output logic [$clog2(MISS_SLOTS)-1:0] free_slot,
  output logic wait_space,
  output logic empty,

  // allocation and parking from B3
  input  logic allocate,
  input  logic [SET_BITS-1:0] allocate_set,
  input  logic [TAG_BITS-1:0] allocate_tag,
  input  logic [1:0] allocate_surface,
  input  logic [1:0] allocate_way,
  input  logic park,
  input  logic [$clog2(MISS_SLOTS)-1:0] park_slot,
  input  bank_test_t park_test,

  // fills
  input  logic fill_done,
  input  logic [SLOT_BITS-1:0] fill_slot,

  // tag install
  output logic tag_write_valid,
  output logic [1:0] tag_write_way,
  output logic [SET_BITS-1:0] tag_write_set,
  output logic [TAG_WORD_BITS-1:0] tag_write_word,
  input  logic tag_write_grant,
  output logic tag_stuck,

  // replay into B4
  output logic replay_ready,
  output bank_test_t replay_test,
  output logic [SET_BITS-1:0] replay_set,
  output logic [1:0] replay_way,
  input  logic replay_issue,

  // line installed after its last replay
  output logic retire_valid,
  output logic [SET_BITS-1:0] retire_set,
  output logic [1:0] retire_way
);

  localparam int SLOT_INDEX_BITS = $clog2(MISS_SLOTS);
  localparam int WAIT_ENTRIES = 2 * MISS_SLOTS;
  localparam int WAIT_INDEX_BITS = $clog2(WAIT_ENTRIES);
  localparam int COUNT_BITS = $clog2(WAIT_ENTRIES + 1);

  logic [MISS_SLOTS-1:0] slot_filled;
  logic [MISS_SLOTS-1:0] slot_tag_pending;
  logic [MISS_SLOTS-1:0][1:0] slot_surface;
  logic [MISS_SLOTS-1:0][COUNT_BITS-1:0] slot_count;
  logic [MISS_SLOTS-1:0][WAIT_INDEX_BITS-1:0] slot_head;
  logic [MISS_SLOTS-1:0][WAIT_INDEX_BITS-1:0] slot_tail;

  logic [WAIT_ENTRIES-1:0] wait_used;
  bank_test_t wait_test [WAIT_ENTRIES];
  logic [WAIT_INDEX_BITS-1:0] wait_next [WAIT_ENTRIES];

  logic [WAIT_INDEX_BITS-1:0] free_entry;
  logic [MISS_SLOTS-1:0] replay_candidates;
  logic [SLOT_INDEX_BITS-1:0] replay_slot;
  logic [WAIT_INDEX_BITS-1:0] replay_entry;
  logic [MISS_SLOTS-1:0] retire_candidates;
  logic [SLOT_INDEX_BITS-1:0] retire_slot;
  logic retire_candidate_valid;
  logic [SLOT_INDEX_BITS-1:0] tag_write_slot;
  logic [MISS_SLOTS-1:0] fill_hits;

  // Pick a free slot and a free waiting entry
  always_comb begin
    free_slot_valid = 1'b0;
    free_slot = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (!slot_active[s]) begin
        free_slot_valid = 1'b1;
        free_slot = SLOT_INDEX_BITS'(s);
      end
    end
  end

  always_comb begin
    wait_space = 1'b0;
    free_entry = '0;
    for (int e = WAIT_ENTRIES - 1; e >= 0; e--) begin
      if (!wait_used[e]) begin
        wait_space = 1'b1;
        free_entry = WAIT_INDEX_BITS'(e);
      end
    end
  end

  assign empty = ~|slot_active;

  // Choose the filled slot to replay from
  always_comb begin
    replay_slot = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      replay_candidates[s] = slot_active[s] && slot_filled[s] && (slot_count[s] != '0);
      if (replay_candidates[s]) begin
        replay_slot = SLOT_INDEX_BITS'(s);
      end
    end
  end

  assign replay_ready = |replay_candidates;
  assign replay_entry = slot_head[replay_slot];
  assign replay_test = wait_test[replay_entry];
  assign replay_set = slot_set[replay_slot];
  assign replay_way = slot_way[replay_slot];

  // Choose one slot to retire
  // The park of this cycle cancels the retirement, because the new test must replay from the slot.
  always_comb begin
    retire_slot = '0;
    retire_candidate_valid = 1'b0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      retire_candidates[s] = slot_active[s] && slot_filled[s] && !slot_tag_pending[s];
      if (replay_issue && replay_slot == SLOT_INDEX_BITS'(s)) begin
        retire_candidates[s] = retire_candidates[s] && (slot_count[s] == COUNT_BITS'(1));
      end else begin
        retire_candidates[s] = retire_candidates[s] && (slot_count[s] == '0);
      end
      if (retire_candidates[s]) begin
        retire_slot = SLOT_INDEX_BITS'(s);
        retire_candidate_valid = 1'b1;
      end
    end
  end

  assign retire_valid = retire_candidate_valid && !(park && park_slot == retire_slot);
  assign retire_set = slot_set[retire_slot];
  assign retire_way = slot_way[retire_slot];

  // Choose one pending tag install
  always_comb begin
    tag_write_valid = 1'b0;
    tag_write_slot = '0;
    tag_stuck = 1'b0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (slot_active[s] && slot_tag_pending[s]) begin
        tag_write_valid = 1'b1;
        tag_write_slot = SLOT_INDEX_BITS'(s);
      end
      if (slot_active[s] && slot_tag_pending[s] && slot_filled[s] && slot_count[s] == '0) begin
        tag_stuck = 1'b1;
      end
    end
  end

  assign tag_write_way = slot_way[tag_write_slot];
  assign tag_write_set = slot_set[tag_write_slot];
  assign tag_write_word = {slot_surface[tag_write_slot], slot_tag[tag_write_slot]};

  // Decode the fill slot
  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      fill_hits[s] = fill_done && fill_slot == SLOT_BITS'(s);
    end
  end

  // Update slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_filled <= '0;
      slot_tag_pending <= '0;
      slot_count <= '0;
    end else begin
      for (int s = 0; s < MISS_SLOTS; s++) begin
        if (allocate && free_slot == SLOT_INDEX_BITS'(s)) begin
          slot_active[s] <= 1'b1;
          slot_filled[s] <= 1'b0;
          slot_tag_pending[s] <= 1'b1;
        end
        if (retire_valid && retire_slot == SLOT_INDEX_BITS'(s)) begin
          slot_active[s] <= 1'b0;
        end
        if (fill_hits[s]) begin
          slot_filled[s] <= 1'b1;
        end
        if (tag_write_grant && tag_write_slot == SLOT_INDEX_BITS'(s)) begin
          slot_tag_pending[s] <= 1'b0;
        end
        if ((park && park_slot == SLOT_INDEX_BITS'(s)) && !(replay_issue && replay_slot == SLOT_INDEX_BITS'(s))) begin
          slot_count[s] <= slot_count[s] + 1'b1;
        end
        if (!(park && park_slot == SLOT_INDEX_BITS'(s)) && (replay_issue && replay_slot == SLOT_INDEX_BITS'(s))) begin
          slot_count[s] <= slot_count[s] - 1'b1;
        end
      end
    end
  end

  // Record the line of a new slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (allocate && free_slot == SLOT_INDEX_BITS'(s)) begin
        slot_set[s] <= allocate_set;
        slot_tag[s] <= allocate_tag;
        slot_surface[s] <= allocate_surface;
        slot_way[s] <= allocate_way;
      end
    end
  end

  // Link waiting tests in arrival order per slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (replay_issue && replay_slot == SLOT_INDEX_BITS'(s)) begin
        if (slot_count[s] == COUNT_BITS'(1)) begin
          slot_head[s] <= free_entry;
        end else begin
          slot_head[s] <= wait_next[replay_entry];
        end
      end
      if (park && park_slot == SLOT_INDEX_BITS'(s)) begin
        if (slot_count[s] == '0) begin
          slot_head[s] <= free_entry;
        end
        slot_tail[s] <= free_entry;
      end
    end
    if (park && slot_count[park_slot] != '0) begin
      wait_next[slot_tail[park_slot]] <= free_entry;
    end
  end

  // Store waiting tests
  always_ff @(posedge clk) begin
    if (park) begin
      wait_test[free_entry] <= park_test;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_used <= '0;
    end else begin
      for (int e = 0; e < WAIT_ENTRIES; e++) begin
        if (replay_issue && replay_entry == WAIT_INDEX_BITS'(e)) begin
          wait_used[e] <= 1'b0;
        end
        if (park && free_entry == WAIT_INDEX_BITS'(e)) begin
          wait_used[e] <= 1'b1;
        end
      end
    end
  end

endmodule
