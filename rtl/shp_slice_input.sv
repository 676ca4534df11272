module shp_slice_input #(
    parameter int SLOTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dbt_valid,
    input  logic [8:0]  dbt_queue,
    input  logic [3:0]  dbt_group,
    input  logic [13:0] dbt_length,
    output logic        dbt_credit,

    input  logic        enable,
    input  logic        reservation_room,
    output logic        debit_valid,
    output logic [8:0]  debit_queue,
    output logic [3:0]  debit_group,
    output logic [13:0] debit_length,
    input  logic        debit_grant,
    input  logic        config_capture,
    output logic        debits_ahead,

    input  logic        refresh_new_slot,
    input  logic        pipe_slot_release,
    input  logic        immediate_slot_release,
    input  logic        insert_slot_release,
    output logic        slot_room,
    output logic        empty
);

    localparam int SLOT_BITS = $clog2(SLOTS + 1);

    // port capture
    logic        capture_valid;
    logic [8:0]  capture_queue;
    logic [3:0]  capture_group;
    logic [13:0] capture_length;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= dbt_valid;
        end
        capture_queue <= dbt_queue;
        capture_group <= dbt_group;
        capture_length <= dbt_length;
    end

    // eight entries, filled only against the top's credits
    logic [8:0]  entry_queue [8];
    logic [3:0]  entry_group [8];
    logic [13:0] entry_length [8];
    logic [2:0]  read_pointer;
    logic [2:0]  write_pointer;
    logic [3:0]  count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            dbt_credit <= 1'b0;
        end else begin
            read_pointer <= read_pointer + 3'(debit_grant);
            write_pointer <= write_pointer + 3'(capture_valid);
            count <= count + 4'(capture_valid) - 4'(debit_grant);
            dbt_credit <= debit_grant;
        end
        if (capture_valid) begin
            entry_queue[write_pointer] <= capture_queue;
            entry_group[write_pointer] <= capture_group;
            entry_length[write_pointer] <= capture_length;
        end
    end

    // entries ahead of a configuration request, counted from its capture,
    // where the debit captured in the same cycle counts as later
    logic [3:0] ahead_count;
    logic [3:0] ahead_next;

    always_comb begin
        if (config_capture) begin
            ahead_next = count - 4'(debit_grant);
        end else if (ahead_count != 4'd0) begin
            ahead_next = ahead_count - 4'(debit_grant);
        end else begin
            ahead_next = 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_count <= 4'd0;
            debits_ahead <= 1'b0;
        end else begin
            ahead_count <= ahead_next;
            debits_ahead <= ahead_next != 4'd0;
        end
    end

    // immediate slots, reserved at issue and returned when the pop is settled
    logic [SLOT_BITS-1:0] slots_used;
    logic                 debit_slot_room;

    assign debit_slot_room = slots_used <= SLOT_BITS'(SLOTS - 2);
    assign slot_room = slots_used <= SLOT_BITS'(SLOTS - 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slots_used <= '0;
        end else begin
            slots_used <= slots_used + SLOT_BITS'(debit_grant) + SLOT_BITS'(refresh_new_slot) - SLOT_BITS'(pipe_slot_release) - SLOT_BITS'(immediate_slot_release) - SLOT_BITS'(insert_slot_release);
        end
    end

    assign debit_valid = enable && (count != 4'd0) && debit_slot_room && reservation_room;
    assign debit_queue = entry_queue[read_pointer];
    assign debit_group = entry_group[read_pointer];
    assign debit_length = entry_length[read_pointer];
    assign empty = !capture_valid && (count == 4'd0) && (slots_used == '0);

endmodule
