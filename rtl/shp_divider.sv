module shp_divider (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [31:0] dividend,
    input  logic [13:0] divisor,
    input  logic [28:0] tag_in,
    output logic        ready,
    output logic        busy,

    output logic        done,
    output logic [15:0] quotient,
    output logic        overflow,
    output logic [28:0] tag_out
);

    logic        running;
    logic [2:0]  step;
    logic [13:0] remainder;
    logic [15:0] dividend_low;
    logic [13:0] partial_quotient;
    logic [13:0] divisor_q;
    logic [15:0] divisor_triple;
    logic        too_large;
    logic [28:0] tag;

    // the last step frees the divider, so divisions run back to back
    assign ready = !running || (step == 3'd7);
    assign busy = running;

    // radix 4 step
    logic [15:0] shifted;
    logic [16:0] less_one;
    logic [16:0] less_two;
    logic [16:0] less_three;
    logic [1:0]  digit;
    logic [13:0] next_remainder;

    // the remainder stays below the divisor, so 14 bits hold it
    assign shifted = {remainder, dividend_low[15:14]};
    assign less_one = {1'b0, shifted} - {3'd0, divisor_q};
    assign less_two = {1'b0, shifted} - {2'd0, divisor_q, 1'b0};
    assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

    always_comb begin
        if (!less_three[16]) begin
            digit = 2'd3;
            next_remainder = less_three[13:0];
        end else if (!less_two[16]) begin
            digit = 2'd2;
            next_remainder = less_two[13:0];
        end else if (!less_one[16]) begin
            digit = 2'd1;
            next_remainder = less_one[13:0];
        end else begin
            digit = 2'd0;
            next_remainder = shifted[13:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= running && (step == 3'd7);
            if (start) begin
                running <= 1'b1;
            end else if (step == 3'd7) begin
                running <= 1'b0;
            end
        end

        if (start) begin
            step <= 3'd0;
            remainder <= dividend[29:16];
            dividend_low <= dividend[15:0];
            divisor_q <= divisor;
            divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
            too_large <= dividend[31:16] >= {2'd0, divisor};
            tag <= tag_in;
        end else if (running) begin
            step <= step + 3'd1;
            remainder <= next_remainder;
            dividend_low <= {dividend_low[13:0], 2'd0};
        end

        if (running) begin
            partial_quotient <= {partial_quotient[11:0], digit};
        end

        if (running && (step == 3'd7)) begin
            quotient <= {partial_quotient[13:0], digit};
            overflow <= too_large;
            tag_out <= tag;
        end
    end

endmodule
