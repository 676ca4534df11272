module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];
    integer i;

    // a read in the edge of a write returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            for (i = 0; i < 64; i = i + 1) begin
                if (wmask_in[i]) begin
                    mem[waddr_in][i] <= wdata_in[i];
                end
            end
        end
    end

endmodule
