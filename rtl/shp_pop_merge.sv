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
  logic   [7:0][3:0] entry_past;
  logic   [7:0][3:0] count;
  logic   [7:0][1:0] taken;
  logic   [7:0]      taken_none;
  logic   [7:0]      taken_one;
  logic   [7:0]      taken_two;
  logic   [7:0][3:0] owed;

  entry_t [7:0]      head;
  entry_t [7:0]      next;
  logic   [7:0][3:0] remaining;
  logic   [7:0]      head_valid;
  logic   [7:0]      next_valid;
  logic   [7:0]      head_past;
  logic   [7:0]      next_past;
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
  // smaller due is older, so no subtraction is needed in the compare.
  function automatic logic as_old(
    input logic [15:0] due_a,
    input logic        past_a,
    input logic [15:0] due_b,
    input logic        past_b
  );
    return (past_a == past_b) ? (due_a <= due_b) : past_b;
  endfunction

  function automatic logic single(input logic [7:0] mask);
    return (mask != 8'd0) && ((mask & (mask - 8'd1)) == 8'd0);
  endfunction

  // age group of the first four entries, found a cycle ahead from the FIFO's
  // next contents and the next tick, which keeps the tick compare out of the
  // pick loop
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (arrival_valid[s] && remaining[s] == 4'(i)) begin
          due_next[s][i] = arrival[s].due;
        end else if (taken[s] == 2'd1) begin
          due_next[s][i] = fifo[s][i + 1].due;
        end else if (taken[s] == 2'd2) begin
          due_next[s][i] = fifo[s][i + 2].due;
        end else begin
          due_next[s][i] = fifo[s][i].due;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_past <= '1;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 4; i++) begin
          entry_past[s][i] <= due_next[s][i] <= tick_next;
        end
      end
    end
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
      head[s]      = ({$bits(entry_t){taken_none[s]}} & fifo[s][0])
                     | ({$bits(entry_t){taken_one[s]}} & fifo[s][1])
                     | ({$bits(entry_t){taken_two[s]}} & fifo[s][2]);
      next[s]      = ({$bits(entry_t){taken_none[s]}} & fifo[s][1])
                     | ({$bits(entry_t){taken_one[s]}} & fifo[s][2])
                     | ({$bits(entry_t){taken_two[s]}} & fifo[s][3]);
      head_past[s] = (taken_none[s] & entry_past[s][0]) | (taken_one[s] & entry_past[s][1])
                     | (taken_two[s] & entry_past[s][2]);
      next_past[s] = (taken_none[s] & entry_past[s][1]) | (taken_one[s] & entry_past[s][2])
                     | (taken_two[s] & entry_past[s][3]);
      remaining[s]  = count[s] - {2'd0, taken[s]};
      head_valid[s] = remaining[s] != 4'd0;
      next_valid[s] = remaining[s] > 4'd1;
    end
  end

  // the 28 head comparisons, ties to the lower slice. each follower is also
  // compared with the other heads, so that the second pop is decided in
  // parallel with the first instead of after it.
  always_comb begin
    beats      = '0;
    next_beats = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        beats[i][j] = as_old(head[i].due, head_past[i], head[j].due, head_past[j]);
        beats[j][i] = !beats[i][j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          next_beats[i][j] = as_old(next[i].due, next_past[i], head[j].due, head_past[j]);
        end else if (i > j) begin
          next_beats[i][j] = !as_old(head[j].due, head_past[j], next[i].due, next_past[i]);
        end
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
    for (int s = 0; s < 8; s++) begin
      leaves[s] = {1'b0, first[s]} + {1'b0, first[s] && take_next} + {1'b0, second[s] && !take_next};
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
      taken            <= '0;
      taken_none       <= '1;
      taken_one        <= '0;
      taken_two        <= '0;
      owed             <= '0;
      slice_pop_credit <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        count[s]            <= remaining[s] + {3'd0, arrival_valid[s]};
        taken[s]            <= leaves[s];
        taken_none[s]       <= leaves[s] == 2'd0;
        taken_one[s]        <= leaves[s] == 2'd1;
        taken_two[s]        <= leaves[s] == 2'd2;
        slice_pop_credit[s] <= (owed[s] != 4'd0) || (taken[s] != 2'd0);
        owed[s]             <= owed[s] + {2'd0, taken[s]} - {3'd0, (owed[s] != 4'd0) || (taken[s] != 2'd0)};
      end
    end
  end

  assign empty = (arrival_valid == '0) && (count == '0) && (taken == '0) && (owed == '0)
                 && (slice_pop_credit == '0);

endmodule
