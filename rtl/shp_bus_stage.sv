module shp_bus_stage (
  input  logic         clk,
  input  logic [511:0] data_in,
  input  logic [63:0]  strb_in,
  input  logic [15:0]  side_in,
  output logic [511:0] data_out,
  output logic [63:0]  strb_out,
  output logic [15:0]  side_out
);

  // no reset and no clock gate, so the bus keeps moving through either reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
    strb_out <= strb_in;
    side_out <= side_in;
  end

endmodule
