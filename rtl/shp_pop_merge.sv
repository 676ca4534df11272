module shp_pop_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slices_reset,
  input  logic [15:0]      tick_next,

  input  logic [7:0]       slice_pop_valid,
  input  logic [7:0][8:0]  slice_pop_queue,
  input  logic [7:0][15:0] slice_pop_due,
  output logic [7:0]       slice_pop_credit,

  output logic             pop0_valid,
  output logic [11:0]      pop0_queue,
  output logic             pop1_valid,
  output logic [11:0]      pop1_queue,

  output logic             empty
);

  typedef struct packed {
    logic [8:0]  queue_id;
    logic [15:0] due;
  } entry_t;

  logic   [7:0]      arrival_valid;
  entry_t [7:0]      arrival;
  entry_t [7:0][7:0] fifo;
  logic   [7:0][3:0][15:0] due_next;
  logic   [7:0][3:0] past_next;
  logic   [7:0][3:0] count;
  logic   [7:0][3:0] count_above;
  logic   [7:0][5:0] count_at;
  logic   [7:0][3:0] lands;
  logic   [7:0][1:0] taken;
  logic   [7:0][2:0] took;
  logic   [7:0][3:0] owed;

  logic   [27:0][9:0] older_next;
  logic   [27:0][9:0] older;

  entry_t [7:0]      head;
  entry_t [7:0]      next;
  logic   [7:0]      head_valid;
  logic   [7:0]      next_valid;
  logic   [7:0][3:0] remaining;
  logic   [7:0][7:0] beats;
  logic   [7:0][7:0] next_beats;
  logic   [7:0][7:0] beaten_by;
  logic   [7:0]      first;
  logic   [7:0]      second;
  logic   [7:0]      next_wins;
  logic              take_next;
  logic   [8:0]      first_queue;
  logic   [8:0]      first_next_queue;
  logic   [8:0]      second_queue;
  logic   [2:0]      first_slice;
  logic   [2:0]      second_slice;
  logic   [7:0][1:0] leaves;

  // age is tick - due modulo 2^16. a due at or before tick is younger than
  // any due after it (which has wrapped), and within either group the
  // smaller due is older, so the group and the due form one key and no
  // subtraction is needed in the compare.
  function automatic logic as_old(
    input logic [15:0] due_a,
    input logic        past_a,
    input logic [15:0] due_b,
    input logic        past_b
  );
    return {past_a, due_a} <= {past_b, due_b};
  endfunction

  function automatic logic single(input logic [7:0] mask);
    return (mask != 8'd0) && ((mask & (mask - 8'd1)) == 8'd0);
  endfunction

  // pair numbering, lower slice first
  function automatic int pair(input int low, input int high);
    return low * 7 - (low * (low - 1)) / 2 + high - low - 1;
  endfunction

  // compare slots of a pair, entry a of the lower slice against entry b of
  // the higher one, for every a + b up to 3
  function automatic int slot(input int a, input int b);
    return ((a + b) * (a + b + 1)) / 2 + b;
  endfunction

  // order of one pair from its registered compares, as four bits: the lower
  // head beats the higher, the reverse, the lower follower beats the higher
  // head, and the higher follower beats the lower head
  function automatic logic [3:0] order(
    input logic [2:0] took_low,
    input logic [2:0] took_high,
    input logic [9:0] older_pair
  );
    logic low_beats;
    logic low_next_beats;
    logic high_next_beats;
    low_beats       = 1'b0;
    low_next_beats  = 1'b0;
    high_next_beats = 1'b0;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; a + b < 3; b++) begin
        low_beats       |= took_low[a] & took_high[b] & older_pair[slot(a, b)];
        low_next_beats  |= took_low[a] & took_high[b] & older_pair[slot(a + 1, b)];
        high_next_beats |= took_low[a] & took_high[b] & !older_pair[slot(a, b + 1)];
      end
    end
    return {low_beats, !low_beats, low_next_beats, high_next_beats};
  endfunction

  // per-slice and per-pair logic is unrolled by generate loops, because
  // Icarus takes a loop variable only as the last index of a packed array

  // first four entries of every FIFO in the next cycle, and their age group
  // against the next tick. the slot of an arrival is read from the one-hot
  // count and pick, to keep the subtraction out of the compare path.
  for (genvar s = 0; s < 8; s++) begin : g_next
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        lands[s][i] = arrival_valid[s] && ((took[s][0] && count_at[s][i]) || (took[s][1] && count_at[s][i + 1])
                                           || (took[s][2] && count_at[s][i + 2]));
        if (lands[s][i]) begin
          due_next[s][i] = arrival[s].due;
        end else if (taken[s] == 2'd1) begin
          due_next[s][i] = fifo[s][i + 1].due;
        end else if (taken[s] == 2'd2) begin
          due_next[s][i] = fifo[s][i + 2].due;
        end else begin
          due_next[s][i] = fifo[s][i].due;
        end
        past_next[s][i] = due_next[s][i] <= tick_next;
      end
    end
  end

  // The pick of one cycle moves the heads of the next by up to two entries
  // and never more than two in all, so every head and follower the next pick
  // can see is among the first four entries with a + b <= 3 for any pair.
  // Those compares are made here a cycle ahead, which leaves only their
  // select by the registered picks in the pick loop.
  for (genvar low = 0; low < 8; low++) begin : g_older_low
    for (genvar high = low + 1; high < 8; high++) begin : g_older_high
      localparam int PAIR = pair(low, high);

      always_comb begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; a + b < 4; b++) begin
            older_next[PAIR][slot(a, b)] =
              as_old(due_next[low][a], past_next[low][a], due_next[high][b], past_next[high][b]);
          end
        end
      end
    end
  end

  // no reset, since a compare is read only for a valid head
  always_ff @(posedge clk) begin
    older <= older_next;
  end

  // pops from the slices are registered at their pin strips before they
  // travel to the merge, so the FIFOs and the compare sit together
  always_ff @(posedge clk) begin
    if (!rst_n || slices_reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= slice_pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      arrival[s] <= {slice_pop_queue[s], slice_pop_due[s]};
    end
  end

  // entries picked in one cycle leave the FIFO in the next, so that the pick
  // does not drive the FIFO shift. until then the heads are read past them,
  // with the pick count kept one-hot for the select.
  for (genvar s = 0; s < 8; s++) begin : g_head
    assign head[s]       = ({$bits(entry_t){took[s][0]}} & fifo[s][0])
                           | ({$bits(entry_t){took[s][1]}} & fifo[s][1])
                           | ({$bits(entry_t){took[s][2]}} & fifo[s][2]);
    assign next[s]       = ({$bits(entry_t){took[s][0]}} & fifo[s][1])
                           | ({$bits(entry_t){took[s][1]}} & fifo[s][2])
                           | ({$bits(entry_t){took[s][2]}} & fifo[s][3]);
    assign head_valid[s] = (took[s][0] & count_above[s][0]) | (took[s][1] & count_above[s][1])
                           | (took[s][2] & count_above[s][2]);
    assign next_valid[s] = (took[s][0] & count_above[s][1]) | (took[s][1] & count_above[s][2])
                           | (took[s][2] & count_above[s][3]);
    assign remaining[s]  = count[s] - {2'd0, taken[s]};
  end

  // head order from the registered compares, ties to the lower slice. each
  // follower is also ranked against the other heads, so that the second pop
  // is decided in parallel with the first instead of after it.
  for (genvar low = 0; low < 8; low++) begin : g_order_low
    assign beats[low][low]      = 1'b0;
    assign next_beats[low][low] = 1'b0;

    for (genvar high = low + 1; high < 8; high++) begin : g_order_high
      localparam int PAIR = pair(low, high);

      assign {beats[low][high], beats[high][low], next_beats[low][high], next_beats[high][low]} =
        order(took[low], took[high], older[PAIR]);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_rank
    for (genvar j = 0; j < 8; j++) begin : g_beater
      assign beaten_by[s][j] = head_valid[j] && beats[j][s];
    end

    assign first[s]     = head_valid[s] && (beaten_by[s] == 8'd0);
    assign second[s]    = head_valid[s] && single(beaten_by[s]);
    assign next_wins[s] = next_valid[s] && ((next_beats[s] | ~head_valid | (8'd1 << s)) == 8'hFF);

    // the second head leaves unless the first slice's follower wins, which
    // is read from its own beater, to keep take_next off the pick loop
    assign leaves[s][1] = first[s] && next_wins[s];
    assign leaves[s][0] = (first[s] && !next_wins[s]) || (second[s] && ((beaten_by[s] & next_wins) == 8'd0));
  end

  assign take_next = (first & next_wins) != 8'd0;

  // pop selection
  always_comb begin
    first_queue      = '0;
    first_next_queue = '0;
    first_slice      = '0;
    second_queue     = '0;
    second_slice     = '0;
    for (int s = 0; s < 8; s++) begin
      if (first[s]) begin
        first_queue      = head[s].queue_id;
        first_next_queue = next[s].queue_id;
        first_slice      = 3'(s);
      end
      if (second[s]) begin
        second_queue = head[s].queue_id;
        second_slice = 3'(s);
      end
    end
  end

  // output registers at the pop ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop0_valid <= 1'b0;
      pop0_queue <= '0;
      pop1_valid <= 1'b0;
      pop1_queue <= '0;
    end else begin
      pop0_valid <= first != 8'd0;
      pop0_queue <= {first_slice, first_queue};
      pop1_valid <= take_next || (second != 8'd0);
      if (take_next) begin
        pop1_queue <= {first_slice, first_next_queue};
      end else begin
        pop1_queue <= {second_slice, second_queue};
      end
    end
  end

  // FIFOs drop the entries picked in the last cycle, and a new entry lands behind the rest
  for (genvar s = 0; s < 8; s++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo[s] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (arrival_valid[s] && remaining[s] == 4'(i)) begin
            fifo[s][i] <= arrival[s];
          end else if (taken[s] == 2'd1 && i < 7) begin
            fifo[s][i] <= fifo[s][i + 1];
          end else if (taken[s] == 2'd2 && i < 6) begin
            fifo[s][i] <= fifo[s][i + 2];
          end
        end
      end
    end
  end

  // counts and credit return, one credit pulse a cycle per slice. credits are
  // counted from the registered picks, a cycle after the pick, to keep the
  // credit adder out of the pick loop.
  for (genvar s = 0; s < 8; s++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || slices_reset) begin
        count[s]            <= '0;
        count_above[s]      <= '0;
        count_at[s]         <= 6'b000001;
        taken[s]            <= '0;
        took[s]             <= 3'b001;
        owed[s]             <= '0;
        slice_pop_credit[s] <= 1'b0;
      end else begin
        count[s]            <= remaining[s] + {3'd0, arrival_valid[s]};
        for (int i = 0; i < 4; i++) begin
          count_above[s][i] <= remaining[s] + {3'd0, arrival_valid[s]} > 4'(i);
        end
        for (int i = 0; i < 6; i++) begin
          count_at[s][i] <= remaining[s] + {3'd0, arrival_valid[s]} == 4'(i);
        end
        taken[s]            <= leaves[s];
        took[s]             <= {leaves[s][1], leaves[s][0], leaves[s] == 2'd0};
        slice_pop_credit[s] <= (owed[s] != 4'd0) || (taken[s] != 2'd0);
        owed[s]             <= owed[s] + {2'd0, taken[s]} - {3'd0, (owed[s] != 4'd0) || (taken[s] != 2'd0)};
      end
    end
  end

  assign empty = (arrival_valid == '0) && (count == '0) && (taken == '0) && (owed == '0)
                 && (slice_pop_credit == '0);

endmodule
