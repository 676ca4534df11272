module shp_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *)
    AND2x2_ASAP7_75t_R u_and (
      .A(data_in[i]),
      .B(enable),
      .Y(data_out[i])
    );
  end

endmodule
