module shp_debit_pipe (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [15:0]      tick,

    input  logic             refresh_valid,
    input  logic [8:0]       refresh_queue,
    input  logic [3:0]       refresh_group,

    input  logic             config_valid,
    input  logic             config_write,
    input  logic             config_select_vf,
    input  logic [8:0]       config_index,
    input  logic [53:0]      config_data,
    input  logic             debits_ahead,
    output logic             config_grant,

    input  logic             scrub_valid,
    input  logic             scrub_forced,
    input  logic             scrub_vf,
    input  logic [8:0]       scrub_index,
    output logic             scrub_grant,

    input  logic             debit_valid,
    input  logic [8:0]       debit_queue,
    input  logic [3:0]       debit_group,
    input  logic [13:0]      debit_length,
    output logic             debit_grant,

    output logic [3:0]       state_read_enable,
    output logic [6:0]       state_read_address,
    input  logic [63:0]      state_read_data [4],
    output logic [3:0]       state_write_enable,
    output logic [6:0]       state_write_address,
    output logic [63:0]      state_write_data,

    output logic             vf_read_enable,
    output logic [4:0]       vf_read_address,
    input  logic [45:0]      vf_read_data,
    output logic             vf_write_enable,
    output logic [4:0]       vf_write_address,
    output logic [45:0]      vf_write_data,

    input  logic             init_active,
    input  logic [4:0]       init_index,

    output logic             busy,
    output logic             visit_queue,
    output logic             visit_vf,
    output logic [4:0]       visit_vf_index,

    output logic [8:0]       pending_queue,
    input  logic             pending_bit,

    output logic             writeback_valid,
    output logic [8:0]       writeback_queue,
    output logic             pending_set,
    output logic             recheck_set,
    output logic             recheck_clear,

    output logic             immediate_valid,
    output logic [3:0]       immediate_group,
    output logic [15:0]      immediate_due,

    output logic             reschedule_valid,
    output logic [31:0]      reschedule_dividend,
    output logic [13:0]      reschedule_divisor,
    output logic [15:0]      reschedule_tick,
    output logic [3:0]       reschedule_group,

    output logic             slot_release,
    output logic             reservation_release,

    output logic             config_done,
    output logic [63:0]      config_read_data,
    output logic             queue_saturated,
    output logic             vf_saturated
);

    localparam logic [2:0] KIND_DEBIT = 3'd0;
    localparam logic [2:0] KIND_REFRESH = 3'd1;
    localparam logic [2:0] KIND_SCRUB = 3'd2;
    localparam logic [2:0] KIND_QUEUE_WRITE = 3'd3;
    localparam logic [2:0] KIND_QUEUE_READ = 3'd4;
    localparam logic [2:0] KIND_VF_WRITE = 3'd5;
    localparam logic [2:0] KIND_VF_READ = 3'd6;
    localparam logic [2:0] KIND_VF_SCRUB = 3'd7;

    localparam logic signed [24:0] QUEUE_FLOOR = -25'sd2097152;
    localparam logic signed [33:0] VF_FLOOR = -34'sd2147483648;

    function automatic logic uses_queue(input logic [2:0] kind);
        uses_queue = (kind == KIND_DEBIT) || (kind == KIND_REFRESH) || (kind == KIND_SCRUB) || (kind == KIND_QUEUE_WRITE) || (kind == KIND_QUEUE_READ);
    endfunction

    function automatic logic writes_queue(input logic [2:0] kind);
        writes_queue = (kind == KIND_DEBIT) || (kind == KIND_REFRESH) || (kind == KIND_SCRUB) || (kind == KIND_QUEUE_WRITE);
    endfunction

    function automatic logic uses_vf(input logic [2:0] kind);
        uses_vf = (kind == KIND_DEBIT) || (kind == KIND_REFRESH) || (kind == KIND_VF_SCRUB) || (kind == KIND_VF_WRITE) || (kind == KIND_VF_READ);
    endfunction

    function automatic logic writes_vf(input logic [2:0] kind);
        writes_vf = (kind == KIND_DEBIT) || (kind == KIND_REFRESH) || (kind == KIND_VF_SCRUB) || (kind == KIND_VF_WRITE);
    endfunction

    function automatic logic charges(input logic [2:0] kind);
        charges = (kind == KIND_DEBIT) || (kind == KIND_REFRESH) || (kind == KIND_SCRUB) || (kind == KIND_VF_SCRUB);
    endfunction

    // stage records, index = stage number
    logic        valid [0:7];
    logic [2:0]  kind [0:6];
    logic [8:0]  queue [0:7];
    logic [3:0]  group [0:6];
    logic [13:0] length [0:4];
    logic [15:0] op_tick [0:7];
    logic        queue_write [0:7];
    logic        vf_write [2:7];
    logic [4:0]  vf [2:7];

    logic [13:0] queue_rate [2:7];
    logic [7:0]  queue_burst [2:7];
    logic [4:0]  queue_vf [2:7];
    logic [14:0] queue_stamp [2:6];
    logic [21:0] queue_tokens_raw [2:4];
    logic [2:0]  queue_distance [2:4];
    logic [14:0] queue_elapsed;
    logic [18:0] queue_product [3];
    logic [24:0] queue_gain;
    logic [24:0] queue_room;
    // the floor margins lie in [-2^23, 0) and [-2^32, 0), so their top two
    // bits are always set and are not stored
    logic [22:0] queue_floor_margin;
    logic [21:0] queue_tokens_base;
    logic        queue_near;
    logic [21:0] queue_cap_less_charge;
    logic [17:0] charge;
    logic [21:0] queue_tokens [6:11];
    logic        queue_negative;
    logic        queue_saturation;

    logic [7:0]  vf_burst [3:7];
    logic [13:0] vf_rate [4:8];
    logic [31:0] vf_tokens_raw [3:4];
    logic [13:0] vf_rate_base;
    logic        vf_rate_near;
    logic [2:0]  vf_distance [3:4];
    logic [14:0] vf_elapsed;
    logic [18:0] vf_product [3];
    logic [33:0] vf_gain;
    logic [33:0] vf_room;
    logic [31:0] vf_floor_margin;
    logic [31:0] vf_tokens_base;
    logic        vf_near;
    logic [31:0] vf_cap_less_charge;
    logic [31:0] vf_tokens [6:10];
    logic        vf_negative;
    logic        vf_saturation;
    logic        pending_at_writeback;

    logic [14:0] vf_stamp_table [32];
    logic [7:0]  vf_burst_table [32];

    // issue arbitration: refresh, config, forced scrub, debit, scrub,
    // with config held behind the debits that reached the slice before it
    logic       issue_valid;
    logic [2:0] issue_kind;
    logic [8:0] issue_queue;
    logic [3:0] issue_group;
    logic [13:0] issue_length;

    always_comb begin
        config_grant = 1'b0;
        scrub_grant = 1'b0;
        debit_grant = 1'b0;
        issue_valid = 1'b0;
        issue_kind = KIND_REFRESH;
        issue_queue = refresh_queue;
        issue_group = refresh_group;
        issue_length = 14'd0;
        if (refresh_valid) begin
            issue_valid = 1'b1;
        end else if (config_valid && !debits_ahead) begin
            config_grant = 1'b1;
            issue_valid = 1'b1;
            issue_queue = config_index;
            if (config_select_vf) begin
                issue_kind = config_write ? KIND_VF_WRITE : KIND_VF_READ;
            end else begin
                issue_kind = config_write ? KIND_QUEUE_WRITE : KIND_QUEUE_READ;
            end
        end else if (scrub_valid && (scrub_forced || !debit_valid)) begin
            scrub_grant = 1'b1;
            issue_valid = 1'b1;
            issue_kind = scrub_vf ? KIND_VF_SCRUB : KIND_SCRUB;
            issue_queue = scrub_index;
        end else if (debit_valid) begin
            debit_grant = 1'b1;
            issue_valid = 1'b1;
            issue_kind = KIND_DEBIT;
            issue_queue = debit_queue;
            issue_group = debit_group;
            issue_length = debit_length;
        end
    end

    // stage 0: state read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid[0] <= 1'b0;
        end else begin
            valid[0] <= issue_valid;
        end
        kind[0] <= issue_kind;
        queue[0] <= issue_queue;
        group[0] <= issue_group;
        length[0] <= issue_length;
        op_tick[0] <= tick;
        queue_write[0] <= issue_valid && writes_queue(issue_kind);
    end

    always_comb begin
        state_read_enable = 4'b0000;
        if (valid[0] && uses_queue(kind[0])) begin
            state_read_enable[queue[0][8:7]] = 1'b1;
        end
    end

    assign state_read_address = queue[0][6:0];

    // shift of the stage records
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= 7; s++) begin
                valid[s] <= 1'b0;
                queue_write[s] <= 1'b0;
            end
            for (int s = 3; s <= 7; s++) begin
                vf_write[s] <= 1'b0;
            end
            vf_write[2] <= 1'b0;
        end else begin
            for (int s = 1; s <= 7; s++) begin
                valid[s] <= valid[s - 1];
                queue_write[s] <= queue_write[s - 1];
            end
            vf_write[2] <= valid[1] && writes_vf(kind[1]);
            for (int s = 3; s <= 7; s++) begin
                vf_write[s] <= vf_write[s - 1];
            end
        end
        for (int s = 1; s <= 6; s++) begin
            kind[s] <= kind[s - 1];
            group[s] <= group[s - 1];
        end
        for (int s = 1; s <= 7; s++) begin
            queue[s] <= queue[s - 1];
            op_tick[s] <= op_tick[s - 1];
        end
        for (int s = 1; s <= 4; s++) begin
            length[s] <= length[s - 1];
        end
        for (int s = 3; s <= 7; s++) begin
            vf[s] <= vf[s - 1];
            queue_rate[s] <= queue_rate[s - 1];
            queue_burst[s] <= queue_burst[s - 1];
            queue_vf[s] <= queue_vf[s - 1];
        end
        for (int s = 3; s <= 6; s++) begin
            queue_stamp[s] <= queue_stamp[s - 1];
        end
        for (int s = 3; s <= 4; s++) begin
            queue_tokens_raw[s] <= queue_tokens_raw[s - 1];
            queue_distance[s] <= queue_distance[s - 1];
        end
        for (int s = 4; s <= 7; s++) begin
            vf_burst[s] <= vf_burst[s - 1];
        end
        for (int s = 5; s <= 8; s++) begin
            vf_rate[s] <= vf_rate[s - 1];
        end
        vf_tokens_raw[4] <= vf_tokens_raw[3];
        vf_distance[4] <= vf_distance[3];
        for (int s = 7; s <= 11; s++) begin
            queue_tokens[s] <= queue_tokens[s - 1];
        end
        for (int s = 7; s <= 10; s++) begin
            vf_tokens[s] <= vf_tokens[s - 1];
        end
    end

    // stage 1: state word, queue forwarding, vf read
    logic [63:0] state_word;
    logic [6:1]  queue_match;
    logic [2:0]  queue_hit;
    logic [13:0] rate_in;
    logic [7:0]  burst_in;
    logic [4:0]  vf_in;
    logic [14:0] stamp_in;
    logic        vf_explicit;

    assign state_word = state_read_data[queue[1][8:7]];
    assign vf_explicit = (kind[1] == KIND_VF_SCRUB) || (kind[1] == KIND_VF_WRITE) || (kind[1] == KIND_VF_READ);

    always_comb begin
        for (int k = 1; k <= 6; k++) begin
            queue_match[k] = valid[1 + k] && queue_write[1 + k] && (queue[1 + k] == queue[1]);
        end
        queue_hit = 3'd0;
        for (int k = 6; k >= 1; k--) begin
            if (queue_match[k]) begin
                queue_hit = 3'(k);
            end
        end
    end

    always_comb begin
        rate_in = state_word[35:22];
        burst_in = state_word[43:36];
        vf_in = state_word[48:44];
        stamp_in = state_word[63:49];
        for (int k = 1; k <= 6; k++) begin
            if (queue_hit == 3'(k)) begin
                rate_in = queue_rate[1 + k];
                burst_in = queue_burst[1 + k];
                vf_in = queue_vf[1 + k];
                stamp_in = op_tick[1 + k][14:0];
            end
        end
    end

    assign vf_read_enable = valid[1] && uses_vf(kind[1]);
    assign vf_read_address = vf_explicit ? queue[1][4:0] : vf_in;

    always_ff @(posedge clk) begin
        vf[2] <= vf_read_address;
        queue_stamp[2] <= stamp_in;
        queue_tokens_raw[2] <= state_word[21:0];
        queue_distance[2] <= queue_hit;
        if (kind[1] == KIND_QUEUE_WRITE) begin
            queue_rate[2] <= config_data[35:22];
            queue_burst[2] <= config_data[43:36];
            queue_vf[2] <= config_data[48:44];
        end else begin
            queue_rate[2] <= rate_in;
            queue_burst[2] <= burst_in;
            queue_vf[2] <= vf_in;
        end
    end

    // stage 2: elapsed ticks, vf forwarding of stamp and burst
    logic [5:1]  vf_match;
    logic [2:0]  vf_hit;
    logic [14:0] vf_stamp_in;
    logic [7:0]  vf_burst_in;

    always_comb begin
        for (int k = 1; k <= 5; k++) begin
            vf_match[k] = vf_write[2 + k] && (vf[2 + k] == vf[2]);
        end
        vf_hit = 3'd0;
        for (int k = 5; k >= 1; k--) begin
            if (vf_match[k]) begin
                vf_hit = 3'(k);
            end
        end
    end

    // elapsed ticks are formed for every source and then selected, which
    // keeps the stamp table read and the match in parallel
    logic [14:0] vf_elapsed_in;

    always_comb begin
        vf_elapsed_in = op_tick[2][14:0] - vf_stamp_table[vf[2]];
        vf_burst_in = vf_burst_table[vf[2]];
        for (int k = 1; k <= 5; k++) begin
            if (vf_hit == 3'(k)) begin
                vf_elapsed_in = op_tick[2][14:0] - op_tick[2 + k][14:0];
                vf_burst_in = vf_burst[2 + k];
            end
        end
    end

    // rates forwarded from two or more stages ahead are chosen here, a cycle early
    logic [13:0] vf_rate_far;

    always_comb begin
        vf_rate_far = vf_read_data[45:32];
        for (int k = 2; k <= 5; k++) begin
            if (vf_hit == 3'(k)) begin
                vf_rate_far = vf_rate[2 + k];
            end
        end
    end

    always_ff @(posedge clk) begin
        queue_elapsed <= op_tick[2][14:0] - queue_stamp[2];
        vf_elapsed <= vf_elapsed_in;
        vf_distance[3] <= vf_hit;
        vf_tokens_raw[3] <= vf_read_data[31:0];
        vf_rate_base <= vf_rate_far;
        vf_rate_near <= vf_hit == 3'd1;
        if (kind[2] == KIND_VF_WRITE) begin
            vf_burst[3] <= config_data[53:46];
        end else begin
            vf_burst[3] <= vf_burst_in;
        end
    end

    // stage 3: vf rate forwarding, partial products of 5 elapsed bits each
    logic [13:0] vf_rate_in;

    assign vf_rate_in = vf_rate_near ? vf_rate[4] : vf_rate_base;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 3; p++) begin
            queue_product[p] <= queue_rate[3] * queue_elapsed[5 * p +: 5];
            vf_product[p] <= vf_rate_in * vf_elapsed[5 * p +: 5];
        end
        if (kind[3] == KIND_VF_WRITE) begin
            vf_rate[4] <= config_data[45:32];
        end else begin
            vf_rate[4] <= vf_rate_in;
        end
    end

    // stage 4: refill sums
    // the refill is folded into the three bounds that the token loop compares
    // against (gain = refill - charge, room = cap - refill, floor margin =
    // floor - gain), so the loop itself has one adder and no adder before a compare
    logic [28:0] queue_refill_sum;
    logic [17:0] charge_in;
    logic [24:0] queue_cap_in;
    logic [33:0] vf_cap_in;
    logic [24:0] queue_fill [3];
    logic [33:0] vf_fill [3];

    assign charge_in = {length[4], 4'd0};
    assign queue_cap_in = {5'd0, queue_burst[4], 12'd0};
    assign vf_cap_in = {14'd0, vf_burst[4], 12'd0};

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            queue_fill[p] = 25'({queue_product[p], 10'd0} >> (10 - 5 * p));
            vf_fill[p] = 34'({vf_product[p], 10'd0} >> (10 - 5 * p));
        end
    end

    assign queue_refill_sum = 29'(queue_product[0]) + {5'd0, queue_product[1], 5'd0} + {queue_product[2], 10'd0};

    // rows forwarded from two or more stages ahead are chosen here, a cycle early
    logic [21:0] queue_tokens_far;
    logic [31:0] vf_tokens_far;

    always_comb begin
        queue_tokens_far = queue_tokens_raw[4];
        for (int k = 2; k <= 6; k++) begin
            if (queue_distance[4] == 3'(k)) begin
                queue_tokens_far = queue_tokens[4 + k];
            end
        end
        vf_tokens_far = vf_tokens_raw[4];
        for (int k = 2; k <= 5; k++) begin
            if (vf_distance[4] == 3'(k)) begin
                vf_tokens_far = vf_tokens[4 + k];
            end
        end
    end

    always_ff @(posedge clk) begin
        // a refill of 2^22 or more fills any queue bucket, so it is clamped there
        if (queue_refill_sum[28:22] != 7'd0) begin
            queue_gain <= 25'h400000 - 25'(charge_in);
            queue_room <= queue_cap_in - 25'h400000;
            queue_floor_margin <= 23'(25'(QUEUE_FLOOR) + 25'(charge_in) - 25'h400000);
        end else begin
            queue_gain <= queue_fill[0] + queue_fill[1] + queue_fill[2] - 25'(charge_in);
            queue_room <= queue_cap_in - queue_fill[0] - queue_fill[1] - queue_fill[2];
            queue_floor_margin <= 23'(25'(QUEUE_FLOOR) + 25'(charge_in) - queue_fill[0] - queue_fill[1] - queue_fill[2]);
        end
        vf_gain <= vf_fill[0] + vf_fill[1] + vf_fill[2] - 34'(charge_in);
        vf_room <= vf_cap_in - vf_fill[0] - vf_fill[1] - vf_fill[2];
        vf_floor_margin <= 32'(34'(VF_FLOOR) + 34'(charge_in) - vf_fill[0] - vf_fill[1] - vf_fill[2]);
        charge <= charge_in;
        queue_cap_less_charge <= {2'd0, queue_burst[4], 12'd0} - {4'd0, charge_in};
        vf_cap_less_charge <= {12'd0, vf_burst[4], 12'd0} - {14'd0, charge_in};
        queue_tokens_base <= queue_tokens_far;
        queue_near <= queue_distance[4] == 3'd1;
        vf_tokens_base <= vf_tokens_far;
        vf_near <= vf_distance[4] == 3'd1;
    end

    // stage 5: token loops
    logic signed [24:0] queue_tokens_in;
    logic signed [24:0] queue_cap;
    logic signed [24:0] queue_charge;
    logic signed [24:0] queue_sum;
    logic [21:0]        queue_spent;
    logic               queue_over;
    logic               queue_reach;
    logic [21:0]        queue_result;
    logic               queue_floor_hit;

    assign queue_tokens_in = queue_near ? 25'($signed(queue_tokens[6])) : 25'($signed(queue_tokens_base));
    assign queue_cap = $signed({5'd0, queue_burst[5], 12'd0});
    assign queue_charge = $signed({7'd0, charge});
    assign queue_sum = queue_tokens_in + $signed(queue_gain);
    assign queue_spent = 22'(queue_tokens_in - queue_charge);
    assign queue_over = queue_tokens_in > queue_cap;
    assign queue_reach = queue_tokens_in > $signed(queue_room);
    assign queue_floor_hit = !queue_over && !queue_reach && (queue_tokens_in < $signed({2'b11, queue_floor_margin}));

    // refill never lowers a count that software left above the burst
    always_comb begin
        if (kind[5] == KIND_QUEUE_WRITE) begin
            queue_result = config_data[21:0];
        end else if (!charges(kind[5])) begin
            queue_result = queue_tokens_in[21:0];
        end else if (queue_over) begin
            queue_result = queue_spent;
        end else if (queue_reach) begin
            queue_result = queue_cap_less_charge;
        end else if (queue_floor_hit) begin
            queue_result = QUEUE_FLOOR[21:0];
        end else begin
            queue_result = queue_sum[21:0];
        end
    end

    logic signed [33:0] vf_tokens_in;
    logic signed [33:0] vf_cap;
    logic signed [33:0] vf_charge;
    logic signed [33:0] vf_sum;
    logic [31:0]        vf_spent;
    logic               vf_over;
    logic               vf_reach;
    logic [31:0]        vf_result;
    logic               vf_floor_hit;

    assign vf_tokens_in = vf_near ? 34'($signed(vf_tokens[6])) : 34'($signed(vf_tokens_base));
    assign vf_cap = $signed({14'd0, vf_burst[5], 12'd0});
    assign vf_charge = $signed({16'd0, charge});
    assign vf_sum = vf_tokens_in + $signed(vf_gain);
    assign vf_spent = 32'(vf_tokens_in - vf_charge);
    assign vf_over = vf_tokens_in > vf_cap;
    assign vf_reach = vf_tokens_in > $signed(vf_room);
    assign vf_floor_hit = !vf_over && !vf_reach && (vf_tokens_in < $signed({2'b11, vf_floor_margin}));

    always_comb begin
        if (kind[5] == KIND_VF_WRITE) begin
            vf_result = config_data[31:0];
        end else if (!charges(kind[5])) begin
            vf_result = vf_tokens_in[31:0];
        end else if (vf_over) begin
            vf_result = vf_spent;
        end else if (vf_reach) begin
            vf_result = vf_cap_less_charge;
        end else if (vf_floor_hit) begin
            vf_result = VF_FLOOR[31:0];
        end else begin
            vf_result = vf_sum[31:0];
        end
    end

    // pending is read one stage early and corrected for the write-back in flight
    assign pending_queue = queue[5];

    always_ff @(posedge clk) begin
        queue_tokens[6] <= queue_result;
        vf_tokens[6] <= vf_result;
        queue_negative <= (queue_rate[5] != 14'd0) && queue_result[21];
        vf_negative <= (vf_rate[5] != 14'd0) && vf_result[31];
        queue_saturation <= charges(kind[5]) && writes_queue(kind[5]) && queue_floor_hit;
        vf_saturation <= charges(kind[5]) && writes_vf(kind[5]) && vf_floor_hit;
        pending_at_writeback <= pending_bit || (pending_set && (queue[6] == queue[5]));
    end

    // stage 6: write-back and outcome
    assign state_write_address = queue[6][6:0];
    assign state_write_data = {op_tick[6][14:0], queue_vf[6], queue_burst[6], queue_rate[6], queue_tokens[6]};

    always_comb begin
        state_write_enable = 4'b0000;
        if (valid[6] && queue_write[6]) begin
            state_write_enable[queue[6][8:7]] = 1'b1;
        end
    end

    assign vf_write_enable = vf_write[6];
    assign vf_write_address = vf[6];
    assign vf_write_data = {vf_rate[6], vf_tokens[6]};

    always_ff @(posedge clk) begin
        if (init_active) begin
            vf_stamp_table[init_index] <= 15'd0;
            vf_burst_table[init_index] <= 8'd0;
        end else if (vf_write[6]) begin
            vf_stamp_table[vf[6]] <= op_tick[6][14:0];
            vf_burst_table[vf[6]] <= vf_burst[6];
        end
    end

    logic is_debit;
    logic is_refresh;
    logic new_run;
    logic any_negative;

    assign is_debit = valid[6] && (kind[6] == KIND_DEBIT);
    assign is_refresh = valid[6] && (kind[6] == KIND_REFRESH);
    assign new_run = (is_debit && !pending_at_writeback) || (is_refresh && pending_at_writeback);
    assign any_negative = queue_negative || vf_negative;

    assign writeback_valid = is_debit || is_refresh || (valid[6] && (kind[6] == KIND_QUEUE_WRITE));
    assign writeback_queue = queue[6];
    assign pending_set = is_debit && !pending_at_writeback;
    assign recheck_set = (is_debit && pending_at_writeback && any_negative) || (new_run && queue_negative && vf_negative) || (valid[6] && (kind[6] == KIND_QUEUE_WRITE) && pending_at_writeback);
    assign recheck_clear = new_run && !(queue_negative && vf_negative);

    assign immediate_valid = new_run && !any_negative;
    assign immediate_group = group[6];
    assign immediate_due = op_tick[6];

    // both negative: the queue's own deficit is divided and recheck covers the vf
    assign reschedule_valid = new_run && any_negative;
    assign reschedule_dividend = queue_negative ? ~32'($signed(queue_tokens[6])) : ~vf_tokens[6];
    assign reschedule_divisor = queue_negative ? queue_rate[6] : vf_rate[6];
    assign reschedule_tick = op_tick[6];
    assign reschedule_group = group[6];

    assign slot_release = (is_debit && pending_at_writeback) || (is_refresh && !pending_at_writeback);
    assign reservation_release = (is_debit || is_refresh) && !reschedule_valid;

    assign config_done = valid[6] && !charges(kind[6]);
    assign queue_saturated = valid[6] && queue_saturation;
    assign vf_saturated = valid[6] && vf_saturation;

    always_comb begin
        case (kind[6])
            KIND_QUEUE_READ: config_read_data = {queue_stamp[6], queue_vf[6], queue_burst[6], queue_rate[6], queue_tokens[6]};
            KIND_VF_READ: config_read_data = {10'd0, vf_burst[6], vf_rate[6], vf_tokens[6]};
            default: config_read_data = 64'd0;
        endcase
    end

    assign visit_queue = valid[6] && queue_write[6];
    assign visit_vf = vf_write[6];
    assign visit_vf_index = vf[6];

    always_comb begin
        busy = 1'b0;
        for (int s = 0; s <= 6; s++) begin
            busy = busy || valid[s];
        end
    end

endmodule
