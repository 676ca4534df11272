module shp_slice_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        tick_half_in,

    input  logic        cfg_req_valid,
    input  logic        cfg_req_write,
    input  logic [1:0]  cfg_req_select,
    input  logic [8:0]  cfg_req_index,
    input  logic [63:0] cfg_req_data,
    output logic        cfg_rsp_valid,
    output logic [63:0] cfg_rsp_data,

    output logic        config_valid,
    output logic        config_write,
    output logic        config_select_vf,
    output logic [8:0]  config_index,
    output logic [53:0] config_data,
    output logic        config_capture,
    input  logic        config_grant,
    input  logic        config_done,
    input  logic [63:0] config_read_data,

    input  logic        queue_saturated,
    input  logic        vf_saturated,

    output logic        init_active,
    output logic [6:0]  init_index,
    output logic        init_done,

    output logic        scrub_valid,
    output logic        scrub_forced,
    output logic        scrub_vf,
    output logic [8:0]  scrub_index,
    input  logic        scrub_grant,
    input  logic        visit_queue,
    input  logic [8:0]  visit_queue_index,
    input  logic        visit_vf,
    input  logic [4:0]  visit_vf_index
);

    // request capture
    logic       request_valid;
    logic [1:0] request_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_req_valid;
        end
        if (cfg_req_valid) begin
            config_write <= cfg_req_write;
            request_select <= cfg_req_select;
            config_index <= cfg_req_index;
            config_data <= cfg_req_data[53:0];
        end
    end

    assign config_select_vf = request_select == 2'd1;

    // saturation counters
    logic [31:0] queue_saturation_count;
    logic [31:0] vf_saturation_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_saturation_count <= 32'd0;
            vf_saturation_count <= 32'd0;
        end else begin
            queue_saturation_count <= queue_saturation_count + 32'(queue_saturated);
            vf_saturation_count <= vf_saturation_count + 32'(vf_saturated);
        end
    end

    // queue and vf accesses go through the debit pipeline, counters are read here
    logic waiting;
    logic counter_access;

    assign counter_access = request_valid && request_select[1];
    assign config_capture = request_valid && !request_select[1];
    assign config_valid = waiting && init_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            cfg_rsp_valid <= 1'b0;
        end else begin
            if (config_capture) begin
                waiting <= 1'b1;
            end else if (config_grant) begin
                waiting <= 1'b0;
            end
            cfg_rsp_valid <= counter_access || config_done;
        end
        if (counter_access) begin
            cfg_rsp_data <= {vf_saturation_count, queue_saturation_count};
        end else if (config_done) begin
            cfg_rsp_data <= config_read_data;
        end
    end

    // ram initialization after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_index <= 7'd0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_index <= init_index + 7'd1;
            if (init_index == 7'd127) begin
                init_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // scrub sweep, once every 8,192 ticks. Entries written since the last
    // sweep are only marked, so under full debit load a scrub takes a slot
    // only for a queue or vf that traffic has left alone. A stamp is then
    // never older than about 20,480 ticks, well inside the 15-bit elapsed range.
    logic [511:0] queue_visited;
    logic [31:0]  vf_visited;
    logic         sweeping;
    logic [9:0]   sweep_pointer;
    logic         tick_half;
    logic         sweep_start;
    logic         entry_visited;
    logic         sweep_advance;

    assign sweep_start = tick_half && !tick_half_in;
    assign entry_visited = sweep_pointer[9] ? vf_visited[sweep_pointer[4:0]] : queue_visited[sweep_pointer[8:0]];
    assign scrub_valid = sweeping && !entry_visited && init_done && !flush;
    assign scrub_forced = tick_half_in;
    assign scrub_vf = sweep_pointer[9];
    assign scrub_index = sweep_pointer[8:0];
    assign sweep_advance = sweeping && !flush && (entry_visited || scrub_grant);

    always_ff @(posedge clk) begin
        tick_half <= tick_half_in;
        if (!rst_n) begin
            sweeping <= 1'b0;
            sweep_pointer <= 10'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            sweep_pointer <= 10'd0;
        end else if (sweep_advance) begin
            sweep_pointer <= sweep_pointer + 10'd1;
            if (sweep_pointer == 10'd543) begin
                sweeping <= 1'b0;
            end
        end
    end

    logic [511:0] queue_visit;
    logic [511:0] queue_skip;
    logic [31:0]  vf_visit;
    logic [31:0]  vf_skip;

    always_comb begin
        queue_visit = '0;
        queue_skip = '0;
        vf_visit = '0;
        vf_skip = '0;
        queue_visit[visit_queue_index] = visit_queue;
        queue_skip[sweep_pointer[8:0]] = sweep_advance && entry_visited && !sweep_pointer[9];
        vf_visit[visit_vf_index] = visit_vf;
        vf_skip[sweep_pointer[4:0]] = sweep_advance && entry_visited && sweep_pointer[9];
    end

    // after reset every word has rate 0, so nothing is stale yet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_visited <= '1;
            vf_visited <= '1;
        end else begin
            queue_visited <= (queue_visited & ~queue_skip) | queue_visit;
            vf_visited <= (vf_visited & ~vf_skip) | vf_visit;
        end
    end

endmodule
