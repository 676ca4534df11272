// Yosys reads no function for an integrated clock gate from Liberty, so its
// latch and AND are written out here and each ICG cell wraps this module.
module shp_scan_icg (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
