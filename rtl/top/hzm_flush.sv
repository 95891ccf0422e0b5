// Flush and power-down drain

module hzm_flush (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       issue,
  input  logic       issue_to_banks,
  input  logic       issue_drain,
  input  logic [5:0] issue_seq,

  input  logic [3:0] bank_done,
  input  logic [3:0] write_complete,
  input  logic [3:0] write_outstanding_next [4],
  input  logic       hold,

  input  logic       drain_request,
  output logic       drain_want,
  output logic       drain_ack,
  output logic       drain_finished,

  input  logic       error_flag,
  output logic       error_clear,

  output logic       busy,
  output logic       finishing,
  output logic       finish_valid,
  output logic [5:0] finish_seq,
  output logic       finish_error
);

  logic       drain;
  logic [5:0] seq;
  logic [3:0] banks_done;
  logic [3:0] remaining [4];
  logic [3:0] remaining_zero;
  logic       drain_issued;
  logic       drain_complete;

  for (genvar b = 0; b < 4; b++) begin : g_zero
    assign remaining_zero[b] = remaining[b] == 4'd0;
  end

  // Finish the flush
  assign finishing = busy && banks_done == 4'b1111 && remaining_zero == 4'b1111;
  assign finish_valid = finishing && !drain;
  assign finish_seq = seq;
  assign finish_error = error_flag;
  assign error_clear = finish_valid;
  assign drain_finished = finishing && drain;

  // Track the flush in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drain <= issue_drain;
      seq <= issue_seq;
    end
  end

  // Count write-backs owed
  // B responses of one bank return in order, so counting down the write-backs outstanding at res_flush is enough.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] remaining_less;

    assign remaining_less = remaining[b] - {3'd0, write_complete[b] && !remaining_zero[b]};

    always_ff @(posedge clk) begin
      if (issue) begin
        banks_done[b] <= !issue_to_banks;
        remaining[b] <= issue_to_banks ? 4'd0 : write_outstanding_next[b];
      end else if (hold) begin
        banks_done[b] <= 1'b1;
        if (!banks_done[b] || write_outstanding_next[b] < remaining_less) begin
          remaining[b] <= write_outstanding_next[b];
        end else begin
          remaining[b] <= remaining_less;
        end
      end else if (bank_done[b] && !banks_done[b]) begin
        banks_done[b] <= 1'b1;
        remaining[b] <= write_outstanding_next[b];
      end else begin
        remaining[b] <= remaining_less;
      end
    end
  end

  // Run the drain handshake
  // The acknowledge falls only with the drain request. The sequencer may already have acted on it, so a core reset
  // leaves it set, and no second drain flush is issued while it is set: the reset has emptied the banks in any case.
  // A drain flush that a core reset cuts short is issued again after the reset.
  assign drain_want = drain_request && !drain_issued && !drain_complete;
  assign drain_ack = drain_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_issued <= 1'b0;
    end else begin
      drain_issued <= drain_request && (drain_issued || issue_drain);
    end
  end

  always_ff @(posedge clk) begin
    drain_complete <= drain_request && (drain_complete || drain_finished);
  end

endmodule
