module shp_reschedule_queue #(
    parameter int DEPTH = 10
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_dividend,
    input  logic [13:0] push_divisor,
    input  logic [28:0] push_tag,

    input  logic        pop,
    output logic        head_valid,
    output logic [31:0] head_dividend,
    output logic [13:0] head_divisor,
    output logic [28:0] head_tag,

    input  logic        reserve_debit,
    input  logic        reserve_refresh,
    input  logic        release_reservation,
    output logic        room_debit,
    output logic        room_refresh,
    output logic        empty
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [31:0] entry_dividend [DEPTH];
    logic [13:0] entry_divisor [DEPTH];
    logic [28:0] entry_tag [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   reserved;

    assign head_valid = count != '0;
    assign head_dividend = entry_dividend[read_pointer];
    assign head_divisor = entry_divisor[read_pointer];
    assign head_tag = entry_tag[read_pointer];
    assign empty = (count == '0) && (reserved == '0);

    // a debit leaves one place free for a refresh decided in the same cycle
    assign room_debit = reserved <= COUNT_BITS'(DEPTH - 2);
    assign room_refresh = reserved <= COUNT_BITS'(DEPTH - 1);

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(DEPTH - 1)) begin
            advance = '0;
        end else begin
            advance = pointer + 1'b1;
        end
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
            reserved <= '0;
        end else begin
            if (push) begin
                write_pointer <= advance(write_pointer);
            end
            if (pop) begin
                read_pointer <= advance(read_pointer);
            end
            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
            reserved <= reserved + COUNT_BITS'(reserve_debit) + COUNT_BITS'(reserve_refresh) - COUNT_BITS'(release_reservation) - COUNT_BITS'(pop);
        end
        if (push) begin
            entry_dividend[write_pointer] <= push_dividend;
            entry_divisor[write_pointer] <= push_divisor;
            entry_tag[write_pointer] <= push_tag;
        end
    end

endmodule
