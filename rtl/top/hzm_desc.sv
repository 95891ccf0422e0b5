// Surface descriptors and status

module hzm_desc
  import hzm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [1:0]  write_surface,
  input  logic [40:0] write_base,
  input  logic [15:0] write_pitch,
  input  logic        write_enable,

  input  logic [1:0]  read_surface,
  output logic [40:0] read_base,
  output logic [15:0] read_pitch,
  output logic        read_enable,

  input  logic [3:0]  stale_set,
  input  logic [3:0]  stale_clear,
  output logic [3:0]  stale,

  input  logic [3:0]  write_failed_set,
  output logic [3:0]  write_failed,

  input  logic        error_set,
  input  logic        error_clear,
  output logic        error_flag
);

  logic [40:0] base [4];
  logic [15:0] pitch [4];
  logic [3:0]  enable;

  // Load descriptors
  always_ff @(posedge clk) begin
    if (write_valid) begin
      base[write_surface] <= write_base;
      pitch[write_surface] <= write_pitch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 4'b0000;
    end else if (write_valid) begin
      enable[write_surface] <= write_enable;
    end
  end

  assign read_base = base[read_surface];
  assign read_pitch = pitch[read_surface];
  assign read_enable = enable[read_surface];

  // Keep stale bits, a set wins over a reload in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 4'b0000;
    end else begin
      stale <= (stale & ~stale_clear) | stale_set;
    end
  end

  // Keep the surfaces whose write-back failed, cleared with their stale bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_failed <= 4'b0000;
    end else begin
      write_failed <= (write_failed & ~stale_clear) | write_failed_set;
    end
  end

  // Keep the sticky error flag, a new error outlives the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else begin
      error_flag <= (error_flag && !error_clear) || error_set;
    end
  end

endmodule
