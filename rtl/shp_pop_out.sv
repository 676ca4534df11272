module shp_pop_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] tick,
    input  logic [15:0] eligible,
    input  logic        flush,

    input  logic        buffer_valid,
    input  logic [8:0]  buffer_queue,
    input  logic [3:0]  buffer_group,
    input  logic [15:0] buffer_due,
    input  logic        buffer_recheck,
    output logic        buffer_take,
    output logic        immediate_slot_release,

    input  logic        writeback_valid,
    input  logic [8:0]  writeback_queue,
    input  logic        recheck_set,
    input  logic        recheck_clear,

    input  logic        list_valid,
    input  logic [8:0]  list_queue,
    input  logic [3:0]  list_group,
    input  logic        list_cut,
    input  logic [15:0] list_due,
    input  logic        list_recheck,
    output logic        list_take,

    input  logic [8:0]  pipe_queue,
    output logic        pipe_cleared,

    input  logic        slot_room,
    input  logic        reservation_room,
    output logic        refresh_reserve,
    output logic        refresh_new_slot,
    output logic        refresh_valid,
    output logic [8:0]  refresh_queue,
    output logic [3:0]  refresh_group,

    input  logic        append_allowed,
    output logic        append_valid,
    output logic [8:0]  append_queue,
    output logic [3:0]  append_group,

    output logic        emit_valid,
    output logic [8:0]  emit_queue,
    output logic        emit_clear_pending,
    output logic        emit_clear_recheck,

    output logic [8:0]  scan_queue,
    input  logic        scan_pending,

    input  logic        credit_return,
    output logic        pop_valid,
    output logic [8:0]  pop_queue,
    output logic [15:0] pop_due
);

    logic [3:0] credit;
    logic [3:0] credit_kept;
    logic [3:0] credit_spent;
    logic       credit_available;
    logic [8:0] scan_pointer;

    assign credit_available = credit != 4'd0;
    assign scan_queue = scan_pointer;

    // both counts are formed ahead of the choice, which only selects one
    assign credit_kept = credit + 4'(credit_return);
    assign credit_spent = credit_kept - 4'd1;

    // immediate head, staged with its recheck bit to keep the buffer and
    // recheck reads out of the decision path
    logic        immediate_valid;
    logic [8:0]  immediate_queue;
    logic [3:0]  immediate_group;
    logic [15:0] immediate_due;
    logic        immediate_recheck;
    logic        immediate_take;
    logic        buffer_recheck_now;

    assign buffer_take = buffer_valid && (!immediate_valid || immediate_take);

    always_comb begin
        buffer_recheck_now = buffer_recheck;
        if (writeback_valid && (writeback_queue == buffer_queue) && recheck_set) begin
            buffer_recheck_now = 1'b1;
        end else if (writeback_valid && (writeback_queue == buffer_queue) && recheck_clear) begin
            buffer_recheck_now = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            immediate_valid <= 1'b0;
        end else if (buffer_take) begin
            immediate_valid <= 1'b1;
        end else if (immediate_take) begin
            immediate_valid <= 1'b0;
        end
        if (buffer_take) begin
            immediate_queue <= buffer_queue;
            immediate_group <= buffer_group;
            immediate_due <= buffer_due;
            immediate_recheck <= buffer_recheck_now;
        end else if (writeback_valid && (writeback_queue == immediate_queue) && recheck_set) begin
            immediate_recheck <= 1'b1;
        end else if (writeback_valid && (writeback_queue == immediate_queue) && recheck_clear) begin
            immediate_recheck <= 1'b0;
        end
    end

    // list head, staged with its recheck bit in the same way
    logic        staged_valid;
    logic [8:0]  staged_queue;
    logic [3:0]  staged_group;
    logic        staged_cut;
    logic [15:0] staged_due;
    logic        staged_recheck;
    logic        staged_take;
    logic        list_recheck_now;

    assign list_take = list_valid && (flush || !staged_valid || staged_take);

    always_comb begin
        list_recheck_now = list_recheck;
        if (writeback_valid && (writeback_queue == list_queue) && recheck_set) begin
            list_recheck_now = 1'b1;
        end else if (writeback_valid && (writeback_queue == list_queue) && recheck_clear) begin
            list_recheck_now = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else if (flush) begin
            staged_valid <= 1'b0;
        end else if (list_take) begin
            staged_valid <= 1'b1;
        end else if (staged_take) begin
            staged_valid <= 1'b0;
        end
        if (list_take) begin
            staged_queue <= list_queue;
            staged_group <= list_group;
            staged_cut <= list_cut;
            staged_due <= list_due;
            staged_recheck <= list_recheck_now;
        end else if (writeback_valid && (writeback_queue == staged_queue) && recheck_set) begin
            staged_recheck <= 1'b1;
        end else if (writeback_valid && (writeback_queue == staged_queue) && recheck_clear) begin
            staged_recheck <= 1'b0;
        end
    end

    // a write-back that sets recheck of a staged queue is ordered first, so
    // that path waits a cycle for the staged bit. A head that already has
    // the bit goes ahead with its refresh, whose clear is applied a cycle
    // late and so after the write-back.
    logic immediate_collide;
    logic list_collide;

    assign immediate_collide = writeback_valid && recheck_set && (writeback_queue == immediate_queue) && !immediate_recheck;
    assign list_collide = writeback_valid && recheck_set && (writeback_queue == staged_queue) && !staged_recheck;

    // immediate candidate
    logic        immediate_ready;
    logic        immediate_hold;
    logic        immediate_can;

    assign immediate_ready = immediate_valid && ($signed(tick - immediate_due) >= 0) && !immediate_collide;
    assign immediate_hold = !eligible[immediate_group];

    always_comb begin
        if (immediate_recheck) begin
            immediate_can = immediate_ready && reservation_room;
        end else if (immediate_hold) begin
            immediate_can = immediate_ready && append_allowed;
        end else begin
            immediate_can = immediate_ready && credit_available;
        end
    end

    // list candidate
    logic list_ready;
    logic list_refresh;
    logic list_hold;
    logic list_can;

    assign list_ready = staged_valid && !list_collide;
    assign list_refresh = staged_recheck || staged_cut;
    assign list_hold = !eligible[staged_group];

    always_comb begin
        if (list_refresh) begin
            list_can = list_ready && reservation_room && slot_room;
        end else if (list_hold) begin
            list_can = list_ready && append_allowed;
        end else begin
            list_can = list_ready && credit_available;
        end
    end

    // oldest due first, the immediate path on a tie
    logic        choose_immediate;
    logic        choose_list;

    assign choose_immediate = !flush && immediate_can && (!list_can || ($signed(staged_due - immediate_due) >= 0));
    assign choose_list = !flush && list_can && !choose_immediate;

    // flush scanner
    logic scan_send;

    assign scan_send = flush && scan_pending && credit_available;

    // actions
    logic        send;
    logic [8:0]  send_queue;
    logic [15:0] send_due;
    logic        refresh_now;

    always_comb begin
        immediate_take = 1'b0;
        immediate_slot_release = 1'b0;
        staged_take = 1'b0;
        refresh_now = 1'b0;
        refresh_reserve = 1'b0;
        refresh_new_slot = 1'b0;
        append_valid = 1'b0;
        append_queue = immediate_queue;
        append_group = immediate_group;
        emit_valid = 1'b0;
        emit_queue = immediate_queue;
        emit_clear_pending = 1'b0;
        emit_clear_recheck = 1'b0;
        send = 1'b0;
        send_queue = immediate_queue;
        send_due = immediate_due;
        if (flush) begin
            immediate_take = immediate_valid;
            immediate_slot_release = immediate_valid;
            if (scan_send) begin
                send = 1'b1;
                send_queue = scan_pointer;
                send_due = tick;
                emit_valid = 1'b1;
                emit_queue = scan_pointer;
                emit_clear_pending = 1'b1;
                emit_clear_recheck = 1'b1;
            end
        end else if (choose_immediate) begin
            immediate_take = 1'b1;
            if (immediate_recheck) begin
                refresh_now = 1'b1;
                refresh_reserve = 1'b1;
                emit_valid = 1'b1;
                emit_clear_recheck = 1'b1;
            end else if (immediate_hold) begin
                immediate_slot_release = 1'b1;
                append_valid = 1'b1;
            end else begin
                immediate_slot_release = 1'b1;
                send = 1'b1;
                emit_valid = 1'b1;
                emit_clear_pending = 1'b1;
            end
        end else if (choose_list) begin
            staged_take = 1'b1;
            append_queue = staged_queue;
            append_group = staged_group;
            emit_queue = staged_queue;
            send_queue = staged_queue;
            send_due = staged_due;
            if (list_refresh) begin
                refresh_now = 1'b1;
                refresh_reserve = 1'b1;
                refresh_new_slot = 1'b1;
                emit_valid = 1'b1;
                emit_clear_recheck = 1'b1;
            end else if (list_hold) begin
                append_valid = 1'b1;
            end else begin
                send = 1'b1;
                emit_valid = 1'b1;
                emit_clear_pending = 1'b1;
            end
        end
    end

    // pop of the queue that writes back next cycle, compared ahead of the
    // choice to keep the decision short. The scanner's term leaves out its
    // pending read, because that is the bit the pipeline's read returns.
    logic immediate_pipe;
    logic list_pipe;
    logic scan_pipe;

    assign immediate_pipe = (immediate_queue == pipe_queue) && !immediate_recheck && !immediate_hold;
    assign list_pipe = (staged_queue == pipe_queue) && !list_refresh && !list_hold;
    assign scan_pipe = flush && credit_available && (scan_pointer == pipe_queue);
    assign pipe_cleared = (choose_immediate && immediate_pipe) || (choose_list && list_pipe) || scan_pipe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= 4'd8;
            scan_pointer <= 9'd0;
            pop_valid <= 1'b0;
            refresh_valid <= 1'b0;
        end else begin
            credit <= send ? credit_spent : credit_kept;
            if (flush && (!scan_pending || scan_send)) begin
                scan_pointer <= scan_pointer + 9'd1;
            end
            pop_valid <= send;
            refresh_valid <= refresh_now;
        end
        pop_queue <= send_queue;
        pop_due <= send_due;
        refresh_queue <= choose_list ? staged_queue : immediate_queue;
        refresh_group <= choose_list ? staged_group : immediate_group;
    end

endmodule
