`timescale 1ns/1ps

module shp_flush_probe_tb;

  localparam int CYCLES_PER_TICK = 16;
  localparam int DEBIT_CYCLE = 800;
  localparam int FLUSH_CYCLES = 1100;
  localparam int TRIAL_CYCLES = 2600;

  logic        core_clk;
  logic        rst_n;
  logic        dbt_valid;
  logic [8:0]  dbt_queue;
  logic [3:0]  dbt_group;
  logic [13:0] dbt_length;
  logic        dbt_credit;
  logic [15:0] tick_now;
  logic [15:0] grp_eligible;
  logic        pop_valid;
  logic [8:0]  pop_queue;
  logic [15:0] pop_due;
  logic        pop_credit;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [1:0]  cfg_req_select;
  logic [8:0]  cfg_req_index;
  logic [63:0] cfg_req_data;
  logic        cfg_rsp_valid;
  logic [63:0] cfg_rsp_data;
  logic        flush;
  logic        idle;
  logic        init_done;
  logic [3:0]  scan_out;

  shp_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .dbt_valid     (dbt_valid),
    .dbt_queue     (dbt_queue),
    .dbt_group     (dbt_group),
    .dbt_length    (dbt_length),
    .dbt_credit    (dbt_credit),
    .tick_now      (tick_now),
    .grp_eligible  (grp_eligible),
    .pop_valid     (pop_valid),
    .pop_queue     (pop_queue),
    .pop_due       (pop_due),
    .pop_credit    (pop_credit),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_select(cfg_req_select),
    .cfg_req_index (cfg_req_index),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .flush         (flush),
    .idle          (idle),
    .init_done     (init_done),
    .scan_enable   (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  initial core_clk = 1'b0;
  always #0.5555 core_clk = ~core_clk;

  // trial cycle, restarted at each reset
  int tc;
  always @(posedge core_clk) tc <= rst_n ? tc + 1 : 0;

  assign tick_now = 16'd1000 + 16'(tc / CYCLES_PER_TICK);
  assign grp_eligible = 16'hFFFF;

  // the merge returns a credit the cycle after each pop
  always @(posedge core_clk) pop_credit <= pop_valid;

  // trial state
  bit     trace;
  int     probe_queue;
  int     send_cycle;
  int     flush_first;
  int     pops_of_queue;
  int     pops_other;
  int     scan_pops;
  bit     idle_seen;
  string  pop_log;
  logic   flush_seen;
  bit     armed;
  string  sender;

  // monitor, sampled mid-cycle
  always @(negedge core_clk) begin
    if (rst_n && dut.reset_n) begin
      if (dut.flush_q && !flush_seen && armed) begin
        flush_first = tc;
        if (trace) begin
          $display("  cycle %0d: first flush cycle, scan_pointer %0d, scan_pending %0b, pending[q] %0b, emit_applied %0b of queue %0d, credit %0d",
                   tc, dut.u_pop_out.scan_pointer, dut.u_pop_out.scan_pending, dut.u_pending.pending[probe_queue],
                   dut.u_pending.emit_applied, dut.u_pending.emit_applied_queue, dut.u_pop_out.credit);
        end
      end
      flush_seen = dut.flush_q;
      if (dut.u_pop_out.send && (int'(dut.u_pop_out.send_queue) == probe_queue)) begin
        if (send_cycle < 0) send_cycle = tc;
        if (dut.u_pop_out.scan_send) scan_pops++;
        if (trace) begin
          if (dut.u_pop_out.scan_send) sender = "scanner";
          else if (dut.u_pop_out.choose_list) sender = "list";
          else sender = "immediate";
          $display("  cycle %0d: send queue %0d by %s, flush_q %0b, scan_pointer %0d, pending[q] %0b",
                   tc, dut.u_pop_out.send_queue, sender,
                   dut.flush_q, dut.u_pop_out.scan_pointer, dut.u_pending.pending[probe_queue]);
        end
      end
      if (pop_valid) begin
        if (int'(pop_queue) == probe_queue) begin
          pops_of_queue++;
          pop_log = {pop_log, $sformatf(" %0d", tc)};
        end else begin
          pops_other++;
        end
      end
      if (idle) idle_seen = 1'b1;
    end
  end

  function automatic string signed_text(int v);
    return v < 0 ? $sformatf("%0d", v) : $sformatf("+%0d", v);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  task automatic until_cycle(int c);
    while (tc < c) cycles(1);
  endtask

  // shaped entry: rate 16 (one byte a tick), burst 1, tokens 0, VF 0
  task automatic shape_queue(int q);
    cfg_req_valid = 1'b1;
    cfg_req_write = 1'b1;
    cfg_req_select = 2'd0;
    cfg_req_index = 9'(q);
    cfg_req_data = '0;
    cfg_req_data[35:22] = 14'd16;
    cfg_req_data[43:36] = 8'd1;
    cycles(1);
    cfg_req_valid = 1'b0;
    while (!cfg_rsp_valid) cycles(1);
    cycles(1);
  endtask

  // path 0 immediate, 1 list; flush_at < 0 runs without flush
  task automatic trial(int path, int q, int pointer, int flush_at);
    probe_queue = q;
    send_cycle = -1;
    flush_first = -1;
    pops_of_queue = 0;
    pops_other = 0;
    scan_pops = 0;
    idle_seen = 1'b0;
    pop_log = "";
    flush_seen = 1'b0;
    armed = 1'b0;
    rst_n = 1'b0;
    flush = 1'b0;
    dbt_valid = 1'b0;
    cfg_req_valid = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
    while (!init_done) cycles(1);

    // scanner to the queue: nothing is pending, so it moves one queue a cycle
    if (pointer > 0) begin
      flush = 1'b1;
      cycles(pointer);
      flush = 1'b0;
      cycles(4);
    end
    flush_seen = 1'b0;
    flush_first = -1;
    if (int'(dut.u_pop_out.scan_pointer) != pointer) begin
      $display("PROBE ERROR scanner at %0d, expected %0d", dut.u_pop_out.scan_pointer, pointer);
    end
    if (path == 1) begin
      until_cycle(DEBIT_CYCLE - 40);
      shape_queue(q);
    end
    armed = 1'b1;

    // one debit of 64 bytes, which a shaped queue waits about 60 ticks for
    until_cycle(DEBIT_CYCLE);
    dbt_valid = 1'b1;
    dbt_queue = 9'(q);
    dbt_group = 4'd0;
    dbt_length = 14'd64;
    cycles(1);
    dbt_valid = 1'b0;

    if (flush_at >= 0) begin
      until_cycle(flush_at - 1);
      flush = 1'b1;
      cycles(FLUSH_CYCLES);
      flush = 1'b0;
      cycles(50);
    end
    until_cycle(TRIAL_CYCLES);
  endtask

  int     offsets [7] = '{-3, -2, -1, 0, 1, 2, 3};
  int     queues [5] = '{0, 1, 37, 256, 511};
  int     case_count;
  int     double_count;
  int     s;
  string  path_name;

  // send cycle S without flush, then the first flush cycle at S-3 to S+3;
  // one debit opens one run, so each trial must pop its queue once
  task automatic sweep(int path, int q, int pointer);
    trace = 1'b0;
    trial(path, q, pointer, -1);
    s = send_cycle;
    if (s < 0 || pops_of_queue != 1) begin
      $display("PROBE ERROR %s queue %0d: %0d pops without flush, send cycle %0d", path_name, q, pops_of_queue, s);
      return;
    end
    foreach (offsets[k]) begin
      trace = 1'b1;
      $display("%s queue %0d, scanner at %0d, send cycle S %0d, flush from S%s:", path_name, q, pointer, s, signed_text(offsets[k]));
      trial(path, q, pointer, s + offsets[k]);
      case_count = case_count + 1;
      $display("  pops of queue %0d: %0d at pop_valid cycles%s (scanner %0d), other pops %0d, first flush cycle %0d, idle %0b",
               q, pops_of_queue, pop_log, scan_pops, pops_other, flush_first, idle_seen);
      if (pops_of_queue != 1) begin
        double_count = double_count + 1;
        $display("PROBE POPS %0d %s queue %0d scanner %0d S %0d F %0d offset %s",
                 pops_of_queue, path_name, q, pointer, s, flush_first, signed_text(offsets[k]));
      end
    end
  endtask

  initial begin
    case_count = 0;
    double_count = 0;
    $display("PROBE PLAN %0d cases", 2 * 2 * $size(queues) * $size(offsets));
    for (int path = 0; path < 2; path++) begin
      path_name = path == 0 ? "immediate" : "list";
      foreach (queues[i]) begin
        sweep(path, queues[i], queues[i]);
        sweep(path, queues[i], (queues[i] + 1) % 512);
      end
    end
    $finish;
  end

  // A hung trial ends the run, which leaves its cases out of the summary and
  // so fails the check.
  always @(posedge core_clk) begin
    if (tc == 4 * TRIAL_CYCLES) begin
      $display("PROBE ERROR %s queue %0d: trial did not finish in %0d cycles", path_name, probe_queue, tc);
      $finish;
    end
  end

  // printed in final: after the loop, Verilator 5.046 printed both counts as 0
  final $display("PROBE %0d cases, %0d with other than one pop", case_count, double_count);

endmodule
