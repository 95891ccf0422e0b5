// Request input register

module hzm_req_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,
  input  logic         advance,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_take,
  output logic [1:0]   count
);

  logic [255:0] main_data;
  logic [255:0] skid_data;
  logic         main_valid;
  logic         skid_valid;
  logic         ready;
  logic         accept;

  // Drop ready as soon as the reset is asserted
  assign req_ready = ready && rst_n;
  assign accept = req_valid && req_ready;
  assign head_take = main_valid && advance;
  assign head_valid = main_valid;
  assign head_data = main_data;
  assign count = {1'b0, main_valid} + {1'b0, skid_valid};

  // Track valid bits and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!main_valid || head_take) begin
        main_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready <= 1'b0;
      end else begin
        ready <= !skid_valid;
      end
    end
  end

  // Load data
  // Load enables come from flops alone, so req_valid reaches only the valid bits.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= req_data;
    end
    if (!main_valid || head_take) begin
      main_data <= skid_valid ? skid_data : req_data;
    end
  end

endmodule
