// Simulation model of fakeram_32x46

module fakeram_32x46 (
  input wire clk,
  input wire ce_in,
  input wire we_in,
  input wire [4:0] addr_in,
  input wire [45:0] wd_in,
  output reg [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // Read the old word on every access, write on a write cycle
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
