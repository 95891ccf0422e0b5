// Line bus beat queue

module hzm_line_in
  import hzm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [63:0] beat_data,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [63:0] head_data,
  input  logic        pop,
  output logic        credit
);

  localparam int DEPTH = LINE_CREDITS;

  logic [65:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;
  logic        take;

  assign push = beat_valid && !clear;
  assign take = pop && head_valid && !clear;
  assign head_valid = count != 4'd0;
  assign head_kind = entry[read_pointer][65:64];
  assign head_data = entry[read_pointer][63:0];
  assign credit = take;

  // Track occupancy, emptied while the bank is held
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, take};
    end
  end

  // Store beats
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {beat_kind, beat_data};
    end
  end

endmodule
