// AND clamp

module hzm_clamp_and #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Use a kit AND2 per bit so the clamp survives synthesis as a gate
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(pass),
      .Y(data_out[i])
    );
  end

endmodule
