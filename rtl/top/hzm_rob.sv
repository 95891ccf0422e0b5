// Reorder buffer

module hzm_rob
  import hzm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc,
  input  logic [15:0] alloc_result,
  input  logic        alloc_done,
  input  logic [1:0]  alloc_surface,
  output logic [5:0]  tail,
  output logic        space_next,

  input  logic [3:0]  result_valid,
  input  logic [5:0]  result_seq [4],
  input  logic [1:0]  result_outcome [4],
  input  logic [3:0]  result_updated,
  input  logic [3:0]  result_skipped,

  input  logic        finish_valid,
  input  logic [5:0]  finish_seq,
  input  logic        finish_error,

  input  logic        recover,
  input  logic [3:0]  write_failed,

  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  output logic [3:0]  stale_set
);

  localparam int ENTRIES = 64;

  logic [15:0] result [ENTRIES];
  logic [3:0]  done [ENTRIES];
  logic        skipped [ENTRIES];
  logic [1:0]  surface [ENTRIES];
  logic [5:0]  head;
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic        pop;
  logic        forced;

  // Update entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       alloc_hit;
    logic [3:0] result_hit;
    logic       finish_hit;
    logic       recover_hit;

    assign alloc_hit = alloc && tail == 6'(e);
    assign finish_hit = finish_valid && finish_seq == 6'(e);
    assign recover_hit = recover && result[e][15:14] == RES_TEST;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign result_hit[b] = result_valid[b] && result_seq[b] == 6'(e);
    end

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        result[e] <= alloc_result;
        done[e] <= {4{alloc_done}};
        skipped[e] <= 1'b0;
        surface[e] <= alloc_surface;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (result_hit[b]) begin
            result[e][2*b +: 2] <= result_outcome[b];
            result[e][8 + b] <= result_updated[b];
            done[e][b] <= 1'b1;
          end
        end
        if (finish_hit) begin
          result[e][0] <= finish_error;
          done[e] <= 4'b1111;
        end
        if (recover_hit) begin
          done[e] <= 4'b1111;
        end
        if ((result_hit & result_skipped) != 4'b0000) begin
          skipped[e] <= 1'b1;
        end
      end
    end
  end

  // Return the head in request order
  assign pop = count != 7'd0 && done[head] == 4'b1111 && out_ready;
  assign out_valid = pop;
  assign out_data = forced ? {RES_TEST, 14'd0} : result[head];
  assign stale_set = (pop && skipped[head]) ? 4'b0001 << surface[head] : 4'b0000;

  // Answer tests of a surface whose write-back failed as ambiguous
  // A test accepted before the B response may have been decided in a bank against the line read again behind
  // the failed write, and the stale bit turns away only later tests.
  assign forced = result[head][15:14] == RES_TEST && write_failed[surface[head]];

  assign count_next = count + {6'd0, alloc} - {6'd0, pop};
  assign space_next = count_next != 7'(ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (alloc) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head <= head + 6'd1;
      end
      count <= count_next;
    end
  end

endmodule
