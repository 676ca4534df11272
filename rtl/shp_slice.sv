module shp_slice #(
    parameter int DIVIDERS = 3,
    parameter int IMMEDIATE_BITS = 4
) (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        dbt_valid,
    input  logic [8:0]  dbt_queue,
    input  logic [3:0]  dbt_group,
    input  logic [13:0] dbt_length,
    output logic        dbt_credit,

    input  logic [15:0] tick_now,
    input  logic [15:0] grp_eligible,

    output logic        pop_valid,
    output logic [8:0]  pop_queue,
    output logic [15:0] pop_due,
    input  logic        pop_credit,

    input  logic        cfg_req_valid,
    input  logic        cfg_req_write,
    input  logic [1:0]  cfg_req_select,
    input  logic [8:0]  cfg_req_index,
    input  logic [63:0] cfg_req_data,
    output logic        cfg_rsp_valid,
    output logic [63:0] cfg_rsp_data,

    input  logic        flush,
    output logic        idle,
    output logic        init_done,

    input  logic        scan_enable,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // chains are stitched after placement
    assign scan_out = 4'd0;

    // port capture
    logic        reset_n;
    logic [15:0] tick;
    logic [15:0] eligible;
    logic        credit_return;
    logic        flush_q;

    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
        tick <= tick_now;
        eligible <= grp_eligible;
        flush_q <= flush;
        credit_return <= pop_credit;
    end

    // configuration, initialization, scrub
    logic        config_valid;
    logic        config_write;
    logic        config_select_vf;
    logic [8:0]  config_index;
    logic [53:0] config_data;
    logic        config_capture;
    logic        debits_ahead;
    logic        config_grant;
    logic        config_done;
    logic [63:0] config_read_data;
    logic        queue_saturated;
    logic        vf_saturated;
    logic        init_active;
    logic [6:0]  init_index;
    logic        scrub_valid;
    logic        scrub_forced;
    logic        scrub_vf;
    logic [8:0]  scrub_index;
    logic        scrub_grant;
    logic        visit_queue;
    logic        visit_vf;
    logic [4:0]  visit_vf_index;
    logic [8:0]  writeback_queue;

    shp_slice_config u_config (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .flush            (flush_q),
        .tick_half_in     (tick[12]),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_select   (cfg_req_select),
        .cfg_req_index    (cfg_req_index),
        .cfg_req_data     (cfg_req_data),
        .cfg_rsp_valid    (cfg_rsp_valid),
        .cfg_rsp_data     (cfg_rsp_data),
        .config_valid     (config_valid),
        .config_write     (config_write),
        .config_select_vf (config_select_vf),
        .config_index     (config_index),
        .config_data      (config_data),
        .config_capture   (config_capture),
        .config_grant     (config_grant),
        .config_done      (config_done),
        .config_read_data (config_read_data),
        .queue_saturated  (queue_saturated),
        .vf_saturated     (vf_saturated),
        .init_active      (init_active),
        .init_index       (init_index),
        .init_done        (init_done),
        .scrub_valid      (scrub_valid),
        .scrub_forced     (scrub_forced),
        .scrub_vf          (scrub_vf),
        .scrub_index       (scrub_index),
        .scrub_grant       (scrub_grant),
        .visit_queue       (visit_queue),
        .visit_queue_index (writeback_queue),
        .visit_vf          (visit_vf),
        .visit_vf_index    (visit_vf_index)
    );

    // debit input and slot accounting
    logic        debit_valid;
    logic [8:0]  debit_queue;
    logic [3:0]  debit_group;
    logic [13:0] debit_length;
    logic        debit_grant;
    logic        refresh_new_slot;
    logic        pipe_slot_release;
    logic        immediate_slot_release;
    logic        insert_done;
    logic        slot_room;
    logic        input_empty;
    logic        reservation_room_debit;
    logic        reservation_room_refresh;

    shp_slice_input #(
        .SLOTS (1 << IMMEDIATE_BITS)
    ) u_input (
        .clk                    (core_clk),
        .rst_n                  (reset_n),
        .dbt_valid              (dbt_valid),
        .dbt_queue              (dbt_queue),
        .dbt_group              (dbt_group),
        .dbt_length             (dbt_length),
        .dbt_credit             (dbt_credit),
        .enable                 (init_done),
        .reservation_room       (reservation_room_debit),
        .debit_valid            (debit_valid),
        .debit_queue            (debit_queue),
        .debit_group            (debit_group),
        .debit_length           (debit_length),
        .debit_grant            (debit_grant),
        .config_capture         (config_capture),
        .debits_ahead           (debits_ahead),
        .refresh_new_slot       (refresh_new_slot),
        .pipe_slot_release      (pipe_slot_release),
        .immediate_slot_release (immediate_slot_release),
        .insert_slot_release    (insert_done),
        .slot_room              (slot_room),
        .empty                  (input_empty)
    );

    // debit pipeline and its memories
    logic        refresh_valid;
    logic [8:0]  refresh_queue;
    logic [3:0]  refresh_group;
    logic [3:0]  pipe_state_read_enable;
    logic [6:0]  pipe_state_read_address;
    logic [63:0] state_read_data [4];
    logic [3:0]  pipe_state_write_enable;
    logic [6:0]  pipe_state_write_address;
    logic [63:0] pipe_state_write_data;
    logic        vf_read_enable;
    logic [4:0]  vf_read_address;
    logic [45:0] vf_read_data;
    logic        pipe_vf_write_enable;
    logic [4:0]  pipe_vf_write_address;
    logic [45:0] pipe_vf_write_data;
    logic        pipe_busy;
    logic [8:0]  pipe_pending_queue;
    logic        pipe_pending_bit;
    logic        writeback_valid;
    logic        pending_set;
    logic        recheck_set;
    logic        recheck_clear;
    logic        pipe_immediate_valid;
    logic [3:0]  pipe_immediate_group;
    logic [15:0] pipe_immediate_due;
    logic        reschedule_valid;
    logic [31:0] reschedule_dividend;
    logic [13:0] reschedule_divisor;
    logic [15:0] reschedule_tick;
    logic [3:0]  reschedule_group;
    logic        reservation_release;

    shp_debit_pipe u_debit_pipe (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .tick                (tick),
        .refresh_valid       (refresh_valid),
        .refresh_queue       (refresh_queue),
        .refresh_group       (refresh_group),
        .config_valid        (config_valid),
        .config_write        (config_write),
        .config_select_vf    (config_select_vf),
        .config_index        (config_index),
        .config_data         (config_data),
        .debits_ahead        (debits_ahead),
        .config_grant        (config_grant),
        .scrub_valid         (scrub_valid),
        .scrub_forced        (scrub_forced),
        .scrub_vf            (scrub_vf),
        .scrub_index         (scrub_index),
        .scrub_grant         (scrub_grant),
        .debit_valid         (debit_valid),
        .debit_queue         (debit_queue),
        .debit_group         (debit_group),
        .debit_length        (debit_length),
        .debit_grant         (debit_grant),
        .state_read_enable   (pipe_state_read_enable),
        .state_read_address  (pipe_state_read_address),
        .state_read_data     (state_read_data),
        .state_write_enable  (pipe_state_write_enable),
        .state_write_address (pipe_state_write_address),
        .state_write_data    (pipe_state_write_data),
        .vf_read_enable      (vf_read_enable),
        .vf_read_address     (vf_read_address),
        .vf_read_data        (vf_read_data),
        .vf_write_enable     (pipe_vf_write_enable),
        .vf_write_address    (pipe_vf_write_address),
        .vf_write_data       (pipe_vf_write_data),
        .init_active         (init_active),
        .init_index          (init_index[4:0]),
        .busy                (pipe_busy),
        .visit_queue         (visit_queue),
        .visit_vf            (visit_vf),
        .visit_vf_index      (visit_vf_index),
        .pending_queue       (pipe_pending_queue),
        .pending_bit         (pipe_pending_bit),
        .writeback_valid     (writeback_valid),
        .writeback_queue     (writeback_queue),
        .pending_set         (pending_set),
        .recheck_set         (recheck_set),
        .recheck_clear       (recheck_clear),
        .immediate_valid     (pipe_immediate_valid),
        .immediate_group     (pipe_immediate_group),
        .immediate_due       (pipe_immediate_due),
        .reschedule_valid    (reschedule_valid),
        .reschedule_dividend (reschedule_dividend),
        .reschedule_divisor  (reschedule_divisor),
        .reschedule_tick     (reschedule_tick),
        .reschedule_group    (reschedule_group),
        .slot_release        (pipe_slot_release),
        .reservation_release (reservation_release),
        .config_done         (config_done),
        .config_read_data    (config_read_data),
        .queue_saturated     (queue_saturated),
        .vf_saturated        (vf_saturated)
    );

    // every word is written with zero during initialization, which leaves it unshaped
    logic [3:0]  state_write_enable;
    logic [6:0]  state_write_address;
    logic [63:0] state_write_data;
    logic        vf_write_enable;
    logic [4:0]  vf_write_address;
    logic [45:0] vf_write_data;

    assign state_write_enable = init_active ? 4'b1111 : pipe_state_write_enable;
    assign state_write_address = init_active ? init_index : pipe_state_write_address;
    assign state_write_data = init_active ? 64'd0 : pipe_state_write_data;
    assign vf_write_enable = init_active ? (init_index[6:5] == 2'd0) : pipe_vf_write_enable;
    assign vf_write_address = init_active ? init_index[4:0] : pipe_vf_write_address;
    assign vf_write_data = init_active ? 46'd0 : pipe_vf_write_data;

    shp_regfile_128x64 u_state_ram_0 (
        .clk           (core_clk),
        .read_enable   (pipe_state_read_enable[0]),
        .read_address  (pipe_state_read_address),
        .read_data     (state_read_data[0]),
        .write_enable  (state_write_enable[0]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    shp_regfile_128x64 u_state_ram_1 (
        .clk           (core_clk),
        .read_enable   (pipe_state_read_enable[1]),
        .read_address  (pipe_state_read_address),
        .read_data     (state_read_data[1]),
        .write_enable  (state_write_enable[1]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    shp_regfile_128x64 u_state_ram_2 (
        .clk           (core_clk),
        .read_enable   (pipe_state_read_enable[2]),
        .read_address  (pipe_state_read_address),
        .read_data     (state_read_data[2]),
        .write_enable  (state_write_enable[2]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    shp_regfile_128x64 u_state_ram_3 (
        .clk           (core_clk),
        .read_enable   (pipe_state_read_enable[3]),
        .read_address  (pipe_state_read_address),
        .read_data     (state_read_data[3]),
        .write_enable  (state_write_enable[3]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    ({64{1'b1}})
    );

    shp_regfile_32x46 u_vf_ram (
        .clk           (core_clk),
        .read_enable   (vf_read_enable),
        .read_address  (vf_read_address),
        .read_data     (vf_read_data),
        .write_enable  (vf_write_enable),
        .write_address (vf_write_address),
        .write_data    (vf_write_data),
        .write_mask    ({46{1'b1}})
    );

    // reschedule queue and dividers
    logic        head_valid;
    logic [31:0] head_dividend;
    logic [13:0] head_divisor;
    logic [28:0] head_tag;
    logic        dispatch;
    logic        reschedule_empty;
    logic        refresh_reserve;

    shp_reschedule_queue u_reschedule_queue (
        .clk                 (core_clk),
        .rst_n               (reset_n),
        .push                (reschedule_valid),
        .push_dividend       (reschedule_dividend),
        .push_divisor        (reschedule_divisor),
        .push_tag            ({reschedule_tick, writeback_queue, reschedule_group}),
        .pop                 (dispatch),
        .head_valid          (head_valid),
        .head_dividend       (head_dividend),
        .head_divisor        (head_divisor),
        .head_tag            (head_tag),
        .reserve_debit       (debit_grant),
        .reserve_refresh     (refresh_reserve),
        .release_reservation (reservation_release),
        .room_debit          (reservation_room_debit),
        .room_refresh        (reservation_room_refresh),
        .empty               (reschedule_empty)
    );

    logic [DIVIDERS-1:0] divider_ready;
    logic [DIVIDERS-1:0] divider_start;
    logic [DIVIDERS-1:0] divider_busy;
    logic [DIVIDERS-1:0] divider_done;
    logic [15:0]         divider_quotient [DIVIDERS];
    logic [DIVIDERS-1:0] divider_overflow;
    logic [28:0]         divider_tag [DIVIDERS];

    // lowest free divider takes the head
    always_comb begin
        logic taken;
        taken = 1'b0;
        for (int d = 0; d < DIVIDERS; d++) begin
            divider_start[d] = head_valid && divider_ready[d] && !taken;
            taken = taken || divider_ready[d];
        end
    end

    assign dispatch = |divider_start;

    genvar d;
    for (d = 0; d < DIVIDERS; d++) begin : divider
        shp_divider u_divider (
            .clk      (core_clk),
            .rst_n    (reset_n),
            .start    (divider_start[d]),
            .dividend (head_dividend),
            .divisor  (head_divisor),
            .tag_in   (head_tag),
            .ready    (divider_ready[d]),
            .busy     (divider_busy[d]),
            .done     (divider_done[d]),
            .quotient (divider_quotient[d]),
            .overflow (divider_overflow[d]),
            .tag_out  (divider_tag[d])
        );
    end

    // dividers start in different cycles and take the same time, so at most one finishes
    logic        result_valid;
    logic [15:0] result_quotient;
    logic        result_overflow;
    logic [28:0] result_tag;

    always_comb begin
        result_valid = 1'b0;
        result_quotient = 16'd0;
        result_overflow = 1'b0;
        result_tag = 29'd0;
        for (int i = 0; i < DIVIDERS; i++) begin
            if (divider_done[i]) begin
                result_valid = 1'b1;
                result_quotient = result_quotient | divider_quotient[i];
                result_overflow = result_overflow | divider_overflow[i];
                result_tag = result_tag | divider_tag[i];
            end
        end
    end

    // result register, which keeps the merge out of the calendar's target and walker tests
    logic        insert_valid;
    logic [15:0] insert_quotient;
    logic        insert_overflow;
    logic [28:0] insert_tag;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            insert_valid <= 1'b0;
        end else begin
            insert_valid <= result_valid;
        end
        insert_quotient <= result_quotient;
        insert_overflow <= result_overflow;
        insert_tag <= result_tag;
    end

    // calendar
    logic        soon_valid;
    logic [8:0]  soon_queue;
    logic [3:0]  soon_group;
    logic [15:0] soon_due;
    logic        bucket_read_enable;
    logic [6:0]  bucket_read_address;
    logic [63:0] bucket_read_data;
    logic        bucket_write_enable;
    logic [6:0]  bucket_write_address;
    logic [63:0] bucket_write_data;
    logic [63:0] bucket_write_mask;
    logic        link_read_enable;
    logic [6:0]  link_read_address;
    logic [63:0] link_read_data;
    logic        link_write_enable;
    logic [6:0]  link_write_address;
    logic [63:0] link_write_data;
    logic [63:0] link_write_mask;
    logic        list_valid;
    logic [8:0]  list_queue;
    logic [3:0]  list_group;
    logic        list_cut;
    logic [15:0] list_due;
    logic        list_take;
    logic        append_allowed;
    logic        append_valid;
    logic [8:0]  append_queue;
    logic [3:0]  append_group;

    shp_calendar u_calendar (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .tick                 (tick),
        .eligible             (eligible),
        .flush                (flush_q),
        .walker_hold          (!init_done),
        .insert_valid         (insert_valid),
        .insert_quotient      (insert_quotient),
        .insert_overflow      (insert_overflow),
        .insert_tick          (insert_tag[28:13]),
        .insert_queue         (insert_tag[12:4]),
        .insert_group         (insert_tag[3:0]),
        .soon_valid           (soon_valid),
        .soon_queue           (soon_queue),
        .soon_group           (soon_group),
        .soon_due             (soon_due),
        .insert_done          (insert_done),
        .bucket_read_enable   (bucket_read_enable),
        .bucket_read_address  (bucket_read_address),
        .bucket_read_data     (bucket_read_data),
        .bucket_write_enable  (bucket_write_enable),
        .bucket_write_address (bucket_write_address),
        .bucket_write_data    (bucket_write_data),
        .bucket_write_mask    (bucket_write_mask),
        .link_read_enable     (link_read_enable),
        .link_read_address    (link_read_address),
        .link_read_data       (link_read_data),
        .link_write_enable    (link_write_enable),
        .link_write_address   (link_write_address),
        .link_write_data      (link_write_data),
        .link_write_mask      (link_write_mask),
        .head_valid           (list_valid),
        .head_queue           (list_queue),
        .head_group           (list_group),
        .head_cut             (list_cut),
        .head_due             (list_due),
        .head_take            (list_take),
        .append_allowed       (append_allowed),
        .append_valid         (append_valid),
        .append_queue         (append_queue),
        .append_group         (append_group)
    );

    shp_regfile_128x64 u_bucket_ram (
        .clk           (core_clk),
        .read_enable   (bucket_read_enable),
        .read_address  (bucket_read_address),
        .read_data     (bucket_read_data),
        .write_enable  (bucket_write_enable),
        .write_address (bucket_write_address),
        .write_data    (bucket_write_data),
        .write_mask    (bucket_write_mask)
    );

    shp_regfile_128x64 u_link_ram (
        .clk           (core_clk),
        .read_enable   (link_read_enable),
        .read_address  (link_read_address),
        .read_data     (link_read_data),
        .write_enable  (link_write_enable),
        .write_address (link_write_address),
        .write_data    (link_write_data),
        .write_mask    (link_write_mask)
    );

    // immediate path
    logic        buffer_valid;
    logic [8:0]  buffer_queue;
    logic [3:0]  buffer_group;
    logic [15:0] buffer_due;
    logic        buffer_take;
    logic        immediate_empty;

    shp_immediate_buffer #(
        .POINTER_BITS (IMMEDIATE_BITS)
    ) u_immediate_buffer (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .first_push   (pipe_immediate_valid),
        .first_queue  (writeback_queue),
        .first_group  (pipe_immediate_group),
        .first_due    (pipe_immediate_due),
        .second_push  (soon_valid),
        .second_queue (soon_queue),
        .second_group (soon_group),
        .second_due   (soon_due),
        .pop          (buffer_take),
        .head_valid   (buffer_valid),
        .head_queue   (buffer_queue),
        .head_group   (buffer_group),
        .head_due     (buffer_due),
        .empty        (immediate_empty)
    );

    // pending and recheck
    logic [8:0] scan_queue;
    logic       scan_pending;
    logic       buffer_recheck;
    logic       list_recheck;
    logic       emit_valid;
    logic [8:0] emit_queue;
    logic       emit_clear_pending;
    logic       emit_clear_recheck;
    logic       any_pending;
    logic       pipe_cleared;

    shp_pending u_pending (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .pipe_queue         (pipe_pending_queue),
        .pipe_cleared       (pipe_cleared),
        .pipe_pending       (pipe_pending_bit),
        .scan_queue         (scan_queue),
        .scan_pending       (scan_pending),
        .first_queue        (buffer_queue),
        .first_recheck      (buffer_recheck),
        .second_queue       (list_queue),
        .second_recheck     (list_recheck),
        .writeback_valid    (writeback_valid),
        .writeback_queue    (writeback_queue),
        .pending_set        (pending_set),
        .recheck_set        (recheck_set),
        .recheck_clear      (recheck_clear),
        .emit_valid         (emit_valid),
        .emit_queue         (emit_queue),
        .emit_clear_pending (emit_clear_pending),
        .emit_clear_recheck (emit_clear_recheck),
        .any_pending        (any_pending)
    );

    // pop selection and output
    shp_pop_out u_pop_out (
        .clk                    (core_clk),
        .rst_n                  (reset_n),
        .tick                   (tick),
        .eligible               (eligible),
        .flush                  (flush_q),
        .buffer_valid           (buffer_valid),
        .buffer_queue           (buffer_queue),
        .buffer_group           (buffer_group),
        .buffer_due             (buffer_due),
        .buffer_recheck         (buffer_recheck),
        .buffer_take            (buffer_take),
        .immediate_slot_release (immediate_slot_release),
        .writeback_valid        (writeback_valid),
        .writeback_queue        (writeback_queue),
        .recheck_set            (recheck_set),
        .recheck_clear          (recheck_clear),
        .list_valid             (list_valid),
        .list_queue             (list_queue),
        .list_group             (list_group),
        .list_cut               (list_cut),
        .list_due               (list_due),
        .list_recheck           (list_recheck),
        .list_take              (list_take),
        .pipe_queue             (pipe_pending_queue),
        .pipe_cleared           (pipe_cleared),
        .slot_room              (slot_room),
        .reservation_room       (reservation_room_refresh),
        .refresh_reserve        (refresh_reserve),
        .refresh_new_slot       (refresh_new_slot),
        .refresh_valid          (refresh_valid),
        .refresh_queue          (refresh_queue),
        .refresh_group          (refresh_group),
        .append_allowed         (append_allowed),
        .append_valid           (append_valid),
        .append_queue           (append_queue),
        .append_group           (append_group),
        .emit_valid             (emit_valid),
        .emit_queue             (emit_queue),
        .emit_clear_pending     (emit_clear_pending),
        .emit_clear_recheck     (emit_clear_recheck),
        .scan_queue             (scan_queue),
        .scan_pending           (scan_pending),
        .credit_return          (credit_return),
        .pop_valid              (pop_valid),
        .pop_queue              (pop_queue),
        .pop_due                (pop_due)
    );

    // idle in drain
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            idle <= 1'b0;
        end else begin
            idle <= flush_q && input_empty && !pipe_busy && !refresh_valid && reschedule_empty && (divider_busy == '0) && !insert_valid && immediate_empty && !pop_valid && !any_pending;
        end
    end

endmodule
