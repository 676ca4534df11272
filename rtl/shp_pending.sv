module shp_pending (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [8:0] pipe_queue,
    input  logic       pipe_cleared,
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
    logic [511:0] pending_on;
    logic [511:0] pending_off;
    logic [511:0] recheck_on;
    logic [511:0] recheck_off;

    assign first_recheck = recheck[first_queue];
    assign second_recheck = recheck[second_queue];
    assign any_pending = |pending;

    // emission is applied one cycle late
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

    // the pipeline's read before write-back also sees the pops of this and
    // the last cycle, which the vector does not hold yet, and the scanner's
    // read sees the pop of the last cycle
    logic emit_applied_hit;
    logic emit_applied_scan_hit;

    assign emit_applied_hit = emit_applied && emit_applied_pending && (emit_applied_queue == pipe_queue);
    assign pipe_pending = pending[pipe_queue] && !emit_applied_hit && !pipe_cleared;
    assign emit_applied_scan_hit = emit_applied && emit_applied_pending && (emit_applied_queue == scan_queue);
    assign scan_pending = pending[scan_queue] && !emit_applied_scan_hit;

    // write-back and emission are decoded in two halves (queue[8:4] with the
    // strobe, queue[3:0] alone), so each strobe drives 32 gates, not 512
    logic [31:0] pending_on_high;
    logic [31:0] recheck_on_high;
    logic [31:0] recheck_off_high;
    logic [31:0] pending_off_high;
    logic [31:0] emit_recheck_off_high;
    logic [15:0] writeback_low;
    logic [15:0] emit_low;

    always_comb begin
        pending_on_high = '0;
        recheck_on_high = '0;
        recheck_off_high = '0;
        pending_off_high = '0;
        emit_recheck_off_high = '0;
        writeback_low = '0;
        emit_low = '0;
        pending_on_high[writeback_queue[8:4]] = writeback_valid && pending_set;
        recheck_on_high[writeback_queue[8:4]] = writeback_valid && recheck_set;
        recheck_off_high[writeback_queue[8:4]] = writeback_valid && recheck_clear;
        pending_off_high[emit_applied_queue[8:4]] = emit_applied && emit_applied_pending;
        emit_recheck_off_high[emit_applied_queue[8:4]] = emit_applied && emit_applied_recheck;
        writeback_low[writeback_queue[3:0]] = 1'b1;
        emit_low[emit_applied_queue[3:0]] = 1'b1;
    end

    // an emission applied here was decided a cycle before the write-back,
    // so the write-back wins
    always_comb begin
        for (int q = 0; q < 512; q++) begin
            pending_on[q] = pending_on_high[q / 16] && writeback_low[q % 16];
            pending_off[q] = pending_off_high[q / 16] && emit_low[q % 16];
            recheck_on[q] = recheck_on_high[q / 16] && writeback_low[q % 16];
            recheck_off[q] = (recheck_off_high[q / 16] && writeback_low[q % 16]) || (emit_recheck_off_high[q / 16] && emit_low[q % 16]);
        end
    end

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
