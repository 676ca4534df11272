`timescale 1ns/1ps

module shp_top_tb;

  localparam int CYCLES_PER_TICK = 16;
  localparam int QUEUES = 4096;
  localparam int RING = 16;
  localparam int MAX_OPS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_DEBITS = 65536;
  localparam int MAX_TRANSFERS = 65536;
  localparam int MAX_SEGMENTS = 256;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam real FAB_PERIOD_NS = 2.5;

  // operation codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DEBIT = 8'h01;
  localparam logic [7:0] OP_AHB = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_REBASE = 8'h04;
  localparam logic [7:0] OP_REGULATOR = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_BARRIER = 8'h07;
  localparam logic [7:0] OP_MEASURE = 8'h08;
  localparam logic [7:0] OP_SCAN = 8'h09;
  localparam logic [7:0] OP_IDLE = 8'h0A;
  localparam logic [7:0] OP_CALIBRATE = 8'h0B;
  localparam logic [7:0] OP_WAIT = 8'h0C;
  localparam logic [7:0] OP_CHECK_FAULT = 8'h0D;
  localparam logic [7:0] OP_HEADER = 8'hFF;

  // model pop flags
  localparam logic [7:0] POP_LOOSE = 8'h01;
  localparam logic [7:0] POP_DRAIN = 8'h02;
  localparam logic [7:0] POP_HELD = 8'h04;
  localparam logic [7:0] POP_AMBIGUOUS = 8'h08;
  localparam logic [7:0] POP_ORDERED = 8'h20;

  // debit flags
  localparam logic [7:0] D_REFUSED = 8'h01;
  localparam logic [7:0] D_PACED = 8'h04;
  localparam logic [7:0] D_FREE = 8'h08;

  // transfer flags
  localparam logic [7:0] A_WRITE = 8'h01;
  localparam logic [7:0] A_ERROR = 8'h02;
  localparam logic [7:0] A_EITHER = 8'h04;
  localparam logic [7:0] A_UNTIMED = 8'h08;
  localparam logic [7:0] A_CHECK = 8'h10;
  localparam logic [7:0] A_TRANSLATE = 8'h20;
  localparam logic [7:0] A_MARK = 8'h40;
  localparam logic [7:0] A_AFTER = 8'h80;

  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] ID_VALUE = 32'h5348_5001;
  localparam logic [31:0] POWER_CMD = 32'h004;
  localparam logic [31:0] POWER_STATUS = 32'h008;
  localparam logic [31:0] TICK = 32'h00C;
  localparam logic [31:0] GROUP_CFG = 32'h040;

  // ports
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         dbt0_valid;
  logic         dbt0_ready;
  logic [11:0]  dbt0_queue;
  logic [3:0]   dbt0_group;
  logic [13:0]  dbt0_length;
  logic         dbt1_valid;
  logic         dbt1_ready;
  logic [11:0]  dbt1_queue;
  logic [3:0]   dbt1_group;
  logic [13:0]  dbt1_length;
  logic         pop0_valid;
  logic [11:0]  pop0_queue;
  logic         pop1_valid;
  logic [11:0]  pop1_queue;
  logic [511:0] rxb_in_data;
  logic [63:0]  rxb_in_strb;
  logic [15:0]  rxb_in_side;
  logic [511:0] rxb_out_data;
  logic [63:0]  rxb_out_strb;
  logic [15:0]  rxb_out_side;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         pwr_req;
  logic         pwr_good;
  logic         scan_enable;
  logic         scan_mode;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  shp_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .dbt0_valid    (dbt0_valid),
    .dbt0_ready    (dbt0_ready),
    .dbt0_queue    (dbt0_queue),
    .dbt0_group    (dbt0_group),
    .dbt0_length   (dbt0_length),
    .dbt1_valid    (dbt1_valid),
    .dbt1_ready    (dbt1_ready),
    .dbt1_queue    (dbt1_queue),
    .dbt1_group    (dbt1_group),
    .dbt1_length   (dbt1_length),
    .pop0_valid    (pop0_valid),
    .pop0_queue    (pop0_queue),
    .pop1_valid    (pop1_valid),
    .pop1_queue    (pop1_queue),
    .rxb_in_data   (rxb_in_data),
    .rxb_in_strb   (rxb_in_strb),
    .rxb_in_side   (rxb_in_side),
    .rxb_out_data  (rxb_out_data),
    .rxb_out_strb  (rxb_out_strb),
    .rxb_out_side  (rxb_out_side),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .pwr_req       (pwr_req),
    .pwr_good      (pwr_good),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // single slave, so the bus HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // run control
  string  test;
  real    period_ns;
  longint cycle;
  int     failures;
  longint watchdog;
  bit     finished;

  // case files
  logic [255:0] ops [MAX_OPS];
  logic [255:0] records [MAX_RECORDS];
  int     op_count;
  int     record_count;
  int     debit_count;
  int     lmin;
  int     lmax;
  int     slack;
  int     latency_ticks;

  // tick placement: the top's tick t starts at cycle c0 + 16 t, with c0 in [c0_lo, c0_hi]
  longint c0_lo;
  longint c0_hi;
  bit     calibrated;
  int     base [MAX_SEGMENTS];
  int     segment;
  int     epoch;

  // pop records
  logic [7:0]  rec_flags [MAX_RECORDS];
  int          rec_send [MAX_RECORDS];
  int          rec_earliest [MAX_RECORDS];
  int          rec_due [MAX_RECORDS];
  int          rec_queue [MAX_RECORDS];
  int          rec_first_ordinal [MAX_RECORDS];
  int          rec_last_ordinal [MAX_RECORDS];
  int          rec_debit [MAX_RECORDS];
  int          rec_segment [MAX_RECORDS];
  int          rec_epoch [MAX_RECORDS];
  int          rec_next [MAX_RECORDS];

  // queues
  int     queue_head [QUEUES];
  int     queue_tail [QUEUES];
  int     accepted [QUEUES];
  int     cut_lo [QUEUES];
  int     cut_hi [QUEUES];
  int     late_mark [QUEUES];
  longint accept_ring [QUEUES*RING];
  int     last_due [8];
  bit     last_due_valid [8];

  // debits
  logic [7:0] d_flags [MAX_DEBITS];
  int     d_queue [MAX_DEBITS];
  int     d_group [MAX_DEBITS];
  int     d_length [MAX_DEBITS];
  int     d_ordinal [MAX_DEBITS];
  int     d_model_tick [MAX_DEBITS];
  longint d_start [MAX_DEBITS];
  longint d_deadline [MAX_DEBITS];
  longint d_accepted [MAX_DEBITS];
  bit     d_done [MAX_DEBITS];
  int     port_fifo0 [$];
  int     port_fifo1 [$];
  bit     port_busy [2];
  int     port_current [2];
  int     debits_open;

  // transfers
  logic [31:0] a_address [MAX_TRANSFERS];
  logic [31:0] a_data [MAX_TRANSFERS];
  logic [31:0] a_mask [MAX_TRANSFERS];
  logic [7:0]  a_flags [MAX_TRANSFERS];
  int          a_lsb [MAX_TRANSFERS];
  int          a_width [MAX_TRANSFERS];
  logic [2:0]  a_size [MAX_TRANSFERS];
  longint      a_tolerance [MAX_TRANSFERS];
  longint      a_start [MAX_TRANSFERS];
  int          a_segment [MAX_TRANSFERS];
  longint      a_sampled [MAX_TRANSFERS];
  longint      a_finished [MAX_TRANSFERS];
  bit          a_done [MAX_TRANSFERS];
  bit          a_error [MAX_TRANSFERS];
  bit          a_abandoned [MAX_TRANSFERS];
  logic [31:0] a_rdata [MAX_TRANSFERS];
  int          a_op [MAX_TRANSFERS];
  int          a_after [MAX_TRANSFERS];
  longint      a_delay [MAX_TRANSFERS];
  int          transfer_count;
  int          ahb_fifo [$];
  int          ahb_state;
  int          ahb_current;
  int          ahb_wait;
  int          marked_transfer;

  // regulator and power monitors
  int     rise_delay;
  int     fall_delay;
  int     regulator_count;
  bit     force_low;
  bit     drop_with_request;
  longint drop_cycle;
  int     good_rises;
  longint req_fell;
  bit     good_since_request;
  int     good_low_run;
  longint good_low_since;
  bit     core_in_reset;
  longint core_reset_since;
  longint core_reset_until;
  bit     scan_disturbed;
  int     reset_edges = 0;
  bit     reset_acted = 1'b0;

  // bus history
  logic [591:0] bus_sent [3];
  int     bus_fill;

  // pop ordering
  longint last_pop_cycle;
  longint free_port_cycle;
  int     cycle_due0;
  bit     cycle_due0_valid;
  longint ordered_last;
  int     ordered_queue;
  bit     ordered_valid;

  // throughput windows
  bit     window_open;
  bit     window_intake;
  bit     window_least;
  int     window_figure;
  int     window_slices;
  longint window_start;
  longint window_length;
  int     window_count [8];
  int     window_offered;
  int     window_taken;

  // clocks
  // a run may set core_period_ns to make core_clk the slower clock, so that the reset
  // crossings of the register handshake are also tried with the clocks the other way round
  initial begin
    if (!$value$plusargs("core_period_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // fab_clk starts off an odd phase so that its edges drift against core_clk
  realtime fab_rise;
  initial begin
    fab_clk = 1'b0;
    #0.731;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge fab_clk) fab_rise = $realtime;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %s cycle %0d: %s", test, cycle, message);
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint result;
    result = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) result = result - 1;
    return result;
  endfunction

  function automatic longint tick_low(longint at_cycle);
    return floor_div(at_cycle - c0_hi, CYCLES_PER_TICK);
  endfunction

  function automatic longint tick_high(longint at_cycle);
    return floor_div(at_cycle - c0_lo, CYCLES_PER_TICK);
  endfunction

  function automatic longint tick_start(longint rtl_tick);
    return (c0_lo + c0_hi) / 2 + rtl_tick * CYCLES_PER_TICK;
  endfunction

  // scoreboard
  longint window_low;
  longint window_high;

  function automatic int accepted_before(int queue, longint limit);
    int count;
    int seen;
    count = accepted[queue];
    seen = 0;
    while (seen < RING && count > 0 && accept_ring[queue*RING + ((count - 1) % RING)] >= limit) begin
      count--;
      seen++;
    end
    return count;
  endfunction

  // the pop window counts from the tick that processed the record's first debit. That tick is
  // known only as well as the TICK reads place it, so every placement they allow is tried, and a
  // debit taken in the second half of a tick may be processed in the next one. The window's
  // bounds are left in window_low and window_high, because Icarus takes no output arguments of
  // a function.
  function automatic bit in_window(int record, longint at_cycle);
    longint low;
    longint high;
    int first;
    longint taken;
    longint pop_tick;
    longint processed_lo;
    longint processed_hi;
    longint phase;
    longint earliest;
    longint latest;
    bit fits;
    first = rec_debit[record];
    taken = d_accepted[first];
    low = rec_earliest[record] - d_model_tick[first];
    if ((rec_flags[record] & POP_LOOSE) != 0) low = low - latency_ticks;
    high = rec_send[record] - d_model_tick[first] + latency_ticks + slack;
    if ((rec_flags[record] & POP_DRAIN) != 0) return 1'b1;
    fits = 1'b0;
    for (longint c0 = c0_lo; c0 <= c0_hi; c0++) begin
      pop_tick = floor_div(at_cycle - c0, CYCLES_PER_TICK);
      processed_lo = floor_div(taken - c0, CYCLES_PER_TICK);
      phase = taken - c0 - processed_lo * CYCLES_PER_TICK;
      processed_hi = processed_lo + ((phase >= CYCLES_PER_TICK / 2) ? 1 : 0);
      earliest = (pop_tick - high > processed_lo) ? pop_tick - high : processed_lo;
      latest = (pop_tick - low < processed_hi) ? pop_tick - low : processed_hi;
      if (earliest <= latest) fits = 1'b1;
    end
    processed_lo = floor_div(taken - c0_middle(), CYCLES_PER_TICK);
    window_low = low + processed_lo;
    window_high = high + processed_lo;
    return fits;
  endfunction

  function automatic longint c0_middle();
    return (c0_lo + c0_hi) / 2;
  endfunction

  function automatic longint due_of(int record);
    int first;
    first = rec_debit[record];
    return rec_due[record] - d_model_tick[first] + floor_div(d_accepted[first] - c0_middle(), CYCLES_PER_TICK);
  endfunction

  function automatic void skip_records(int queue);
    int record;
    record = queue_head[queue];
    while (record >= 0 && (rec_epoch[record] < epoch
                           || (rec_epoch[record] == epoch && rec_last_ordinal[record] <= cut_lo[queue])))
      record = rec_next[record];
    queue_head[queue] = record;
  endfunction

  function automatic void take_pop(int queue, int port);
    int low;
    int high;
    int record;
    int found_lo;
    int found_hi;
    int found_record;
    int late_record;
    int inner_lo;
    int inner_hi;
    longint merge_limit;
    longint due;
    int slice;
    string text;

    // a pop waits in the merge behind older pops for as long as both ports stay busy, so the
    // debits it must cover are those accepted lmax cycles before the last cycle with a free port
    merge_limit = (free_port_cycle < cycle) ? free_port_cycle : cycle;
    low = cut_lo[queue] + 1;
    if (accepted_before(queue, merge_limit - lmax) > low) low = accepted_before(queue, merge_limit - lmax);
    high = accepted_before(queue, cycle - lmin);
    if (high < cut_lo[queue] + 1) begin
      fail($sformatf("pop%0d of queue 0x%03x, which owes no pop (%0d debits accepted, %0d popped)",
                     port, queue, accepted[queue], cut_lo[queue]));
      return;
    end

    skip_records(queue);
    found_lo = -1;
    found_hi = -1;
    found_record = -1;
    late_record = -1;
    record = queue_head[queue];
    while (record >= 0 && rec_first_ordinal[record] < high) begin
      if (rec_epoch[record] == epoch) begin
        if ((rec_flags[record] & POP_AMBIGUOUS) != 0) begin
          inner_lo = rec_first_ordinal[record] + 1;
          inner_hi = rec_last_ordinal[record] - 1;
          if (inner_lo < low) inner_lo = low;
          if (inner_hi > high) inner_hi = high;
          if (inner_lo <= inner_hi) begin
            if (found_record < 0) begin
              found_record = record;
              found_lo = inner_lo;
            end
            found_hi = inner_hi;
          end
        end
        if (rec_last_ordinal[record] >= low && rec_last_ordinal[record] <= high) begin
          if (in_window(record, cycle)) begin
            if (found_record < 0) begin
              found_record = record;
              found_lo = rec_last_ordinal[record];
            end
            found_hi = rec_last_ordinal[record];
          end else if (late_record < 0) begin
            late_record = record;
          end
        end
      end
      record = rec_next[record];
    end

    if (found_record < 0) begin
      if (late_record >= 0) begin
        void'(in_window(late_record, cycle));
        text = $sformatf("pop%0d of queue 0x%03x in tick %0d, outside its window [%0d, %0d] (debits %0d to %0d)",
                         port, queue, floor_div(cycle - c0_middle(), CYCLES_PER_TICK), window_low, window_high,
                         rec_first_ordinal[late_record], rec_last_ordinal[late_record] - 1);
      end else begin
        text = $sformatf("pop%0d of queue 0x%03x in tick %0d matches no expected pop (debits %0d to %0d may be covered)",
                         port, queue, floor_div(cycle - c0_middle(), CYCLES_PER_TICK), low - 1, high - 1);
      end
      fail(text);
      cut_lo[queue] = high;
      cut_hi[queue] = high;
      skip_records(queue);
      return;
    end

    cut_lo[queue] = found_lo;
    cut_hi[queue] = found_hi;
    skip_records(queue);

    // due order is judged only where the processing tick is known, that is for debits the bench
    // placed in the first half of a tick; under backpressure the due is not seen at the ports.
    // A held pop reports its release tick and its list is walked ahead of the calendar, so it
    // is left out as well, and so is a pop that covers only part of an ambiguous record, whose
    // due is not the record's.
    if ((rec_flags[found_record] & (POP_DRAIN | POP_HELD)) == 0
        && (d_flags[rec_debit[found_record]] & (D_PACED | D_FREE)) == 0
        && found_lo == rec_last_ordinal[found_record]) begin
      due = due_of(found_record);
      slice = queue >> 9;
      if (last_due_valid[slice] && due < last_due[slice] - latency_ticks - slack)
        fail($sformatf("pop%0d of queue 0x%03x due %0d leaves after a pop of slice %0d due %0d",
                       port, queue, due, slice, last_due[slice]));
      if (!last_due_valid[slice] || due > last_due[slice]) last_due[slice] = int'(due);
      last_due_valid[slice] = 1'b1;
      // ordered pops reach the merge in due order, so they must leave by due and then slice
      if ((rec_flags[found_record] & POP_ORDERED) != 0) begin
        if (ordered_valid && due * 8 + slice < ordered_last)
          fail($sformatf("pop%0d of queue 0x%03x due %0d leaves after queue 0x%03x due %0d",
                         port, queue, due, ordered_queue, ordered_last / 8));
        ordered_last = due * 8 + slice;
        ordered_queue = queue;
        ordered_valid = 1'b1;
      end
      if (port == 0) begin
        cycle_due0 = int'(due);
        cycle_due0_valid = 1'b1;
      end else if (cycle_due0_valid && cycle_due0 > due + 1 + slack) begin
        fail($sformatf("pop1 of queue 0x%03x due %0d is older than pop0 due %0d", queue, due, cycle_due0));
      end
    end
  endfunction

  function automatic int owing_queues(bit report);
    int count;
    count = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (accepted[queue] > cut_hi[queue]) begin
        count++;
        if (report && count <= 8)
          fail($sformatf("queue 0x%03x still owes a pop (%0d debits accepted, at most %0d popped)",
                         queue, accepted[queue], cut_hi[queue]));
      end
    end
    return count;
  endfunction

  // the oldest debit that no pop can have covered yet must be popped by the end of the window of
  // the record that holds it, whatever later pop could still cover it
  function automatic void check_deadlines();
    int ordinal;
    int record;
    int first;
    longint taken;
    longint high;
    longint pop_tick;
    longint processed;
    longint phase;
    bit late;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (accepted[queue] <= cut_hi[queue] || late_mark[queue] == cut_hi[queue] + 1) continue;
      ordinal = cut_hi[queue];
      record = queue_head[queue];
      while (record >= 0 && !(rec_epoch[record] == epoch && rec_first_ordinal[record] <= ordinal
                              && ordinal < rec_last_ordinal[record])) begin
        if (rec_epoch[record] > epoch) record = -1;
        else record = rec_next[record];
      end
      if (record < 0 || (rec_flags[record] & POP_DRAIN) != 0) continue;
      first = rec_debit[record];
      taken = d_accepted[first];
      if (taken < 0) continue;
      high = rec_send[record] - d_model_tick[first] + latency_ticks + slack;
      late = 1'b1;
      for (longint c0 = c0_lo; c0 <= c0_hi; c0++) begin
        pop_tick = floor_div(cycle - c0, CYCLES_PER_TICK);
        processed = floor_div(taken - c0, CYCLES_PER_TICK);
        phase = taken - c0 - processed * CYCLES_PER_TICK;
        if (phase >= CYCLES_PER_TICK / 2) processed++;
        if (pop_tick - high <= processed) late = 1'b0;
      end
      if (late) begin
        late_mark[queue] = ordinal + 1;
        fail($sformatf("queue 0x%03x sent no pop for debit %0d by tick %0d, the end of its window (debits %0d to %0d)",
                       queue, ordinal, floor_div(taken - c0_middle(), CYCLES_PER_TICK) + high,
                       rec_first_ordinal[record], rec_last_ordinal[record] - 1));
      end
    end
  endfunction

  function automatic void clear_queues();
    for (int queue = 0; queue < QUEUES; queue++) begin
      accepted[queue] = 0;
      cut_lo[queue] = 0;
      cut_hi[queue] = 0;
      late_mark[queue] = 0;
    end
    for (int slice = 0; slice < 8; slice++) last_due_valid[slice] = 1'b0;
    epoch++;
    for (int queue = 0; queue < QUEUES; queue++) skip_records(queue);
  endfunction

  // debit ports

  function automatic void accept_debit(int index, int port);
    int queue;
    int slice;
    queue = d_queue[index];
    d_accepted[index] = cycle;
    d_done[index] = 1'b1;
    debits_open--;
    if ((d_flags[index] & D_REFUSED) != 0) begin
      fail($sformatf("debit %0d of queue 0x%03x accepted on port %0d while it must be refused", index, queue, port));
      return;
    end
    if (accepted[queue] != d_ordinal[index])
      fail($sformatf("debit %0d of queue 0x%03x is number %0d of its queue, the case expects %0d",
                     index, queue, accepted[queue], d_ordinal[index]));
    accept_ring[queue*RING + (accepted[queue] % RING)] = cycle;
    accepted[queue]++;
    slice = queue >> 9;
    if (window_open && cycle >= window_start && cycle < window_start + window_length)
      window_count[slice]++;
  endfunction

  function automatic void give_up_debit(int index, int port);
    d_done[index] = 1'b1;
    debits_open--;
    if ((d_flags[index] & D_REFUSED) != 0) return;
    fail($sformatf("debit %0d of queue 0x%03x not accepted on port %0d within %0d cycles",
                   index, d_queue[index], port, d_deadline[index] - d_start[index]));
  endfunction

  task automatic drive_port(int port);
    int index;
    bit valid;
    bit ready;
    valid = (port == 0) ? dbt0_valid : dbt1_valid;
    ready = (port == 0) ? dbt0_ready : dbt1_ready;
    if (port_busy[port]) begin
      index = port_current[port];
      if (valid && ready) begin
        accept_debit(index, port);
        port_busy[port] = 1'b0;
      end else if (cycle >= d_deadline[index]) begin
        give_up_debit(index, port);
        port_busy[port] = 1'b0;
      end
    end
    if (!port_busy[port]) begin
      if (port == 0 && port_fifo0.size() > 0 && d_start[port_fifo0[0]] <= cycle + 1) begin
        port_current[0] = port_fifo0.pop_front();
        port_busy[0] = 1'b1;
      end else if (port == 1 && port_fifo1.size() > 0 && d_start[port_fifo1[0]] <= cycle + 1) begin
        port_current[1] = port_fifo1.pop_front();
        port_busy[1] = 1'b1;
      end
    end
    index = port_current[port];
    if (port == 0) begin
      dbt0_valid <= port_busy[0];
      dbt0_queue <= 12'(d_queue[index]);
      dbt0_group <= 4'(d_group[index]);
      dbt0_length <= 14'(d_length[index]);
    end else begin
      dbt1_valid <= port_busy[1];
      dbt1_queue <= 12'(d_queue[index]);
      dbt1_group <= 4'(d_group[index]);
      dbt1_length <= 14'(d_length[index]);
    end
  endtask

  // core clock side: ports, pops, bus and monitors
  always @(posedge core_clk) begin
    logic [591:0] bus_now;
    logic [591:0] bus_next;
    cycle = cycle + 1;

    if (cycle > watchdog && !finished) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog));
      finish_run();
    end

    drive_port(0);
    drive_port(1);
    if (window_open && cycle == window_start + window_length) report_window();

    // pops
    cycle_due0_valid = 1'b0;
    if (!scan_disturbed && reset_acted) begin
      if (pop1_valid && !pop0_valid) fail("pop1_valid without pop0_valid");
      if (core_in_reset && cycle > core_reset_since + 2 && (pop0_valid || pop1_valid))
        fail("pop valid during core reset");
      if (!(pop0_valid && pop1_valid)) free_port_cycle = cycle;
      if (calibrated && !core_in_reset) begin
        if (pop0_valid) take_pop(int'(pop0_queue), 0);
        if (pop1_valid) take_pop(int'(pop1_queue), 1);
      end
      if (pop0_valid || pop1_valid) last_pop_cycle = cycle;
      if (calibrated && !core_in_reset && cycle % CYCLES_PER_TICK == 0) check_deadlines();
    end

    // bus: what was driven three edges ago has passed both ranks
    bus_now = {rxb_out_data, rxb_out_strb, rxb_out_side};
    if (bus_fill >= 3 && !scan_mode && !scan_disturbed && bus_now !== bus_sent[2])
      fail("rxb_out differs from rxb_in of two cycles before");
    bus_sent[2] = bus_sent[1];
    bus_sent[1] = bus_sent[0];
    for (int word = 0; word < 18; word++) bus_next[32*word +: 32] = $urandom;
    bus_next[591:576] = 16'($urandom);
    bus_sent[0] = bus_next;
    rxb_in_data <= bus_next[591:80];
    rxb_in_strb <= bus_next[79:16];
    rxb_in_side <= bus_next[15:0];
    if (scan_mode) bus_fill = 0;
    else if (bus_fill < 3) bus_fill = bus_fill + 1;

    // port rules of the power controller
    if (!scan_disturbed && !scan_mode && reset_acted) begin
      if (core_in_reset && cycle > core_reset_since + 2 && (dbt0_ready || dbt1_ready))
        fail("debit ready during core reset");
      if ((dbt0_ready || dbt1_ready) && !core_in_reset && cycle > core_reset_until + 4) begin
        if (!pwr_req) fail("debit ready while pwr_req is low");
        else if (!good_since_request) fail("debit ready before pwr_good rose after pwr_req");
        else if (!pwr_good && cycle > good_low_since + 8)
          fail($sformatf("debit ready %0d cycles after pwr_good fell", cycle - good_low_since));
      end
    end
    if (reset_acted && scan_mode && !pwr_req) fail("pwr_req low in scan mode");
  end

  // first reset
  // a netlist starts from random or all-ones flops. The reset synchronizers assert at once, or
  // at the first edge when core_rst_n was already low at the start, and the registers behind
  // them reset on the next edge, so no output is judged before that.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_edges < 2) reset_edges++;
    if (reset_edges == 2) reset_acted = 1'b1;
  end

  // regulator model and pwr_req watch
  // both start from pwr_req and pwr_good low once reset has acted, so a pwr_req left high by
  // the reset fails as a rise
  logic pwr_req_seen;
  logic pwr_good_seen;
  always @(negedge core_clk) begin
    if (reset_acted) begin
      regulator_step();
    end else begin
      pwr_req_seen = 1'b0;
      pwr_good_seen = 1'b0;
      good_low_run = 0;
      regulator_count = 0;
      pwr_good <= 1'b0;
    end
  end

  task automatic regulator_step();
    if (pwr_req && !pwr_req_seen && !scan_mode) begin
      if (good_low_run < 2) fail("pwr_req rose while pwr_good was still high");
      good_since_request = 1'b0;
    end
    if (!pwr_req && pwr_req_seen) begin
      req_fell = cycle;
      good_since_request = 1'b0;
    end
    if (pwr_good && !pwr_good_seen) begin
      good_rises++;
      if (pwr_req) good_since_request = 1'b1;
    end
    if (!pwr_good && pwr_good_seen) good_low_since = cycle;
    good_low_run = pwr_good ? 0 : good_low_run + 1;
    pwr_req_seen = pwr_req;
    pwr_good_seen = pwr_good;

    if (force_low) begin
      if (pwr_good) good_low_since = cycle;
      pwr_good <= 1'b0;
      regulator_count = 0;
    end else if (pwr_req == pwr_good) begin
      regulator_count = 0;
    end else begin
      regulator_count++;
      if (pwr_req && regulator_count >= rise_delay) pwr_good <= 1'b1;
      if (!pwr_req && regulator_count >= fall_delay) pwr_good <= 1'b0;
    end
  endtask

  // scan stimulus
  bit scan_toggle;
  always @(posedge core_clk) begin
    if (scan_toggle) begin
      scan_enable <= ~scan_enable;
      scan_in <= {5'($urandom), $urandom};
    end
  end

  // AHB master on fab_clk: one transfer at a time, address phase then data phase
  always @(posedge fab_clk) begin
    int index;
    if (!fab_rst_n) begin
      if (ahb_state != 0) begin
        a_abandoned[ahb_current] = 1'b1;
        a_done[ahb_current] = 1'b1;
        a_finished[ahb_current] = cycle;
      end
      ahb_state = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      case (ahb_state)
        0: begin
          if (ahb_fifo.size() > 0 && transfer_due(ahb_fifo[0])) begin
            index = ahb_fifo.pop_front();
            ahb_current = index;
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= a_address[index];
            ahb_hwrite <= a_flags[index][0];
            ahb_hsize <= a_size[index];
            ahb_hburst <= 3'b000;
            ahb_hprot <= 4'b0011;
            ahb_state = 1;
            ahb_wait = 0;
          end
        end
        1: begin
          if (ahb_hreadyout) begin
            a_sampled[ahb_current] = cycle;
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= a_data[ahb_current];
            ahb_state = 2;
          end
        end
        default: begin
          ahb_wait++;
          if (ahb_hreadyout) begin
            a_error[ahb_current] = ahb_hresp;
            a_rdata[ahb_current] = ahb_hrdata;
            a_finished[ahb_current] = cycle;
            a_done[ahb_current] = 1'b1;
            check_transfer(ahb_current);
            ahb_state = 0;
          end else if (ahb_wait > 4000) begin
            fail($sformatf("AHB transfer to 0x%03x hangs (HREADYOUT low for 4000 fab_clk cycles)",
                           a_address[ahb_current]));
            a_abandoned[ahb_current] = 1'b1;
            a_done[ahb_current] = 1'b1;
            ahb_state = 0;
          end
        end
      endcase
    end
  end

  function automatic void check_transfer(int index);
    logic [31:0] field_mask;
    logic [63:0] expect_field;
    logic [63:0] actual_field;
    longint difference;
    longint span;
    string what;
    what = $sformatf("%s of 0x%03x (size %0d)", a_flags[index][0] ? "write" : "read",
                     a_address[index], a_size[index]);
    if (a_op[index] < 0) return;
    if ((a_flags[index] & A_EITHER) != 0 && a_error[index]) return;
    if ((a_flags[index] & A_EITHER) == 0 && a_error[index] != ((a_flags[index] & A_ERROR) != 0)) begin
      fail($sformatf("%s ended with %s, %s expected", what, a_error[index] ? "ERROR" : "OKAY",
                     a_error[index] ? "OKAY" : "ERROR"));
      return;
    end
    if ((a_flags[index] & A_CHECK) == 0 || a_error[index]) return;
    field_mask = 32'h0;
    if (a_width[index] > 0) field_mask = 32'((64'h1 << a_width[index]) - 1) << a_lsb[index];
    if (((a_rdata[index] ^ a_data[index]) & a_mask[index] & ~field_mask) != 32'h0) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x under mask 0x%08x", what, a_rdata[index],
                     a_data[index], a_mask[index] & ~field_mask));
      return;
    end
    if (a_width[index] > 0) begin
      span = longint'(1) << a_width[index];
      expect_field = 64'((a_data[index] & field_mask) >> a_lsb[index]);
      actual_field = 64'((a_rdata[index] & field_mask) >> a_lsb[index]);
      if ((a_flags[index] & A_TRANSLATE) != 0) expect_field = expect_field + 64'(base[a_segment[index]]);
      difference = (longint'(actual_field) - longint'(expect_field)) % span;
      if (difference < 0) difference = difference + span;
      if (difference >= span / 2) difference = difference - span;
      if (difference > a_tolerance[index] || -difference > a_tolerance[index])
        fail($sformatf("%s read 0x%08x: field [%0d +: %0d] is %0d, expected %0d within %0d", what,
                       a_rdata[index], a_lsb[index], a_width[index], actual_field,
                       expect_field % span, a_tolerance[index]));
    end
  endfunction

  function automatic int new_transfer(logic [31:0] address, logic [31:0] data, bit write);
    int index;
    index = transfer_count % MAX_TRANSFERS;
    transfer_count++;
    a_address[index] = address;
    a_data[index] = data;
    a_mask[index] = 32'hffff_ffff;
    a_flags[index] = write ? A_WRITE : 8'h00;
    a_lsb[index] = 0;
    a_width[index] = 0;
    a_size[index] = 3'd2;
    a_tolerance[index] = 0;
    a_start[index] = 0;
    a_segment[index] = segment;
    a_done[index] = 1'b0;
    a_error[index] = 1'b0;
    a_abandoned[index] = 1'b0;
    a_sampled[index] = -1;
    a_finished[index] = -1;
    a_op[index] = -1;
    a_after[index] = -1;
    a_delay[index] = 0;
    return index;
  endfunction

  // a transfer tied to a debit starts a set number of cycles after that debit was accepted
  function automatic bit transfer_due(int index);
    int debit;
    debit = a_after[index];
    if (debit < 0) return a_start[index] <= cycle;
    return d_done[debit] && d_accepted[debit] >= 0 && cycle >= d_accepted[debit] + a_delay[index];
  endfunction

  task automatic wait_transfer(int index);
    while (!a_done[index]) @(posedge core_clk);
  endtask

  task automatic bench_access(logic [31:0] address, logic [31:0] data, bit write, output logic [31:0] rdata,
                              output bit error);
    int index;
    index = new_transfer(address, data, write);
    ahb_fifo.push_back(index);
    wait_transfer(index);
    rdata = a_rdata[index];
    error = a_error[index] || a_abandoned[index];
  endtask

  task automatic wait_cycles(longint count);
    longint stop_cycle;
    stop_cycle = cycle + count;
    while (cycle < stop_cycle) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    while (debits_open > 0 || port_busy[0] || port_busy[1]) @(posedge core_clk);
    while (ahb_fifo.size() > 0 || ahb_state != 0) @(posedge core_clk);
  endtask

  // operations

  // each TICK read bounds the cycle in which tick 0 began; the crossing of the read itself leaves
  // about one transfer (some 15 cycles) of doubt, which the pop windows allow for
  task automatic calibrate();
    logic [31:0] value;
    bit error;
    int index;
    longint low;
    longint high;
    longint lo_bound;
    longint hi_bound;
    low = -NEVER;
    high = NEVER;
    for (int read = 0; read < 64; read++) begin
      index = new_transfer(TICK, 0, 1'b0);
      ahb_fifo.push_back(index);
      wait_transfer(index);
      if (a_error[index] || a_abandoned[index]) begin
        fail("TICK read ended with ERROR");
        break;
      end
      value = a_rdata[index];
      lo_bound = a_sampled[index] - 1 - 16 * longint'(value[15:0]) - 15;
      hi_bound = a_finished[index] + 1 - 16 * longint'(value[15:0]);
      if (lo_bound > low) low = lo_bound;
      if (hi_bound < high) high = hi_bound;
      if (read >= 12) break;
      repeat ($urandom_range(0, 5)) @(posedge fab_clk);
    end
    if (low > high) fail($sformatf("TICK reads are not consistent with one tick every %0d cycles", CYCLES_PER_TICK));
    else if (high - low > 24) fail($sformatf("TICK reads place the tick within %0d cycles only", high - low));
    c0_lo = low;
    c0_hi = high;
    calibrated = 1'b1;
  endtask

  task automatic rebase(int model_tick, int next_segment);
    longint now_tick;
    wait_quiet();
    now_tick = tick_high(cycle) + 2;
    segment = next_segment;
    base[segment] = int'(now_tick) - model_tick;
  endtask

  task automatic sync_state(int state, int model_tick, int next_segment, bit keep_base);
    logic [31:0] value;
    bit error;
    longint limit;
    wait_quiet();
    limit = cycle + 40000;
    forever begin
      bench_access(POWER_STATUS, 0, 1'b0, value, error);
      if (!error && int'(value[2:0]) == state) break;
      if (cycle > limit) begin
        fail($sformatf("power state %0d not reached, POWER_STATUS reads 0x%08x", state, value));
        break;
      end
    end
    if (!keep_base) rebase(model_tick, next_segment);
  endtask

  task automatic dispatch_debit(int position);
    logic [255:0] word;
    int index;
    int model_tick;
    int offset;
    longint rtl_tick;
    logic [7:0] flags;
    word = ops[position];
    flags = word[247:240];
    model_tick = int'(word[239:224]);
    offset = int'(word[223:216]);
    index = int'(word[159:128]);
    d_flags[index] = flags;
    d_queue[index] = int'(word[199:188]);
    d_group[index] = int'(word[187:184]);
    d_length[index] = int'(word[183:170]);
    d_ordinal[index] = int'(word[127:96]);
    d_model_tick[index] = model_tick;
    d_done[index] = 1'b0;
    d_accepted[index] = -1;
    rtl_tick = model_tick + base[int'(word[215:208])];
    if ((flags & D_FREE) != 0) begin
      d_start[index] = 0;
      d_deadline[index] = NEVER;
      while ((word[169] ? port_fifo1.size() : port_fifo0.size()) >= 16) @(posedge core_clk);
    end else begin
      d_start[index] = tick_start(rtl_tick) + offset;
      d_deadline[index] = d_start[index] + (((flags & D_PACED) != 0) ? 4096 : CYCLES_PER_TICK / 2);
      if ((flags & D_PACED) != 0)
        while ((word[169] ? port_fifo1.size() : port_fifo0.size()) >= 16) @(posedge core_clk);
      while (cycle < d_start[index] - 4) @(posedge core_clk);
      if (cycle > d_start[index] && (flags & D_PACED) == 0)
        fail($sformatf("debit %0d offered late: the bench was held by an earlier operation", index));
    end
    if (window_intake && (flags & D_PACED) != 0 && d_start[index] >= window_start
        && d_start[index] < window_start + window_length)
      window_offered++;
    debits_open++;
    if (word[169]) port_fifo1.push_back(index);
    else port_fifo0.push_back(index);
  endtask

  task automatic dispatch_transfer(int position);
    logic [255:0] word;
    int index;
    logic [7:0] flags;
    longint rtl_tick;
    word = ops[position];
    flags = word[247:240];
    index = new_transfer(word[199:168], word[167:136], flags[0]);
    a_flags[index] = flags;
    a_mask[index] = word[135:104];
    a_lsb[index] = int'(word[103:96]);
    a_width[index] = int'(word[95:88]);
    a_size[index] = word[82:80];
    a_tolerance[index] = longint'(word[79:48]);
    a_segment[index] = int'(word[215:208]);
    a_op[index] = position;
    if ((flags & A_AFTER) != 0) begin
      a_after[index] = int'(word[47:16]);
      a_delay[index] = longint'(word[15:0]);
    end else if ((flags & A_UNTIMED) == 0) begin
      rtl_tick = int'(word[239:224]) + base[a_segment[index]];
      a_start[index] = tick_start(rtl_tick);
      while (cycle < a_start[index] - 4) @(posedge core_clk);
    end
    if ((flags & A_MARK) != 0) marked_transfer = index;
    ahb_fifo.push_back(index);
    if ((flags & (A_UNTIMED | A_MARK)) == A_UNTIMED) wait_transfer(index);
  endtask

  task automatic wait_marked_sample();
    while (marked_transfer < 0 || (a_sampled[marked_transfer] < 0 && !a_done[marked_transfer]))
      @(posedge core_clk);
  endtask

  task automatic do_regulator(logic [255:0] word);
    logic [7:0] flags;
    int trigger;
    longint delay;
    int rises;
    flags = word[247:240];
    trigger = int'(word[103:96]);
    delay = longint'(word[135:104]);
    if (flags[0]) begin
      rise_delay = int'(word[199:168]);
      fall_delay = int'(word[167:136]);
    end
    if (flags[1]) begin
      case (trigger)
        1: begin
          wait_marked_sample();
          wait_cycles(delay);
        end
        2: begin
          rises = good_rises;
          while (good_rises == rises) @(posedge core_clk);
          wait_cycles(delay);
        end
        default: ;
      endcase
      drop_with_request = pwr_req && pwr_good;
      drop_cycle = cycle;
      force_low = 1'b1;
    end
    if (flags[2]) force_low = 1'b0;
  endtask

  task automatic check_fault();
    logic [31:0] value;
    bit error;
    longint limit;
    limit = cycle + 4000;
    while (pwr_req && cycle < limit) @(posedge core_clk);
    if (pwr_req) fail("pwr_req still high long after pwr_good was lost");
    wait_cycles(20);
    bench_access(POWER_STATUS, 0, 1'b0, value, error);
    if (error) fail("POWER_STATUS read ended with ERROR after loss of pwr_good");
    else begin
      if (value[2:0] != 3'd0) fail($sformatf("power state %0d after loss of pwr_good, OFF expected", value[2:0]));
      // pwr_good passes a two-flop synchronizer, so a loss just before pwr_req falls may find OFF already
      if (value[8] != drop_with_request && !(drop_with_request && req_fell - drop_cycle <= 4))
        fail($sformatf("fault bit %0d after pwr_good fell with pwr_req %0d", value[8], drop_with_request));
      if (value[10]) fail("pwr_req bit set after loss of pwr_good");
    end
    bench_access(POWER_STATUS, 32'h100, 1'b1, value, error);
    bench_access(POWER_STATUS, 0, 1'b0, value, error);
    if (error || value[8]) fail($sformatf("fault bit not cleared by writing 1, POWER_STATUS 0x%08x", value));
  endtask

  function automatic bit untimed_access(int position);
    return position < op_count && ops[position][255:248] == OP_AHB && (ops[position][247:240] & A_UNTIMED) != 0;
  endfunction

  task automatic do_reset(logic [255:0] word, int position, output int used);
    logic [7:0] flags;
    longint length;
    longint delay;
    longint stop_cycle;
    int next;
    int first;
    flags = word[247:240];
    length = longint'(word[199:168]);
    delay = longint'(word[167:136]);
    used = 0;
    first = -1;
    next = position + 1;
    if (flags[3]) begin
      wait_marked_sample();
      if (flags[1]) repeat (int'(delay)) @(posedge fab_clk);
      else wait_cycles(delay);
    end
    if (flags[0]) begin
      @(negedge core_clk);
      core_rst_n <= 1'b0;
      core_in_reset = 1'b1;
      core_reset_since = cycle;
    end
    if (flags[1]) begin
      @(negedge fab_clk);
      fab_rst_n <= 1'b0;
    end
    stop_cycle = cycle + length;

    // pops owed when the core domain is reset are lost
    if (flags[0]) begin
      wait_cycles(3);
      clear_queues();
    end

    if (flags[4] && untimed_access(next)) begin
      dispatch_first_access(next);
      wait_transfer(transfer_count - 1);
      used++;
      next++;
    end
    while (cycle < stop_cycle) @(posedge core_clk);

    // the access in the first cycle after the reset ends
    if (flags[1]) begin
      @(negedge fab_clk);
      if (untimed_access(next)) begin
        dispatch_first_access(next);
        first = transfer_count - 1;
        used++;
      end
      fab_rst_n <= 1'b1;
    end
    if (flags[0]) begin
      @(negedge core_clk);
      core_rst_n <= 1'b1;
      core_reset_until = cycle + 4;
      core_in_reset = 1'b0;
      if (!flags[1] && untimed_access(next)) begin
        dispatch_first_access(next);
        first = transfer_count - 1;
        used++;
      end
    end
    scan_disturbed = 1'b0;
    if (first >= 0) wait_transfer(first);
  endtask

  // fab_clk reset shorter than a fab_clk cycle. It starts just after a core_clk edge and ends
  // just before the fab_clk edge that follows within a nanosecond, so that with core_clk the
  // slower clock the fab_clk half leaves reset before the core_clk half has taken the reset in.
  task automatic start_short_fab_reset(output realtime hold);
    realtime lead;
    forever begin
      @(posedge core_clk);
      lead = fab_rise + FAB_PERIOD_NS;
      while (lead <= $realtime) lead = lead + FAB_PERIOD_NS;
      lead = lead - $realtime;
      if (lead >= 0.45 && lead < 1.0) break;
    end
    #0.1;
    fab_rst_n = 1'b0;
    hold = lead - 0.2;
  endtask

  task automatic checked_access(logic [31:0] address, logic [31:0] data, bit write, bit either,
                                output int index);
    index = new_transfer(address, data, write);
    if (!write) a_flags[index] = a_flags[index] | A_CHECK;
    if (either) a_flags[index] = a_flags[index] | A_EITHER;
    a_op[index] = 0;
    ahb_fifo.push_back(index);
  endtask

  // short fab_clk resets at both parities of the handshake, mostly with both toggles high.
  // The access dispatched before each release may end with ERROR, and every other access
  // must return what the register holds.
  task automatic fab_reset_run();
    int index;
    int handshakes;
    int group;
    logic [31:0] value;
    realtime hold;
    handshakes = 0;
    for (int round = 0; round < 16; round++) begin
      group = round % 16;
      value = {8'd0, 8'(round + 1), 2'd0, 14'(32'h155 * (round + 1))};
      checked_access(GROUP_CFG + 4 * group, value, 1'b1, 1'b0, index);
      checked_access(GROUP_CFG + 4 * group, value, 1'b0, 1'b0, index);
      handshakes += 2;
      if (handshakes % 2 != ((round % 4 == 3) ? 0 : 1)) begin
        checked_access(ID, ID_VALUE, 1'b0, 1'b0, index);
        handshakes++;
      end
      wait_quiet();

      start_short_fab_reset(hold);
      checked_access(ID, ID_VALUE, 1'b0, 1'b1, index);
      #(hold);
      fab_rst_n = 1'b1;
      handshakes = 1;

      checked_access(GROUP_CFG + 4 * group, value, 1'b0, 1'b0, index);
      checked_access(ID, ID_VALUE, 1'b0, 1'b0, index);
      handshakes += 2;
      wait_quiet();
    end
  endtask

  task automatic dispatch_first_access(int position);
    logic [255:0] word;
    int index;
    word = ops[position];
    index = new_transfer(word[199:168], word[167:136], word[240]);
    a_flags[index] = word[247:240];
    a_mask[index] = word[135:104];
    a_lsb[index] = int'(word[103:96]);
    a_width[index] = int'(word[95:88]);
    a_size[index] = word[82:80];
    a_tolerance[index] = longint'(word[79:48]);
    a_op[index] = position;
    ahb_fifo.push_back(index);
  endtask

  task automatic do_measure(logic [255:0] word);
    longint rtl_tick;
    window_open = 1'b1;
    window_figure = int'(word[199:192]);
    window_slices = int'(word[191:184]);
    window_least = word[176];
    window_length = longint'(word[175:144]);
    window_intake = word[242];
    if (word[243]) window_start = cycle + 1;
    else begin
      rtl_tick = int'(word[239:224]) + base[int'(word[215:208])];
      window_start = tick_start(rtl_tick);
    end
    for (int slice = 0; slice < 8; slice++) window_count[slice] = 0;
    window_offered = 0;
  endtask

  function automatic void report_window();
    string name;
    longint count;
    longint value;
    int total;
    if (!window_open) return;
    window_open = 1'b0;
    case (window_figure)
      0: name = "reschedules_per_kcycle";
      1: name = "slice_reschedules_per_kcycle";
      2: name = "slice_debits_per_kcycle";
      default: name = "background_debits_per_kcycle";
    endcase
    count = window_least ? NEVER : 0;
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      if (window_slices[slice]) begin
        total += window_count[slice];
        if (window_least) begin
          if (window_count[slice] < count) count = window_count[slice];
        end else count += window_count[slice];
      end
    end
    value = (count * 1000 + window_length / 2) / window_length;
    $display("FIGURE %s %0d", name, value);
    window_taken = total;
  endfunction

  // debits offered late in the window are dispatched after it closes, so intake is judged at the end
  function automatic void check_intake();
    if (window_intake && window_taken + 4 < window_offered)
      fail($sformatf("intake of %0d debits in the %0d-cycle window against %0d offered", window_taken,
                     window_length, window_offered));
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  task automatic run_ops();
    logic [255:0] word;
    int used;
    int idle_limit;
    for (int position = 1; position < op_count; position++) begin
      word = ops[position];
      case (word[255:248])
        OP_DEBIT: dispatch_debit(position);
        OP_AHB: dispatch_transfer(position);
        OP_SYNC: sync_state(int'(word[199:192]), int'(word[239:224]), int'(word[215:208]), word[240]);
        OP_REBASE: rebase(int'(word[239:224]), int'(word[215:208]));
        OP_REGULATOR: do_regulator(word);
        OP_RESET: begin
          if (!word[243]) wait_quiet();
          do_reset(word, position, used);
          position += used;
        end
        OP_BARRIER: begin
          wait_quiet();
          if (word[240]) begin
            void'(owing_queues(1'b1));
            if (last_pop_cycle > req_fell)
              fail("a pop left after pwr_req fell");
          end
          clear_queues();
        end
        OP_MEASURE: do_measure(word);
        OP_SCAN: begin
          scan_mode <= word[240];
          scan_toggle = word[241];
          if (!word[241]) scan_enable <= 1'b0;
          if (word[240]) scan_disturbed = 1'b1;
        end
        OP_IDLE: begin
          wait_quiet();
          if (word[240]) continue;
          idle_limit = int'(word[199:168]);
          for (int step = 0; step < idle_limit / 16 && owing_queues(1'b0) > 0; step++) wait_cycles(16);
          void'(owing_queues(1'b1));
          wait_cycles(64);
        end
        OP_CALIBRATE: begin
          wait_quiet();
          calibrate();
        end
        OP_WAIT: wait_cycles(longint'(word[199:168]));
        OP_CHECK_FAULT: check_fault();
        OP_END: break;
        default: fail($sformatf("unknown operation 0x%02x at %0d", word[255:248], position));
      endcase
    end
    wait_quiet();
    wait_cycles(200);
    if (!scan_disturbed) void'(owing_queues(1'b1));
    report_window();
    check_intake();
  endtask

  task automatic load_case();
    logic [255:0] header;
    string ops_file;
    string pops_file;
    for (int index = 0; index < MAX_OPS; index++) ops[index] = '0;
    for (int index = 0; index < MAX_RECORDS; index++) records[index] = '0;
    ops_file = $sformatf("tests/cases/%s.ops.hex", test);
    pops_file = $sformatf("tests/cases/%s.pops.hex", test);
    $readmemh(ops_file, ops);
    $readmemh(pops_file, records);
    header = ops[0];
    if (header[255:248] != OP_HEADER) begin
      fail($sformatf("no case in %s", ops_file));
      finish_run();
    end
    lmin = int'(header[191:176]);
    lmax = int'(header[175:160]);
    slack = int'(header[159:144]);
    latency_ticks = int'(header[143:128]);
    watchdog = longint'(header[127:96]);
    op_count = int'(header[95:64]) + 1;
    record_count = int'(header[63:32]);
    debit_count = int'(header[31:0]);

    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_head[queue] = -1;
      queue_tail[queue] = -1;
    end
    for (int record = 0; record < record_count; record++) begin
      rec_flags[record] = records[record][247:240];
      rec_send[record] = int'(records[record][239:224]);
      rec_earliest[record] = int'(records[record][223:208]);
      rec_due[record] = int'(records[record][207:192]);
      rec_queue[record] = int'(records[record][191:180]);
      rec_first_ordinal[record] = int'(records[record][175:160]);
      rec_last_ordinal[record] = int'(records[record][159:144]);
      rec_debit[record] = int'(records[record][143:112]);
      rec_segment[record] = int'(records[record][111:104]);
      rec_epoch[record] = int'(records[record][103:96]);
      rec_next[record] = -1;
      if (queue_tail[rec_queue[record]] < 0) queue_head[rec_queue[record]] = record;
      else rec_next[queue_tail[rec_queue[record]]] = record;
      queue_tail[rec_queue[record]] = record;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    cycle = 0;
    failures = 0;
    finished = 1'b0;
    watchdog = 64'd2_000_000;
    calibrated = 1'b0;
    c0_lo = 0;
    c0_hi = 0;
    segment = 0;
    epoch = 0;
    for (int index = 0; index < MAX_SEGMENTS; index++) base[index] = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      accepted[queue] = 0;
      cut_lo[queue] = 0;
      cut_hi[queue] = 0;
      late_mark[queue] = 0;
      for (int slot = 0; slot < RING; slot++) accept_ring[queue*RING + slot] = -NEVER;
    end
    for (int slice = 0; slice < 8; slice++) begin
      last_due[slice] = 0;
      last_due_valid[slice] = 1'b0;
    end
    for (int index = 0; index < MAX_TRANSFERS; index++) begin
      a_sampled[index] = -1;
      a_done[index] = 1'b0;
    end
    port_busy[0] = 1'b0;
    port_busy[1] = 1'b0;
    port_current[0] = 0;
    port_current[1] = 0;
    debits_open = 0;
    transfer_count = 0;
    ahb_state = 0;
    ahb_current = 0;
    ahb_wait = 0;
    marked_transfer = -1;
    rise_delay = 60;
    fall_delay = 20;
    regulator_count = 0;
    force_low = 1'b0;
    drop_with_request = 1'b0;
    drop_cycle = 0;
    good_rises = 0;
    req_fell = 0;
    good_since_request = 1'b0;
    good_low_run = 0;
    good_low_since = 0;
    core_in_reset = 1'b1;
    core_reset_since = 0;
    core_reset_until = 0;
    scan_disturbed = 1'b0;
    scan_toggle = 1'b0;
    bus_fill = 0;
    for (int slot = 0; slot < 3; slot++) bus_sent[slot] = '0;
    last_pop_cycle = 0;
    free_port_cycle = 0;
    cycle_due0 = 0;
    cycle_due0_valid = 1'b0;
    ordered_valid = 1'b0;
    window_open = 1'b0;
    window_intake = 1'b0;
    window_least = 1'b0;
    window_figure = 0;
    window_slices = 0;
    window_start = 0;
    window_length = 1;
    window_offered = 0;
    window_taken = 0;
    for (int slice = 0; slice < 8; slice++) window_count[slice] = 0;
    pwr_req_seen = 1'b0;
    pwr_good_seen = 1'b0;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pwr_good = 1'b0;
    dbt0_valid = 1'b0;
    dbt0_queue = '0;
    dbt0_group = '0;
    dbt0_length = '0;
    dbt1_valid = 1'b0;
    dbt1_queue = '0;
    dbt1_group = '0;
    dbt1_length = '0;
    rxb_in_data = '0;
    rxb_in_strb = '0;
    rxb_in_side = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (test == "fabreset") watchdog = 100_000;
    else load_case();

    // both resets from the start, released apart
    repeat (8) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_until = cycle + 4;
    core_in_reset = 1'b0;
    repeat (8) @(posedge core_clk);

    if (test == "fabreset") fab_reset_run();
    else run_ops();
    finish_run();
  end

endmodule
