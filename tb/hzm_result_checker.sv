// Result port checker

module hzm_result_checker
  import hzm_pkg::*;
  import hzm_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [15:0] res_data
);

  // set backpressure from the bench
  int unsigned ready_percent = 100;
  int unsigned stall_chance = 0;
  int unsigned stall_longest = 0;
  int unsigned patience = 4000;

  hzm_expected_t expected [$];
  int unsigned received = 0;
  int unsigned lost = 0;
  logic [15:0] last_value = '0;
  int unsigned max_latency = 0;
  int unsigned latency_samples = 0;

  longint unsigned cycle = 0;
  longint unsigned waiting_since = 0;
  longint unsigned head_valid_cycle = 0;
  bit head_seen = 0;
  int unsigned stall_left = 0;
  bit offgoing_switched = 0;
  bit oncoming_switched = 0;
  logic previous_valid = 0;
  logic previous_ready = 0;
  logic [15:0] previous_data = '0;

  // surfaces with an update answered without a lookup while the banks went off
  logic [3:0] dropped_updates = '0;

  hzm_random random = new(64'h5E5);

  initial
    res_ready = 1;

  bit failed = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: result port at cycle %0d: %s", cycle, message);
    failed = 1;
    $finish;
  endtask

  function automatic void push(hzm_expected_t item);
    if (expected.size() == 0)
      waiting_since = cycle;
    expected.push_back(item);
  endfunction

  function automatic void open_window();
    offgoing_switched = 0;
    oncoming_switched = 0;
  endfunction

  // Tests still owed may now be answered by the banks or, per tile, as ambiguous.
  function automatic void relax_pending();
    foreach (expected[i])
      if (expected[i].packet[1:0] == PKT_TEST)
        expected[i].tolerance = TOL_TILE;
  endfunction

  function automatic string outcome_name(logic [1:0] outcome);
    case (outcome)
      OUT_AMBIGUOUS: return "ambiguous";
      OUT_ACCEPT: return "accept";
      OUT_REJECT: return "reject";
      default: return "invalid";
    endcase
  endfunction

  task automatic report_mismatch(hzm_expected_t item, logic [15:0] value);
    $display("result %0d: %s", item.number, hzm_ref_model::describe(item.packet));
    if (item.reason != "")
      $display("  model: %s", item.reason);
    if (item.packet[1:0] == PKT_TEST)
      for (int tile = 0; tile < 4; tile++) begin
        string stored;
        stored = $sformatf("  tile %0d: stored [%06h,%06h] stencil %02h uniform %0d error %0d", tile,
                           item.entries[tile][23:0], item.entries[tile][47:24], item.entries[tile][55:48],
                           item.entries[tile][56], item.entries[tile][59]);
        if (value[2 * tile +: 2] == item.value[2 * tile +: 2] && value[8 + tile] == item.value[8 + tile])
          $display("%s, %s update %0d as predicted", stored, outcome_name(value[2 * tile +: 2]), value[8 + tile]);
        else
          $display("%s, got %s update %0d, expected %s update %0d", stored,
                   outcome_name(value[2 * tile +: 2]), value[8 + tile],
                   outcome_name(item.value[2 * tile +: 2]), item.value[8 + tile]);
      end
    fail($sformatf("result %0d is 0x%04h, expected 0x%04h (tolerance %s)", item.number, value, item.value, item.tolerance.name()));
  endtask

  function automatic bit tiles_match(logic [15:0] value, logic [15:0] wanted);
    if (value[15:12] != wanted[15:12])
      return 0;
    for (int tile = 0; tile < 4; tile++) begin
      bit same;
      bit dropped;
      same = value[2 * tile +: 2] == wanted[2 * tile +: 2] && value[8 + tile] == wanted[8 + tile];
      dropped = value[2 * tile +: 2] == OUT_AMBIGUOUS && value[8 + tile] == 0;
      if (!same && !dropped)
        return 0;
    end
    return 1;
  endfunction

  task automatic compare(logic [15:0] value);
    hzm_expected_t item;
    bit match;
    item = expected.pop_front();
    match = value == item.value;
    case (item.tolerance)
      TOL_OFFGOING: begin
        if (offgoing_switched)
          match = value == 16'h0000;
        else if (!match && value == 16'h0000)
          begin
            match = 1;
            offgoing_switched = 1;
          end
        if (match && value == 16'h0000 && item.packet[HDR_UPDATE])
          dropped_updates[item.packet[HDR_SURFACE +: 2]] = 1;
      end
      TOL_ONCOMING: begin
        if (oncoming_switched)
          match = value == item.value;
        else if (value == 16'h0000)
          match = 1;
        else if (match)
          oncoming_switched = 1;
      end
      TOL_TILE:
        match = tiles_match(value, item.value);
      default: ;
    endcase
    if (!match)
      report_mismatch(item, value);
    if (item.measure_latency) begin
      int unsigned latency;
      latency = int'(head_valid_cycle - 1 - item.accept_cycle);
      latency_samples++;
      if (latency > max_latency)
        max_latency = latency;
    end
    last_value = value;
    received++;
  endtask

  // drop what the reset lost
  function automatic void lose_pending();
    lost += expected.size();
    expected.delete();
    head_seen = 0;
    previous_valid = 0;
    waiting_since = cycle;
  endfunction

  // A pulse of rst_n between two edges of clk loses the results as well.
  always @(negedge rst_n)
    lose_pending();

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      lose_pending();
    end else begin

      // check a result held against backpressure
      if (previous_valid && !previous_ready && (!res_valid || res_data != previous_data))
        fail($sformatf("res_valid dropped or res_data changed from 0x%04h while res_ready was low", previous_data));

      if (res_valid && !head_seen) begin
        head_seen = 1;
        head_valid_cycle = cycle;
      end
      if (res_valid && res_ready) begin
        if (expected.size() == 0)
          fail($sformatf("result 0x%04h with no packet outstanding", res_data));
        compare(res_data);
        head_seen = 0;
        waiting_since = cycle;
      end
      if (expected.size() > 0 && cycle - waiting_since > patience)
        fail($sformatf("no result for %0d cycles; result %0d (%s) is owed", patience, expected[0].number,
                       hzm_ref_model::describe(expected[0].packet)));
      if (expected.size() == 0)
        waiting_since = cycle;

      previous_valid = res_valid;
      previous_ready = res_ready;
      previous_data = res_data;
    end

    // drive ready for the next edge
    if (stall_left > 0) begin
      stall_left--;
      res_ready <= 0;
    end else if (stall_chance > 0 && random.below(1000) < stall_chance) begin
      stall_left = 1 + random.below(stall_longest);
      res_ready <= 0;
    end else begin
      res_ready <= random.percent(ready_percent);
    end
  end

endmodule
