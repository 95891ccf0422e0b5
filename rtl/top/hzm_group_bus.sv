// Shared request fields for one side

module hzm_group_bus (
  input  logic        clk,
  input  logic        load,
  input  logic        in_flush,
  input  logic [5:0]  in_seq,
  input  logic [1:0]  in_surface,
  input  logic [35:0] in_tag,
  input  logic [4:0]  in_set,
  input  logic [1:0]  in_entry,
  input  logic [2:0]  in_depth_func,
  input  logic [2:0]  in_stencil_func,
  input  logic        in_update,
  input  logic        in_full,
  input  logic [3:0]  in_flush_mask,
  output logic        req_flush,
  output logic [5:0]  req_seq,
  output logic [1:0]  req_surface,
  output logic [35:0] req_tag,
  output logic [4:0]  req_set,
  output logic [1:0]  req_entry,
  output logic [2:0]  req_depth_func,
  output logic [2:0]  req_stencil_func,
  output logic        req_update,
  output logic        req_full,
  output logic [3:0]  req_flush_mask
);

  // Register the group fields next to the two banks of the side
  always_ff @(posedge clk) begin
    if (load) begin
      req_flush <= in_flush;
      req_seq <= in_seq;
      req_surface <= in_surface;
      req_tag <= in_tag;
      req_set <= in_set;
      req_entry <= in_entry;
      req_depth_func <= in_depth_func;
      req_stencil_func <= in_stencil_func;
      req_update <= in_update;
      req_full <= in_full;
      req_flush_mask <= in_flush_mask;
    end
  end

endmodule
