// Two-entry output register

module hzm_out_slice #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       in_free,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_valid;
  logic             write_pointer;
  logic             read_pointer;
  logic             in_ready;
  logic             push;
  logic             pop;

  // Show the head entry
  // The port's ready reaches only the pointers, never the data enables.
  assign in_ready = !entry_valid[write_pointer];
  assign in_free = {1'b0, !entry_valid[0]} + {1'b0, !entry_valid[1]};
  assign push = in_valid && in_ready;
  assign out_valid = entry_valid[read_pointer];
  assign out_data = entry[read_pointer];
  assign pop = out_valid && out_ready;

  // Track entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // Store data
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

endmodule
