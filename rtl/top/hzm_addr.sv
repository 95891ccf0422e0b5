// Address unit

module hzm_addr
  import hzm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         in_valid,
  input  logic [255:0] in_packet,
  input  logic [40:0]  in_base,
  input  logic [15:0]  in_pitch,
  input  logic         in_enable,

  output logic         next_valid,
  output logic [1:0]   next_type,
  output logic [1:0]   count,

  output logic         out_valid,
  output logic [1:0]   out_type,
  output logic [1:0]   out_surface,
  output logic [2:0]   out_depth_func,
  output logic [2:0]   out_stencil_func,
  output logic         out_update,
  output logic         out_full,
  output logic         out_flush_all,
  output logic         out_enable,
  output logic [35:0]  out_tag,
  output logic [4:0]   out_set,
  output logic [1:0]   out_entry,
  output logic [223:0] out_tiles
);

  // Header fields carried down the stages
  localparam int INFO_BITS = 16;

  logic [INFO_BITS-1:0] in_info;
  logic [GROUP_BITS-1:0] group_x;
  logic [GROUP_BITS-1:0] group_y;

  assign group_x = in_packet[HDR_GROUP_X +: GROUP_BITS];
  assign group_y = in_packet[HDR_GROUP_Y +: GROUP_BITS];

  // Decode the header
  assign in_info = {
    in_packet[HDR_TYPE +: 2],
    in_packet[HDR_SURFACE +: 2],
    in_packet[HDR_DEPTH_FUNC +: 3],
    in_packet[HDR_STENCIL_FUNC +: 3],
    in_packet[HDR_UPDATE],
    in_packet[HDR_FULL],
    in_packet[HDR_FLUSH_ALL],
    group_y[0],
    group_x[0],
    in_enable
  };

  // Register the decoded packet and descriptor
  logic                 first_valid;
  logic [INFO_BITS-1:0] first_info;
  logic [8:0]           first_region_x;
  logic [8:0]           first_region_y;
  logic [40:0]          first_base;
  logic [15:0]          first_pitch;
  logic [223:0]         first_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_info <= in_info;
      first_region_x <= group_x[GROUP_BITS-1:1];
      first_region_y <= group_y[GROUP_BITS-1:1];
      first_base <= in_base;
      first_pitch <= in_pitch;
      first_tiles <= in_packet[255:TILE_BASE];
    end
  end

  // Form region Y x pitch + region X
  logic                 second_valid;
  logic [INFO_BITS-1:0] second_info;
  logic [24:0]          second_region;
  logic [40:0]          second_base;
  logic [223:0]         second_tiles;

  logic [24:0]          region_index;

  assign region_index = {16'd0, first_region_y} * {9'd0, first_pitch} + {16'd0, first_region_x};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (advance) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_info <= first_info;
      second_region <= region_index;
      second_base <= first_base;
      second_tiles <= first_tiles;
    end
  end

  // Add the base, then split tag and hashed set
  logic                 third_valid;
  logic [INFO_BITS-1:0] third_info;
  logic [40:0]          line;
  logic [35:0]          third_tag;
  logic [4:0]           third_set;
  logic [223:0]         third_tiles;

  assign line = second_base + {16'd0, second_region};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
    end else if (advance) begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      third_info <= second_info;
      third_tag <= line[40:5];
      third_set <= line[4:0] ^ line[9:5];
      third_tiles <= second_tiles;
    end
  end

  // Show the next packet to the dispatch lookahead
  assign next_valid = advance ? second_valid : third_valid;
  assign next_type = advance ? second_info[15:14] : third_info[15:14];

  // Count the packets in the stages
  assign count = {1'b0, first_valid} + {1'b0, second_valid} + {1'b0, third_valid};

  assign out_valid = third_valid;
  assign out_type = third_info[15:14];
  assign out_surface = third_info[13:12];
  assign out_depth_func = third_info[11:9];
  assign out_stencil_func = third_info[8:6];
  assign out_update = third_info[5];
  assign out_full = third_info[4];
  assign out_flush_all = third_info[3];
  assign out_entry = third_info[2:1];
  assign out_enable = third_info[0];
  assign out_tag = third_tag;
  assign out_set = third_set;
  assign out_tiles = third_tiles;

endmodule
