// Bank request queue

module hzm_bank_queue
  import hzm_pkg::*;
  import hzm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  bank_request_t push_request,
  input  logic pop,
  output logic head_valid,
  output bank_request_t head_request,
  output logic credit
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  bank_request_t entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  // Store arriving requests
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_request;
    end
  end

  // Move pointers and return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      if (pop && !push) begin
        count <= count - 1'b1;
      end
      credit <= pop;
    end
  end

  assign head_valid = (count != '0);
  assign head_request = entries[read_pointer];

endmodule
