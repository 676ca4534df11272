module shp_calendar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] tick,
    input  logic [15:0] eligible,
    input  logic        flush,
    input  logic        walker_hold,

    input  logic        insert_valid,
    input  logic [15:0] insert_quotient,
    input  logic        insert_overflow,
    input  logic [15:0] insert_tick,
    input  logic [8:0]  insert_queue,
    input  logic [3:0]  insert_group,

    output logic        soon_valid,
    output logic [8:0]  soon_queue,
    output logic [3:0]  soon_group,
    output logic [15:0] soon_due,
    output logic        insert_done,

    output logic        bucket_read_enable,
    output logic [6:0]  bucket_read_address,
    input  logic [63:0] bucket_read_data,
    output logic        bucket_write_enable,
    output logic [6:0]  bucket_write_address,
    output logic [63:0] bucket_write_data,
    output logic [63:0] bucket_write_mask,

    output logic        link_read_enable,
    output logic [6:0]  link_read_address,
    input  logic [63:0] link_read_data,
    output logic        link_write_enable,
    output logic [6:0]  link_write_address,
    output logic [63:0] link_write_data,
    output logic [63:0] link_write_mask,

    output logic        head_valid,
    output logic [8:0]  head_queue,
    output logic [3:0]  head_group,
    output logic        head_cut,
    output logic [15:0] head_due,
    input  logic        head_take,

    output logic        append_allowed,
    input  logic        append_valid,
    input  logic [8:0]  append_queue,
    input  logic [3:0]  append_group
);

    // bucket half: head 9, tail 9, count 9, head group 4, head cut 1.
    // count holds the queues after the head, so 9 bits cover a full bucket and
    // the spare bit marks a head whose wait was cut.
    // link lane: next 9, next group 4, next cut 1.

    logic [255:0] occupied;
    logic [15:0]  walker_tick;

    // insert stage 0: wait and target bucket
    logic signed [17:0] lag;
    logic signed [17:0] limit;
    logic signed [17:0] wait_ticks;
    logic               saturated;
    logic               cut;
    logic               soon;
    logic [15:0]        target;

    // the wait is cut so that t + w stays within 255 buckets ahead of the walker,
    // also while the walker lags behind t
    assign lag = 18'($signed(walker_tick - insert_tick));
    assign limit = lag + 18'sd255;
    assign wait_ticks = $signed({2'd0, insert_quotient});
    assign saturated = insert_overflow || (&insert_quotient);
    assign cut = saturated || (wait_ticks >= limit);
    assign soon = !cut && (wait_ticks < lag);

    // the divider returns floor((deficit - 1) / rate), one less than the wait
    always_comb begin
        if (cut) begin
            target = walker_tick + 16'd255;
        end else begin
            target = insert_tick + insert_quotient + 16'd1;
        end
    end

    assign soon_valid = insert_valid && soon;
    assign soon_queue = insert_queue;
    assign soon_group = insert_group;
    assign soon_due = target;

    // insert stages 1 to 3: read bucket, register, write
    logic       stage1_valid;
    logic [7:0] stage1_bucket;
    logic [8:0] stage1_queue;
    logic [3:0] stage1_group;
    logic       stage1_cut;
    logic       stage2_valid;
    logic [7:0] stage2_bucket;
    logic [8:0] stage2_queue;
    logic [3:0] stage2_group;
    logic       stage2_cut;
    logic       stage2_occupied;
    logic       stage3_valid;
    logic [7:0] stage3_bucket;
    logic [8:0] stage3_queue;
    logic [3:0] stage3_group;
    logic       stage3_cut;
    logic       stage3_occupied;
    logic [31:0] stage3_half;
    logic        last_write_valid [2];
    logic [7:0]  last_write_bucket [2];
    logic [31:0] last_write_half [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            last_write_valid[0] <= 1'b0;
            last_write_valid[1] <= 1'b0;
        end else begin
            stage1_valid <= insert_valid && !soon;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            last_write_valid[0] <= stage3_valid;
            last_write_valid[1] <= last_write_valid[0];
        end
        stage1_bucket <= target[7:0];
        stage1_queue <= insert_queue;
        stage1_group <= insert_group;
        stage1_cut <= cut;
        stage2_bucket <= stage1_bucket;
        stage2_queue <= stage1_queue;
        stage2_group <= stage1_group;
        stage2_cut <= stage1_cut;
        stage2_occupied <= occupied[stage1_bucket];
        stage3_bucket <= stage2_bucket;
        stage3_queue <= stage2_queue;
        stage3_group <= stage2_group;
        stage3_cut <= stage2_cut;
        stage3_occupied <= stage2_occupied;
        stage3_half <= stage2_bucket[0] ? bucket_read_data[63:32] : bucket_read_data[31:0];
    end

    // writes of the two cycles after the bucket read are forwarded
    logic        base_occupied;
    logic [31:0] base_half;
    logic [31:0] new_half;
    logic [31:0] half_mask;
    logic        link_from_insert;

    always_comb begin
        base_occupied = stage3_occupied;
        base_half = stage3_half;
        if (last_write_valid[1] && (last_write_bucket[1] == stage3_bucket)) begin
            base_occupied = 1'b1;
            base_half = last_write_half[1];
        end
        if (last_write_valid[0] && (last_write_bucket[0] == stage3_bucket)) begin
            base_occupied = 1'b1;
            base_half = last_write_half[0];
        end
    end

    always_comb begin
        if (base_occupied) begin
            new_half = {base_half[31:27], base_half[26:18] + 9'd1, stage3_queue, base_half[8:0]};
            half_mask = 32'h07FF_FE00;
        end else begin
            new_half = {stage3_cut, stage3_group, 9'd0, stage3_queue, stage3_queue};
            half_mask = 32'hFFFF_FFFF;
        end
    end

    assign link_from_insert = stage3_valid && base_occupied;
    assign insert_done = stage3_valid;

    assign bucket_write_enable = stage3_valid;
    assign bucket_write_address = stage3_bucket[7:1];
    assign bucket_write_data = {new_half, new_half};
    assign bucket_write_mask = stage3_bucket[0] ? {half_mask, 32'd0} : {32'd0, half_mask};

    always_ff @(posedge clk) begin
        last_write_bucket[0] <= stage3_bucket;
        last_write_half[0] <= new_half;
        last_write_bucket[1] <= last_write_bucket[0];
        last_write_half[1] <= last_write_half[0];
    end

    // held lists
    logic [8:0]  held_head [16];
    logic [8:0]  held_tail [16];
    logic [9:0]  held_count [16];
    logic        append_pending;
    logic [8:0]  append_pending_queue;
    logic [3:0]  append_pending_group;
    logic        link_from_append;
    logic [8:0]  append_tail;

    assign append_allowed = !stage2_valid;
    assign append_tail = held_tail[append_pending_group];
    assign link_from_append = append_pending && (held_count[append_pending_group] != 10'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            append_pending <= 1'b0;
        end else begin
            append_pending <= append_valid;
        end
        append_pending_queue <= append_queue;
        append_pending_group <= append_group;
    end

    // held appends are taken only when no insert reaches its write next cycle
    logic [13:0] link_lane;
    logic [8:0]  link_owner;

    always_comb begin
        if (link_from_insert) begin
            link_owner = base_half[17:9];
            link_lane = {stage3_cut, stage3_group, stage3_queue};
        end else begin
            link_owner = append_tail;
            link_lane = {1'b0, append_pending_group, append_pending_queue};
        end
    end

    assign link_write_enable = link_from_insert || link_from_append;
    assign link_write_address = link_owner[8:2];
    assign link_write_data = {4{2'b00, link_lane}};

    // Written as a shift because the part-select form reaches Verilator, through
    // the Yosys view that the mutant and gate runs use, with a negative base.
    assign link_write_mask = 64'h3FFF << {link_owner[1:0], 4'd0};

    // list engine: walks one held list or one bucket, head first
    logic [8:0]  entry_queue [3];
    logic [3:0]  entry_group [3];
    logic        entry_cut [3];
    logic [1:0]  entry_count;
    logic [9:0]  remaining;
    logic        in_flight;
    logic [1:0]  in_flight_lane;
    logic        loading;
    logic        loading_half;
    logic [15:0] list_due;
    logic        engine_idle;

    assign engine_idle = (entry_count == 2'd0) && (remaining == 10'd0) && !in_flight && !loading;

    // a head leaves only once its own link has been read, so a queue that
    // returns to a list later cannot overwrite a lane still to be followed
    assign head_valid = (entry_count != 2'd0) && ((entry_count >= 2'd2) || in_flight || (remaining == 10'd0));
    assign head_queue = entry_queue[0];
    assign head_group = entry_group[0];
    assign head_cut = entry_cut[0];
    assign head_due = list_due;

    // held list choice
    logic       held_ready;
    logic [3:0] held_choice;

    always_comb begin
        held_ready = 1'b0;
        held_choice = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if ((held_count[g] != 10'd0) && (eligible[g] || flush) && !(append_pending && (append_pending_group == 4'(g)))) begin
                held_ready = 1'b1;
                held_choice = 4'(g);
            end
        end
    end

    // walker
    logic        walker_behind;
    logic walker_due;
    logic walker_blocked;
    logic take_held;
    logic walker_skip;
    logic walker_load;

    assign walker_behind = $signed(tick - walker_tick) >= 0;
    assign walker_due = !walker_hold && walker_behind;

    assign walker_blocked = (stage1_valid && (stage1_bucket == walker_tick[7:0])) || (stage2_valid && (stage2_bucket == walker_tick[7:0])) || (stage3_valid && (stage3_bucket == walker_tick[7:0]));
    assign take_held = engine_idle && held_ready;
    assign walker_skip = engine_idle && !held_ready && walker_due && !walker_blocked && !occupied[walker_tick[7:0]];
    assign walker_load = engine_idle && !held_ready && walker_due && !walker_blocked && occupied[walker_tick[7:0]] && !stage1_valid;

    assign bucket_read_enable = stage1_valid || walker_load;
    assign bucket_read_address = stage1_valid ? stage1_bucket[7:1] : walker_tick[7:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupied <= '0;
        end else begin
            if (stage3_valid) begin
                occupied[stage3_bucket] <= 1'b1;
            end
            if (walker_load) begin
                occupied[walker_tick[7:0]] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walker_hold) begin
            walker_tick <= tick;
        end else if (walker_skip || walker_load) begin
            walker_tick <= walker_tick + 16'd1;
        end
    end

    // link fetch: the next address comes straight from the read data while
    // a chain is in flight, so one entry is fetched every cycle
    logic [13:0] arriving_lane;
    logic [8:0]  fetch_queue;
    logic        fetch;
    logic [31:0] loaded_half;
    logic [8:0]  loaded_head;
    logic [8:0]  loaded_count;
    logic [3:0]  loaded_group;
    logic        loaded_cut;

    assign loaded_half = loading_half ? bucket_read_data[63:32] : bucket_read_data[31:0];
    assign loaded_head = loaded_half[8:0];
    assign loaded_count = loaded_half[26:18];
    assign loaded_group = loaded_half[30:27];
    assign loaded_cut = loaded_half[31];

    // a walk reads its head's link in the cycle it starts (as the bucket word
    // arrives, or as a held list is chosen), so the head is valid in the next
    // cycle and the list head stage of shp_pop_out adds no cycle to the walk
    assign arriving_lane = link_read_data[16 * in_flight_lane +: 14];

    always_comb begin
        if (take_held) begin
            fetch_queue = held_head[held_choice];
            fetch = held_count[held_choice] != 10'd1;
        end else if (loading) begin
            fetch_queue = loaded_head;
            fetch = loaded_count != 9'd0;
        end else begin
            fetch_queue = in_flight ? arriving_lane[8:0] : entry_queue[entry_count - 2'd1];
            fetch = (remaining != 10'd0) && (in_flight || (entry_count != 2'd0)) && ((entry_count + 2'(in_flight)) <= 2'd2);
        end
    end

    assign link_read_enable = fetch;
    assign link_read_address = fetch_queue[8:2];

    always_ff @(posedge clk) begin
        logic [1:0] count_after;
        count_after = entry_count - 2'(head_take);
        if (!rst_n) begin
            entry_count <= 2'd0;
            remaining <= 10'd0;
            in_flight <= 1'b0;
            loading <= 1'b0;
        end else begin
            in_flight <= fetch;
            loading <= walker_load;
            if (take_held) begin
                entry_count <= 2'd1;
                remaining <= fetch ? held_count[held_choice] - 10'd2 : 10'd0;
            end else if (loading) begin
                entry_count <= 2'd1;
                remaining <= {1'b0, loaded_count} - 10'(fetch);
            end else begin
                entry_count <= count_after + 2'(in_flight);
                remaining <= remaining - 10'(fetch);
            end
        end

        // a held list is due at the tick the engine takes it
        if (take_held) begin
            list_due <= tick;
        end
        if (walker_load) begin
            loading_half <= walker_tick[0];
            list_due <= walker_tick;
        end
        if (fetch) begin
            in_flight_lane <= fetch_queue[1:0];
        end

        if (take_held) begin
            entry_queue[0] <= held_head[held_choice];
            entry_group[0] <= held_choice;
            entry_cut[0] <= 1'b0;
        end else if (loading) begin
            entry_queue[0] <= loaded_head;
            entry_group[0] <= loaded_group;
            entry_cut[0] <= loaded_cut;
        end else begin
            if (head_take) begin
                entry_queue[0] <= entry_queue[1];
                entry_group[0] <= entry_group[1];
                entry_cut[0] <= entry_cut[1];
                entry_queue[1] <= entry_queue[2];
                entry_group[1] <= entry_group[2];
                entry_cut[1] <= entry_cut[2];
            end
            if (in_flight) begin
                entry_queue[count_after] <= arriving_lane[8:0];
                entry_group[count_after] <= arriving_lane[12:9];
                entry_cut[count_after] <= arriving_lane[13];
            end
        end
    end

    // held list state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int g = 0; g < 16; g++) begin
                held_count[g] <= 10'd0;
            end
        end else begin
            if (take_held) begin
                held_count[held_choice] <= 10'd0;
            end
            if (append_pending) begin
                held_count[append_pending_group] <= held_count[append_pending_group] + 10'd1;
            end
        end
        if (append_pending) begin
            held_tail[append_pending_group] <= append_pending_queue;
            if (held_count[append_pending_group] == 10'd0) begin
                held_head[append_pending_group] <= append_pending_queue;
            end
        end
    end

endmodule
