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
  input  logic [MISS_SLOTS-1:0] claim_select,
  input  logic [MISS_SLOTS-1:0] match_select,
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

  logic [MISS_SLOTS-1:0] free_slot_select;
  logic [WAIT_INDEX_BITS-1:0] free_entry;
  logic [MISS_SLOTS-1:0] replay_candidates;
  logic [MISS_SLOTS-1:0] replay_select;
  logic [WAIT_INDEX_BITS-1:0] replay_entry;
  logic [MISS_SLOTS-1:0] retire_candidates;
  logic [MISS_SLOTS-1:0] retire_select;
  logic [MISS_SLOTS-1:0] idle_candidates;
  logic [MISS_SLOTS-1:0] last_replay;
  logic [MISS_SLOTS-1:0] idle_select;
  logic [MISS_SLOTS-1:0] replay_retire_select;
  logic [SET_BITS-1:0] idle_set;
  logic [1:0] idle_way;
  logic [SET_BITS-1:0] replay_retire_set;
  logic [1:0] replay_retire_way;
  logic [SLOT_INDEX_BITS-1:0] tag_write_slot;
  logic [MISS_SLOTS-1:0] fill_hits;
  logic [COUNT_BITS-1:0] link_count;
  logic [WAIT_INDEX_BITS-1:0] link_tail;

  // Pick a free slot and a free waiting entry
  always_comb begin
    free_slot_valid = 1'b0;
    free_slot = '0;
    free_slot_select = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (!slot_active[s]) begin
        free_slot_valid = 1'b1;
        free_slot = SLOT_INDEX_BITS'(s);
        free_slot_select = '0;
        free_slot_select[s] = 1'b1;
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
    replay_select = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      replay_candidates[s] = slot_active[s] && slot_filled[s] && (slot_count[s] != '0);
      if (replay_candidates[s]) begin
        replay_select = '0;
        replay_select[s] = 1'b1;
      end
    end
  end

  always_comb begin
    replay_entry = '0;
    replay_set = '0;
    replay_way = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (replay_select[s]) begin
        replay_entry = replay_entry | slot_head[s];
        replay_set = replay_set | slot_set[s];
        replay_way = replay_way | slot_way[s];
      end
    end
  end

  assign replay_ready = |replay_candidates;
  assign replay_test = wait_test[replay_entry];

  // Choose one slot to retire
  // Choose with and without this cycle's replay, so the late replay decision only selects. A park
  // behind the slot in this cycle cancels the retirement, because that test must replay from it.
  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      idle_candidates[s] = slot_active[s] && slot_filled[s] && !slot_tag_pending[s] && slot_count[s] == '0;
      last_replay[s] = slot_active[s] && slot_filled[s] && !slot_tag_pending[s] && slot_count[s] == COUNT_BITS'(1)
                    && replay_select[s];
    end
    idle_select = '0;
    replay_retire_select = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (idle_candidates[s]) begin
        idle_select = '0;
        idle_select[s] = 1'b1;
      end
      if (idle_candidates[s] || last_replay[s]) begin
        replay_retire_select = '0;
        replay_retire_select[s] = 1'b1;
      end
    end
  end

  assign retire_candidates = replay_issue ? (idle_candidates | last_replay) : idle_candidates;
  assign retire_select = replay_issue ? replay_retire_select : idle_select;

  always_comb begin
    idle_set = '0;
    idle_way = '0;
    replay_retire_set = '0;
    replay_retire_way = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (idle_select[s]) begin
        idle_set = idle_set | slot_set[s];
        idle_way = idle_way | slot_way[s];
      end
      if (replay_retire_select[s]) begin
        replay_retire_set = replay_retire_set | slot_set[s];
        replay_retire_way = replay_retire_way | slot_way[s];
      end
    end
  end

  assign retire_set = replay_issue ? replay_retire_set : idle_set;
  assign retire_way = replay_issue ? replay_retire_way : idle_way;
  assign retire_valid = |retire_candidates && !(|(claim_select & retire_select));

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
        if (allocate && free_slot_select[s]) begin
          slot_active[s] <= 1'b1;
          slot_filled[s] <= 1'b0;
          slot_tag_pending[s] <= 1'b1;
          slot_count[s] <= COUNT_BITS'(1);
        end
        if (retire_valid && retire_select[s]) begin
          slot_active[s] <= 1'b0;
        end
        if (fill_hits[s]) begin
          slot_filled[s] <= 1'b1;
        end
        if (tag_write_grant && tag_write_slot == SLOT_INDEX_BITS'(s)) begin
          slot_tag_pending[s] <= 1'b0;
        end
        if (claim_select[s] && !(replay_issue && replay_select[s])) begin
          slot_count[s] <= slot_count[s] + 1'b1;
        end
        if (!claim_select[s] && (replay_issue && replay_select[s])) begin
          slot_count[s] <= slot_count[s] - 1'b1;
        end
      end
    end
  end

  // Record the line of a new slot
  // Write B3's line into the free slot in every cycle, because only its active bit needs the late
  // allocate decision. An inactive slot's line is never read.
  always_ff @(posedge clk) begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (free_slot_select[s]) begin
        slot_set[s] <= allocate_set;
        slot_tag[s] <= allocate_tag;
        slot_surface[s] <= allocate_surface;
        slot_way[s] <= allocate_way;
      end
    end
  end

  // Link waiting tests in arrival order per slot
  // Start the free slot's list at the free entry in every cycle, so that an allocation needs no late
  // enable here. An inactive slot's list is never read. Link the free entry behind the tail of the
  // slot that B3 matches, parked or not, because a tail's link is read only after a later park,
  // which writes it again.
  always_comb begin
    link_count = '0;
    link_tail = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (match_select[s]) begin
        link_count = link_count | slot_count[s];
        link_tail = link_tail | slot_tail[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (replay_issue && replay_select[s]) begin
        if (slot_count[s] == COUNT_BITS'(1)) begin
          slot_head[s] <= free_entry;
        end else begin
          slot_head[s] <= wait_next[replay_entry];
        end
      end
      if (free_slot_select[s]) begin
        slot_head[s] <= free_entry;
        slot_tail[s] <= free_entry;
      end
      if (claim_select[s]) begin
        if (slot_count[s] == '0) begin
          slot_head[s] <= free_entry;
        end
        slot_tail[s] <= free_entry;
      end
    end
    if (link_count != '0) begin
      wait_next[link_tail] <= free_entry;
    end
  end

  // Store waiting tests
  // Write B3's test into the free entry in every cycle, so that a park needs no late enable here.
  // A free entry is never read.
  always_ff @(posedge clk) begin
    if (wait_space) begin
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
