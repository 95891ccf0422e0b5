// Tag SRAM wrapper

module hzm_tag_ram #(
  parameter int WIDTH = 38
) (
  input  logic clk,
  input  logic read,
  input  logic write,
  input  logic [4:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // The top of the 46-bit word is written as zero and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  fakeram_32x46 u_ram (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(address),
    .wd_in({{(46 - WIDTH){1'b0}}, write_data}),
    .rd_out(ram_read_data)
  );

  assign read_data = ram_read_data[WIDTH-1:0];

endmodule
