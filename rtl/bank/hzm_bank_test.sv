// Bank tile test, stages B4 to B6

module hzm_bank_test
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic output_rst_n,

  // B4 entry, a hit from B3 or a replay
  input  logic issue_valid,
  input  bank_test_t issue_test,
  input  logic [SET_BITS-1:0] issue_set,
  input  logic [1:0] issue_way,

  // line SRAM ports
  output logic read_valid,
  output logic [1:0] read_way,
  output logic [6:0] read_address,
  input  logic [WAYS-1:0][LINE_WORD_BITS-1:0] read_data,
  output logic write_valid,
  output logic [1:0] write_way,
  output logic [6:0] write_address,
  output logic [LINE_WORD_BITS-1:0] write_data,

  // lines in B4, B5 and B6
  output logic [2:0] stage_valid,
  output logic [2:0][SET_BITS-1:0] stage_set,
  output logic [2:0][1:0] stage_way,
  output logic busy,

  // flush completion
  input  logic flush_done,
  input  logic [SEQ_BITS-1:0] flush_seq,

  // result register
  output logic res_valid,
  output logic [SEQ_BITS-1:0] res_seq,
  output logic res_flush,
  output logic [1:0] res_outcome,
  output logic res_updated,
  output logic res_skipped
);

  logic b4_valid;
  bank_test_t b4_test;
  logic [SET_BITS-1:0] b4_set;
  logic [1:0] b4_way;
  logic b4_same_as_b5;
  logic b4_same_as_b6;

  logic b5_valid;
  bank_test_t b5_test;
  logic [SET_BITS-1:0] b5_set;
  logic [1:0] b5_way;
  logic b5_forward_b6;
  logic b5_forward_b7;

  logic b6_valid;
  logic b6_write;
  logic [1:0] b6_way;
  logic [6:0] b6_address;
  logic [LINE_WORD_BITS-1:0] b6_data;

  logic b7_write;
  logic [LINE_WORD_BITS-1:0] b7_data;

  logic [LINE_WORD_BITS-1:0] entry;
  logic use_b6;
  logic use_b7;
  logic [WAYS-1:0] use_way;
  logic [DEPTH_BITS-1:0] pmin;
  logic [DEPTH_BITS-1:0] pmax;
  logic [DEPTH_BITS-1:0] smin;
  logic [DEPTH_BITS-1:0] smax;
  logic [STENCIL_BITS-1:0] stencil_value;
  logic stencil_uniform;
  logic entry_error;
  logic pmax_below_smin;
  logic pmax_at_smin;
  logic pmin_above_smax;
  logic pmin_at_smax;
  logic pmin_below_smin;
  logic pmin_at_smin;
  logic pmax_below_smax;
  logic pmax_at_smax;
  logic ref_below_value;
  logic ref_at_value;
  logic depth_accept;
  logic depth_reject;
  logic stencil_accept;
  logic tighten;
  logic stencil_reject;
  logic reject;
  logic accept;
  logic take_pmin;
  logic take_pmax;
  logic min_changed;
  logic max_changed;
  logic apply;
  logic b5_write;
  logic [1:0] b5_outcome;
  logic [DEPTH_BITS-1:0] new_min;
  logic [DEPTH_BITS-1:0] new_max;

  // Read the hit way in B4
  assign read_valid = b4_valid;
  assign read_way = b4_way;
  assign read_address = {b4_set, b4_test.entry};

  // Find updates ahead of this test on the same entry
  assign b4_same_as_b5 = b5_valid && b5_way == b4_way && b5_set == b4_set && b5_test.entry == b4_test.entry;
  assign b4_same_as_b6 = b6_valid && b6_way == b4_way && b6_address == {b4_set, b4_test.entry};

  // Advance B4 and B5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b4_valid <= 1'b0;
      b5_valid <= 1'b0;
    end else begin
      b4_valid <= issue_valid;
      b5_valid <= b4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      b4_test <= issue_test;
      b4_set <= issue_set;
      b4_way <= issue_way;
    end
    if (b4_valid) begin
      b5_test <= b4_test;
      b5_set <= b4_set;
      b5_way <= b4_way;
      b5_forward_b6 <= b4_same_as_b5;
      b5_forward_b7 <= b4_same_as_b6;
    end
  end

  // Forward the newest range over the SRAM word
  // Forward from B6 and from the cycle after it, because a read in the cycle of a write returns the old word.
  assign use_b6 = b5_forward_b6 && b6_write;
  assign use_b7 = b5_forward_b7 && b7_write && !use_b6;

  always_comb begin
    entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      use_way[w] = !use_b6 && !use_b7 && b5_way == 2'(w);
      if (use_way[w]) begin
        entry = entry | read_data[w];
      end
    end
    if (use_b6) begin
      entry = entry | b6_data;
    end
    if (use_b7) begin
      entry = entry | b7_data;
    end
  end

  // Split the entry and the record
  assign smin = entry[ENT_MIN +: DEPTH_BITS];
  assign smax = entry[ENT_MAX +: DEPTH_BITS];
  assign stencil_value = entry[ENT_STENCIL +: STENCIL_BITS];
  assign stencil_uniform = entry[ENT_UNIFORM];
  assign entry_error = entry[ENT_ERROR];
  assign pmin = b5_test.depth_min;
  assign pmax = b5_test.depth_max;

  // Compare depth ranges
  assign pmax_below_smin = pmax < smin;
  assign pmax_at_smin = pmax == smin;
  assign pmin_above_smax = pmin > smax;
  assign pmin_at_smax = pmin == smax;
  assign pmin_below_smin = pmin < smin;
  assign pmin_at_smin = pmin == smin;
  assign pmax_below_smax = pmax < smax;
  assign pmax_at_smax = pmax == smax;
  assign ref_below_value = b5_test.stencil_ref < stencil_value;
  assign ref_at_value = b5_test.stencil_ref == stencil_value;

  // Decide the depth outcome
  always_comb begin
    depth_accept = 1'b0;
    depth_reject = 1'b0;
    case (b5_test.depth_func)
      FUNC_NEVER: begin
        depth_reject = 1'b1;
      end
      FUNC_LESS: begin
        depth_accept = pmax_below_smin;
        depth_reject = pmin_above_smax || pmin_at_smax;
      end
      FUNC_EQUAL: begin
        depth_reject = pmax_below_smin || pmin_above_smax;
      end
      FUNC_LEQUAL: begin
        depth_accept = pmax_below_smin || pmax_at_smin;
        depth_reject = pmin_above_smax;
      end
      FUNC_GREATER: begin
        depth_accept = pmin_above_smax;
        depth_reject = pmax_below_smin || pmax_at_smin;
      end
      FUNC_NOTEQUAL: begin
        depth_accept = pmax_below_smin || pmin_above_smax;
      end
      FUNC_GEQUAL: begin
        depth_accept = pmin_above_smax || pmin_at_smax;
        depth_reject = pmax_below_smin;
      end
      default: begin
        depth_accept = 1'b1;
      end
    endcase
  end

  // Decide the stencil outcome
  always_comb begin
    stencil_accept = 1'b0;
    stencil_reject = 1'b0;
    case (b5_test.stencil_func)
      FUNC_NEVER: begin
        stencil_reject = 1'b1;
      end
      FUNC_ALWAYS: begin
        stencil_accept = 1'b1;
      end
      FUNC_LESS: begin
        stencil_accept = stencil_uniform && ref_below_value;
        stencil_reject = stencil_uniform && !ref_below_value;
      end
      FUNC_EQUAL: begin
        stencil_accept = stencil_uniform && ref_at_value;
        stencil_reject = stencil_uniform && !ref_at_value;
      end
      FUNC_LEQUAL: begin
        stencil_accept = stencil_uniform && (ref_below_value || ref_at_value);
        stencil_reject = stencil_uniform && !(ref_below_value || ref_at_value);
      end
      FUNC_GREATER: begin
        stencil_accept = stencil_uniform && !(ref_below_value || ref_at_value);
        stencil_reject = stencil_uniform && (ref_below_value || ref_at_value);
      end
      FUNC_NOTEQUAL: begin
        stencil_accept = stencil_uniform && !ref_at_value;
        stencil_reject = stencil_uniform && ref_at_value;
      end
      default: begin
        stencil_accept = stencil_uniform && !ref_below_value;
        stencil_reject = stencil_uniform && ref_below_value;
      end
    endcase
  end

  // Combine the outcomes
  assign reject = depth_reject || stencil_reject;
  assign accept = depth_accept && stencil_accept && !reject;

  always_comb begin
    if (entry_error) begin
      b5_outcome = OUT_AMBIGUOUS;
    end else if (reject) begin
      b5_outcome = OUT_REJECT;
    end else if (accept) begin
      b5_outcome = OUT_ACCEPT;
    end else begin
      b5_outcome = OUT_AMBIGUOUS;
    end
  end

  // Move a bound inward only when every pixel takes part
  // Pixels that fail the stencil keep their old depth, so full coverage alone does not allow tightening.
  assign tighten = b5_test.full && stencil_accept;

  // Choose the new bounds
  always_comb begin
    take_pmin = 1'b0;
    take_pmax = 1'b0;
    case (b5_test.depth_func)
      FUNC_LESS, FUNC_LEQUAL: begin
        take_pmin = pmin_below_smin;
        take_pmax = tighten && pmax_below_smax;
      end
      FUNC_GREATER, FUNC_GEQUAL: begin
        take_pmin = tighten && !pmin_below_smin && !pmin_at_smin;
        take_pmax = !pmax_below_smax && !pmax_at_smax;
      end
      FUNC_NOTEQUAL: begin
        take_pmin = pmin_below_smin;
        take_pmax = !pmax_below_smax && !pmax_at_smax;
      end
      FUNC_ALWAYS: begin
        take_pmin = tighten || pmin_below_smin;
        take_pmax = tighten || (!pmax_below_smax && !pmax_at_smax);
      end
      default: begin
        take_pmin = 1'b0;
        take_pmax = 1'b0;
      end
    endcase
  end

  assign min_changed = take_pmin && !pmin_at_smin;
  assign max_changed = take_pmax && !pmax_at_smax;
  assign new_min = take_pmin ? pmin : smin;
  assign new_max = take_pmax ? pmax : smax;
  assign apply = b5_test.update && !reject && !entry_error;
  assign b5_write = b5_valid && apply && (min_changed || max_changed);

  // Register the result and the entry write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b6_valid <= 1'b0;
      b6_write <= 1'b0;
      b7_write <= 1'b0;
    end else begin
      b6_valid <= b5_valid;
      b6_write <= b5_write;
      b7_write <= b6_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      res_valid <= 1'b0;
      res_seq <= '0;
      res_flush <= 1'b0;
      res_outcome <= '0;
      res_updated <= 1'b0;
      res_skipped <= 1'b0;
    end else begin
      res_valid <= b5_valid || flush_done;
      res_flush <= flush_done;
      if (flush_done) begin
        res_seq <= flush_seq;
        res_outcome <= OUT_AMBIGUOUS;
        res_updated <= 1'b0;
        res_skipped <= 1'b0;
      end else if (b5_valid) begin
        res_seq <= b5_test.seq;
        res_outcome <= b5_outcome;
        res_updated <= b5_write;
        res_skipped <= b5_test.update && entry_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b5_valid) begin
      b6_way <= b5_way;
      b6_address <= {b5_set, b5_test.entry};
      b6_data <= {entry[LINE_WORD_BITS-1:ENT_STENCIL], new_max, new_min};
    end
    if (b6_write) begin
      b7_data <= b6_data;
    end
  end

  // Write the tightened range in B6
  assign write_valid = b6_write;
  assign write_way = b6_way;
  assign write_address = b6_address;
  assign write_data = b6_data;

  // Report occupancy for victim choice and flush
  assign stage_valid = {b6_valid, b5_valid, b4_valid};
  assign stage_set = {b6_address[6:2], b5_set, b4_set};
  assign stage_way = {b6_way, b5_way, b4_way};
  assign busy = b4_valid || b5_valid || b6_valid;

endmodule
