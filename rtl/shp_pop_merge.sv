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

  // first four entries of every FIFO in the next cycle, and their age group
  // against the next tick. the slot of an arrival is read from the one-hot
  // count and pick, to keep the subtraction out of the compare path.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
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
  always_comb begin
    older_next = '0;
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; a + b < 4; b++) begin
            older_next[pair(low, high)][slot(a, b)] =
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
      arrival[s] <= '{queue_id: slice_pop_queue[s], due: slice_pop_due[s]};
    end
  end

  // entries picked in one cycle leave the FIFO in the next, so that the pick
  // does not drive the FIFO shift. until then the heads are read past them,
  // with the pick count kept one-hot for the select.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head[s]       = ({$bits(entry_t){took[s][0]}} & fifo[s][0])
                      | ({$bits(entry_t){took[s][1]}} & fifo[s][1])
                      | ({$bits(entry_t){took[s][2]}} & fifo[s][2]);
      next[s]       = ({$bits(entry_t){took[s][0]}} & fifo[s][1])
                      | ({$bits(entry_t){took[s][1]}} & fifo[s][2])
                      | ({$bits(entry_t){took[s][2]}} & fifo[s][3]);
      head_valid[s] = (took[s][0] & count_above[s][0]) | (took[s][1] & count_above[s][1])
                      | (took[s][2] & count_above[s][2]);
      next_valid[s] = (took[s][0] & count_above[s][1]) | (took[s][1] & count_above[s][2])
                      | (took[s][2] & count_above[s][3]);
      remaining[s]  = count[s] - {2'd0, taken[s]};
    end
  end

  // head order from the registered compares, ties to the lower slice. each
  // follower is also ranked against the other heads, so that the second pop
  // is decided in parallel with the first instead of after it.
  always_comb begin
    beats      = '0;
    next_beats = '0;
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        for (int a = 0; a < 3; a++) begin
          for (int b = 0; a + b < 3; b++) begin
            beats[low][high]      |= took[low][a] & took[high][b] & older[pair(low, high)][slot(a, b)];
            next_beats[low][high] |= took[low][a] & took[high][b] & older[pair(low, high)][slot(a + 1, b)];
            next_beats[high][low] |= took[low][a] & took[high][b] & !older[pair(low, high)][slot(a, b + 1)];
          end
        end
        beats[high][low] = !beats[low][high];
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        beaten_by[s][j] = head_valid[j] && beats[j][s];
      end
      first[s]     = head_valid[s] && (beaten_by[s] == 8'd0);
      second[s]    = head_valid[s] && single(beaten_by[s]);
      next_wins[s] = next_valid[s] && ((next_beats[s] | ~head_valid | (8'd1 << s)) == 8'hFF);
    end
    take_next = (first & next_wins) != 8'd0;

    // the second head leaves unless the first slice's follower wins, which
    // is read from its own beater, to keep take_next off the pick loop
    for (int s = 0; s < 8; s++) begin
      leaves[s][1] = first[s] && next_wins[s];
      leaves[s][0] = (first[s] && !next_wins[s]) || (second[s] && ((beaten_by[s] & next_wins) == 8'd0));
    end
  end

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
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
  always_ff @(posedge clk) begin
    if (!rst_n || slices_reset) begin
      count            <= '0;
      count_above      <= '0;
      count_at         <= {8{6'b000001}};
      taken            <= '0;
      took             <= {8{3'b001}};
      owed             <= '0;
      slice_pop_credit <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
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
