module shp_immediate_buffer #(
    parameter int POINTER_BITS = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        first_push,
    input  logic [8:0]  first_queue,
    input  logic [3:0]  first_group,
    input  logic [15:0] first_due,

    input  logic        second_push,
    input  logic [8:0]  second_queue,
    input  logic [3:0]  second_group,
    input  logic [15:0] second_due,

    input  logic        pop,
    output logic        head_valid,
    output logic [8:0]  head_queue,
    output logic [3:0]  head_group,
    output logic [15:0] head_due,
    output logic        empty
);

    localparam int DEPTH = 1 << POINTER_BITS;

    logic [8:0]  entry_queue [DEPTH];
    logic [3:0]  entry_group [DEPTH];
    logic [15:0] entry_due [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS-1:0] second_pointer;

    // the second port is registered first, so the calendar's walker tests
    // do not reach the sixteen entries in the same cycle, and the slot of
    // its queue was reserved before the operation was issued
    logic        late_push;
    logic [8:0]  late_queue;
    logic [3:0]  late_group;
    logic [15:0] late_due;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_push <= 1'b0;
        end else begin
            late_push <= second_push;
        end
        late_queue <= second_queue;
        late_group <= second_group;
        late_due <= second_due;
    end

    assign head_valid = count != '0;
    assign head_queue = entry_queue[read_pointer];
    assign head_group = entry_group[read_pointer];
    assign head_due = entry_due[read_pointer];
    assign empty = (count == '0) && !late_push;

    // no overflow check: every entry holds a slot reserved before its operation was issued
    assign second_pointer = first_push ? write_pointer + 1'b1 : write_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            read_pointer <= read_pointer + POINTER_BITS'(pop);
            write_pointer <= write_pointer + POINTER_BITS'(first_push) + POINTER_BITS'(late_push);
            count <= count + (POINTER_BITS + 1)'(first_push) + (POINTER_BITS + 1)'(late_push) - (POINTER_BITS + 1)'(pop);
        end
        if (first_push) begin
            entry_queue[write_pointer] <= first_queue;
            entry_group[write_pointer] <= first_group;
            entry_due[write_pointer] <= first_due;
        end
        if (late_push) begin
            entry_queue[second_pointer] <= late_queue;
            entry_group[second_pointer] <= late_group;
            entry_due[second_pointer] <= late_due;
        end
    end

endmodule
