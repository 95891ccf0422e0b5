// Bank victim, write-back and fill

module hzm_bank_evict
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
#(
  parameter int MISS_SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic output_rst_n,

  // pseudo-LRU
  input  logic [1:0][SET_BITS-1:0] lru_query_set,
  output logic [1:0][2:0] lru_query_bits,
  input  logic touch_valid,
  input  logic [SET_BITS-1:0] touch_set,
  input  logic [1:0] touch_way,

  // line bus commands, first ahead of second
  input  logic push_first,
  input  bank_line_command_t command_first,
  input  logic push_second,
  input  bank_line_command_t command_second,
  input  logic [1:0] lookup_pushes,
  output logic space_two,
  output logic space_one,
  output logic idle,

  // line bus
  output logic lb_valid,
  output logic [1:0] lb_kind,
  output logic [LINE_WORD_BITS-1:0] lb_data,
  input  logic lb_credit,

  // line SRAM ports, shared with B4 and B6
  input  logic test_read_valid,
  input  logic [1:0] test_read_way,
  output logic read_valid,
  output logic [1:0] read_way,
  output logic [6:0] read_address,
  input  logic [WAYS-1:0][LINE_WORD_BITS-1:0] read_data,
  input  logic test_write_valid,
  input  logic [1:0] test_write_way,
  output logic fill_write_valid,
  output logic [1:0] fill_write_way,
  output logic [6:0] fill_write_address,
  output logic [LINE_WORD_BITS-1:0] fill_write_data,

  // fill bus
  input  logic fb_valid,
  input  logic [SLOT_BITS-1:0] fb_slot,
  input  logic fb_error,
  input  logic [LINE_WORD_BITS-1:0] fb_data,
  output logic fb_credit,

  // slot lines and fill completion
  input  logic [MISS_SLOTS-1:0][SET_BITS-1:0] slot_set,
  input  logic [MISS_SLOTS-1:0][1:0] slot_way,
  output logic fill_done,
  output logic [SLOT_BITS-1:0] fill_slot,

  // ask the front to drain B4 to B6
  output logic hold
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_DEPTH = FILL_CREDITS;
  localparam int FILL_POINTER_BITS = $clog2(FILL_DEPTH);
  localparam int ADDRESS_BEAT_BITS = TAG_BITS + SET_BITS + SLOT_BITS;
  localparam logic [LINE_WORD_BITS-1:0] MEMORY_BITS = {{(LINE_WORD_BITS - ENT_ERROR){1'b0}}, {ENT_ERROR{1'b1}}};

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic error;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_WORD_BITS-1:0] data;
  } fill_beat_t;

  logic [SETS-1:0][2:0] lru_bits;
  logic [2:0] touched_bits;
  logic [2:0] turned_bits;

  bank_line_command_t queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_POINTER_BITS:0] queue_count;
  bank_line_command_t head;
  logic [2:0] beat_phase;
  logic [$clog2(LINE_CREDITS + 1)-1:0] credits;
  logic have_credit;
  logic port_free;
  logic issue_address;
  logic issue_data;
  logic issue;
  logic queue_pop;
  logic [QUEUE_POINTER_BITS:0] queue_push_count;
  logic [QUEUE_POINTER_BITS:0] queue_committed;

  logic beat_valid;
  logic [1:0] beat_kind;
  logic beat_read;
  logic [1:0] beat_way;
  logic [ADDRESS_BEAT_BITS-1:0] beat_address;
  logic [LINE_WORD_BITS-1:0] beat_word;

  fill_beat_t fill_buffer [FILL_DEPTH];
  logic [FILL_POINTER_BITS-1:0] fill_write_pointer;
  logic [FILL_POINTER_BITS-1:0] fill_read_pointer;
  logic [FILL_POINTER_BITS:0] fill_count;
  logic [ENTRY_BITS-1:0] arrival_entry;
  fill_beat_t fill_arrival;
  fill_beat_t fill_head;
  logic [SET_BITS-1:0] fill_set;
  logic [1:0] fill_way;
  logic fill_pop;
  logic blocked;
  logic [1:0] blocked_cycles;

  // Read the trees of the lookup's sets
  assign lru_query_bits[0] = lru_bits[lru_query_set[0]];
  assign lru_query_bits[1] = lru_bits[lru_query_set[1]];

  // Turn the tree away from the touched way
  // Start each set's tree at a different way. The first lines of neighbouring sets then spread over
  // the four write ports instead of crowding way 0.
  assign touched_bits = lru_bits[touch_set];

  always_comb begin
    turned_bits = touched_bits;
    turned_bits[0] = !touch_way[1];
    if (touch_way[1]) begin
      turned_bits[2] = !touch_way[0];
    end else begin
      turned_bits[1] = !touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        lru_bits[s] <= 3'(s);
      end
    end else if (touch_valid) begin
      lru_bits[touch_set] <= turned_bits;
    end
  end

  // Queue line bus commands
  // Count the lookup's pushes of this cycle as queued. The lookup checks its space a cycle before it
  // pushes, and the flush walk cannot push in the same cycle because it starts with no slot active.
  assign queue_push_count = (QUEUE_POINTER_BITS + 1)'(push_first) + (QUEUE_POINTER_BITS + 1)'(push_second);
  assign queue_committed = queue_count + (QUEUE_POINTER_BITS + 1)'(lookup_pushes);
  assign space_two = queue_committed <= (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH - 2);
  assign space_one = queue_committed <= (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH - 1);
  assign head = queue[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (push_first) begin
      queue[queue_write_pointer] <= command_first;
    end
    if (push_second) begin
      queue[queue_write_pointer + QUEUE_POINTER_BITS'(push_first)] <= command_second;
    end
  end

  // Issue beats while credits last
  // Data beats read the victim way only when B4 is not reading it.
  assign have_credit = credits != '0;
  assign port_free = !(test_read_valid && test_read_way == head.way);
  assign issue_address = queue_count != '0 && beat_phase == '0 && have_credit;
  assign issue_data = queue_count != '0 && beat_phase != '0 && have_credit && port_free;
  assign issue = issue_address || issue_data;
  assign queue_pop = (issue_address && !head.write_back) || (issue_data && beat_phase == 3'd4);

  assign read_valid = issue_data;
  assign read_way = head.way;
  assign read_address = {head.set, 2'(beat_phase - 3'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      beat_phase <= '0;
      credits <= ($clog2(LINE_CREDITS + 1))'(LINE_CREDITS);
      beat_valid <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + QUEUE_POINTER_BITS'(queue_push_count);
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + queue_push_count - (QUEUE_POINTER_BITS + 1)'(queue_pop);
      if (queue_pop) begin
        beat_phase <= '0;
      end else if (issue) begin
        beat_phase <= beat_phase + 1'b1;
      end
      if (issue && !lb_credit) begin
        credits <= credits - 1'b1;
      end
      if (!issue && lb_credit) begin
        credits <= credits + 1'b1;
      end
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_read <= issue_data;
      beat_way <= head.way;
      beat_address <= {head.field, head.set, head.tag};
      if (issue_data) begin
        beat_kind <= LB_WB_DATA;
      end else if (head.write_back) begin
        beat_kind <= LB_WB_ADDR;
      end else begin
        beat_kind <= LB_MISS;
      end
    end
  end

  // Register the line bus
  // Clear bits [63:59] of data beats, because the error bit must never reach memory.
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      lb_valid <= 1'b0;
      lb_kind <= '0;
    end else begin
      lb_valid <= beat_valid;
      lb_kind <= beat_kind;
    end
  end

  assign beat_word = read_data[beat_way];

  always_ff @(posedge clk) begin
    if (beat_valid && beat_read) begin
      lb_data <= beat_word & MEMORY_BITS;
    end else if (beat_valid) begin
      lb_data <= {(LINE_WORD_BITS - ADDRESS_BEAT_BITS)'(0), beat_address};
    end
  end

  // Report idle once the top has taken every beat
  // A flush result must not overtake a write-back address beat still queued in the top, so every line credit has to be back.
  assign idle = queue_committed == '0 && !beat_valid && credits == ($clog2(LINE_CREDITS + 1))'(LINE_CREDITS);

  // Buffer fill beats
  assign fill_head = fill_buffer[fill_read_pointer];

  assign fill_arrival.slot = fb_slot;
  assign fill_arrival.error = fb_error;
  assign fill_arrival.entry = arrival_entry;
  assign fill_arrival.data = fb_data;

  always_ff @(posedge clk) begin
    if (fb_valid) begin
      fill_buffer[fill_write_pointer] <= fill_arrival;
    end
  end

  // Look up the line of the fill slot
  always_comb begin
    fill_set = '0;
    fill_way = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (fill_head.slot == SLOT_BITS'(s)) begin
        fill_set = slot_set[s];
        fill_way = slot_way[s];
      end
    end
  end

  // Write a fill beat when B6 leaves its way free
  assign fill_pop = fill_count != '0 && !(test_write_valid && test_write_way == fill_way);
  assign fill_write_valid = fill_pop;
  assign fill_write_way = fill_way;
  assign fill_write_address = {fill_set, fill_head.entry};
  assign fill_write_data = {{(LINE_WORD_BITS - ENT_ERROR - 1){1'b0}}, fill_head.error, fill_head.data[ENT_ERROR-1:0]};
  assign fill_done = fill_pop && fill_head.entry == '1;
  assign fill_slot = fill_head.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_pointer <= '0;
      fill_read_pointer <= '0;
      fill_count <= '0;
      arrival_entry <= '0;
    end else begin
      if (fb_valid) begin
        fill_write_pointer <= fill_write_pointer + 1'b1;
        arrival_entry <= arrival_entry + 1'b1;
      end
      if (fill_pop) begin
        fill_read_pointer <= fill_read_pointer + 1'b1;
      end
      if (fb_valid && !fill_pop) begin
        fill_count <= fill_count + 1'b1;
      end
      if (!fb_valid && fill_pop) begin
        fill_count <= fill_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      fb_credit <= 1'b0;
    end else begin
      fb_credit <= fill_pop;
    end
  end

  // Drain B4 to B6 when a port stays taken
  // Back-to-back tests on one way could otherwise hold off a write-back or a fill for as long as they last.
  assign blocked = (queue_count != '0 && beat_phase != '0 && have_credit && !port_free)
                || (fill_count != '0 && !fill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_cycles <= '0;
    end else if (!blocked) begin
      blocked_cycles <= '0;
    end else if (blocked_cycles != 2'd3) begin
      blocked_cycles <= blocked_cycles + 1'b1;
    end
  end

  assign hold = blocked_cycles == 2'd3;

endmodule
