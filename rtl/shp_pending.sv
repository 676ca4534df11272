module shp_pending (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [8:0] pipe_queue,
    output logic       pipe_pending,
    input  logic [8:0] scan_queue,
    output logic       scan_pending,
    input  logic [8:0] first_queue,
    output logic       first_recheck,
    input  logic [8:0] second_queue,
    output logic       second_recheck,

    input  logic       writeback_valid,
    input  logic [8:0] writeback_queue,
    input  logic       pending_set,
    input  logic       recheck_set,
    input  logic       recheck_clear,

    input  logic       emit_valid,
    input  logic [8:0] emit_queue,
    input  logic       emit_clear_pending,
    input  logic       emit_clear_recheck,

    output logic       any_pending
);

    logic [511:0] pending;
    logic [511:0] recheck;
    logic [511:0] writeback_hit;
    logic [511:0] emit_hit;
    logic [511:0] pending_on;
    logic [511:0] pending_off;
    logic [511:0] recheck_on;
    logic [511:0] recheck_off;

    assign pipe_pending = pending[pipe_queue];
    assign scan_pending = pending[scan_queue];
    assign first_recheck = recheck[first_queue];
    assign second_recheck = recheck[second_queue];
    assign any_pending = |pending;

    // an emission is applied one cycle late; its queue has no operation
    // between read and write-back, so no read can see the difference
    logic       emit_applied;
    logic [8:0] emit_applied_queue;
    logic       emit_applied_pending;
    logic       emit_applied_recheck;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            emit_applied <= 1'b0;
        end else begin
            emit_applied <= emit_valid;
        end
        emit_applied_queue <= emit_queue;
        emit_applied_pending <= emit_clear_pending;
        emit_applied_recheck <= emit_clear_recheck;
    end

    always_comb begin
        writeback_hit = '0;
        emit_hit = '0;
        writeback_hit[writeback_queue] = writeback_valid;
        emit_hit[emit_applied_queue] = emit_applied;
    end

    // write-back and emission never name the same queue in one cycle
    assign pending_on = writeback_hit & {512{pending_set}};
    assign pending_off = emit_hit & {512{emit_applied_pending}};
    assign recheck_on = writeback_hit & {512{recheck_set}};
    assign recheck_off = (writeback_hit & {512{recheck_clear}}) | (emit_hit & {512{emit_applied_recheck}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= '0;
            recheck <= '0;
        end else begin
            pending <= (pending & ~pending_off) | pending_on;
            recheck <= (recheck & ~recheck_off) | recheck_on;
        end
    end

endmodule
