// Dispatch and banks-off responder

module hzm_dispatch
  import hzm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_type,
  input  logic [1:0]   in_surface,
  input  logic [2:0]   in_depth_func,
  input  logic [2:0]   in_stencil_func,
  input  logic         in_update,
  input  logic         in_full,
  input  logic         in_flush_all,
  input  logic         in_enable,
  input  logic [35:0]  in_tag,
  input  logic [4:0]   in_set,
  input  logic [1:0]   in_entry,
  input  logic [223:0] in_tiles,
  input  logic         next_valid,
  input  logic [1:0]   next_type,
  input  logic [2:0]   front_count,
  output logic         advance,

  input  logic         banks_alive,
  input  logic         drain,
  input  logic [3:0]   stale,
  output logic [3:0]   stale_set,
  output logic [3:0]   stale_clear,

  input  logic         credit_restore,
  input  logic [3:0]   credit_return,

  input  logic [5:0]   rob_tail,
  input  logic         rob_space_next,
  output logic         rob_alloc,
  output logic [15:0]  rob_alloc_result,
  output logic         rob_alloc_done,
  output logic [1:0]   rob_alloc_surface,

  input  logic         flush_busy,
  input  logic         flush_finishing,
  input  logic         drain_want,
  output logic         flush_issue,
  output logic         flush_issue_to_banks,
  output logic         flush_issue_drain,
  output logic [5:0]   flush_issue_seq,

  output logic         send_valid,
  output logic         send_flush,
  output logic [5:0]   send_seq,
  output logic [1:0]   send_surface,
  output logic [35:0]  send_tag,
  output logic [4:0]   send_set,
  output logic [1:0]   send_entry,
  output logic [2:0]   send_depth_func,
  output logic [2:0]   send_stencil_func,
  output logic         send_update,
  output logic         send_full,
  output logic [3:0]   send_flush_mask,
  output logic [223:0] send_tiles
);

  logic       ready;
  logic       dispatch;
  logic       cut_seen;
  logic [2:0] before_cut;
  logic [2:0] before_cut_next;
  logic       past_cut;
  logic       past_cut_next;
  logic       banks_on;
  logic       is_test;
  logic       is_flush;
  logic       lookup;
  logic       send_test;
  logic       send_flush_packet;
  logic       send_drain;
  logic       send_any;
  logic [3:0] surface_bit;
  logic [3:0] credit [4];
  logic [3:0] credit_next [4];
  logic       credits_now;
  logic       credits_next;
  logic       flush_busy_next;
  logic       drain_first_next;

  assign advance = ready;
  assign dispatch = in_valid && ready;
  assign is_test = in_type == PKT_TEST;
  assign is_flush = in_type == PKT_FLUSH;
  assign surface_bit = 4'b0001 << in_surface;

  // Place the power-down cut in request order
  // Every packet in the front end when the drain request is first seen was accepted before it, so it still goes
  // to the banks. The drain flush follows the last of them, and every later packet is handled as banks-off.
  always_comb begin
    if (!drain) begin
      before_cut_next = 3'd0;
    end else if (!cut_seen) begin
      before_cut_next = front_count - {2'd0, dispatch};
    end else begin
      before_cut_next = before_cut - {2'd0, dispatch && !past_cut};
    end
  end

  assign past_cut_next = drain && before_cut_next == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_seen <= 1'b0;
      before_cut <= 3'd0;
      past_cut <= 1'b0;
    end else begin
      cut_seen <= drain;
      before_cut <= before_cut_next;
      past_cut <= past_cut_next;
    end
  end

  assign banks_on = banks_alive && !past_cut;

  // Decide lookup or answer at once
  assign lookup = banks_on && in_enable && !stale[in_surface];
  assign send_test = dispatch && is_test && lookup;
  assign send_flush_packet = dispatch && is_flush && banks_on;

  // Issue the power-down flush
  // It borrows the free reorder-buffer index as its own, and returns no result. No test goes to the banks after
  // the cut, and a flush after the cut waits for it, so the drain has the bank bus to itself.
  assign credits_now = (credit[0] != 4'd0) && (credit[1] != 4'd0) && (credit[2] != 4'd0) && (credit[3] != 4'd0);
  assign send_drain = drain_want && past_cut && !flush_busy && credits_now;
  assign send_any = send_test || send_flush_packet || (send_drain && banks_alive);

  // Allocate a reorder-buffer entry for every packet
  assign rob_alloc = dispatch;
  always_comb begin
    case (in_type)
      PKT_TEST: rob_alloc_result = {RES_TEST, 14'd0};
      PKT_DESC: rob_alloc_result = {RES_DESC, 14'd0};
      PKT_FLUSH: rob_alloc_result = {RES_FLUSH, 14'd0};
      PKT_OTHER: rob_alloc_result = {RES_OTHER, 14'd0};
      default: rob_alloc_result = {RES_OTHER, 14'd0};
    endcase
  end
  assign rob_alloc_done = !(send_test || is_flush);
  assign rob_alloc_surface = in_surface;

  // Update stale bits in request order
  assign stale_set = (dispatch && is_test && !lookup && in_update) ? surface_bit : 4'b0000;
  assign stale_clear = (dispatch && in_type == PKT_DESC) ? surface_bit : 4'b0000;

  // Hand flushes to the flush unit
  assign flush_issue = (dispatch && is_flush) || send_drain;
  assign flush_issue_to_banks = send_flush_packet || (send_drain && banks_alive);
  assign flush_issue_drain = send_drain;
  assign flush_issue_seq = rob_tail;

  // Count request credits
  for (genvar b = 0; b < 4; b++) begin : g_credit
    always_comb begin
      if (credit_restore) begin
        credit_next[b] = 4'(REQ_CREDITS);
      end else begin
        credit_next[b] = credit[b] - {3'd0, send_any} + {3'd0, credit_return[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= 4'(REQ_CREDITS);
      end else begin
        credit[b] <= credit_next[b];
      end
    end
  end

  // Look one packet ahead
  // The stall fans out to the whole front end, so it is computed a cycle early and taken from a flop. A flush
  // after the cut also waits until the drain flush has been issued, and then behind it until it finishes, so it
  // is never answered while the banks may still hold dirty lines.
  assign credits_next = (credit_next[0] != 4'd0) && (credit_next[1] != 4'd0) && (credit_next[2] != 4'd0) && (credit_next[3] != 4'd0);
  assign flush_busy_next = (flush_busy && !flush_finishing) || flush_issue;
  assign drain_first_next = drain_want && past_cut_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= rob_space_next && credits_next && !(next_valid && next_type == PKT_FLUSH && (flush_busy_next || drain_first_next));
    end
  end

  // Register the group for the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    if (send_any) begin
      send_flush <= !send_test;
      send_seq <= rob_tail;
      send_surface <= in_surface;
      send_tag <= in_tag;
      send_set <= in_set;
      send_entry <= in_entry;
      send_depth_func <= in_depth_func;
      send_stencil_func <= in_stencil_func;
      send_update <= in_update;
      send_full <= in_full;
      send_flush_mask <= (send_drain || in_flush_all) ? 4'b1111 : surface_bit;
      send_tiles <= in_tiles;
    end
  end

endmodule
