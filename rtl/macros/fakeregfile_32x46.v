module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    output reg  [45:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in
);

    reg [45:0] mem [0:31];
    integer i;

    // a read in the edge of a write returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            for (i = 0; i < 46; i = i + 1) begin
                if (wmask_in[i]) begin
                    mem[waddr_in][i] <= wdata_in[i];
                end
            end
        end
    end

endmodule
