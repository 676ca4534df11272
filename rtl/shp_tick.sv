module shp_tick (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      eligible,
  output logic [15:0]      tick,
  output logic [15:0]      tick_next,
  output logic [3:0]       phase,
  output logic [7:0][15:0] slice_tick,
  output logic [7:0][15:0] slice_eligible
);

  logic [15:0]      spine_tick;
  logic [15:0]      spine_eligible;
  logic [7:0][15:0] local_tick;
  logic [7:0][15:0] local_eligible;

  // tick counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      tick  <= '0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd15) begin
        tick <= tick + 16'd1;
      end
    end
  end

  // The value tick takes at the next edge is kept in a register of its own,
  // stepped a phase early, because the merge compares it with every FIFO
  // entry. It differs from tick only in the last phase of a tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_next <= '0;
    end else if (phase == 4'd14) begin
      tick_next <= tick_next + 16'd1;
    end
  end

  // distribution, one stage at the centre of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_tick     <= '0;
      spine_eligible <= '1;
    end else begin
      spine_tick     <= tick;
      spine_eligible <= eligible;
    end
  end

  // and one copy under each slice, kept apart so that each drives one pin strip
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_tick     <= '0;
      local_eligible <= '1;
    end else begin
      for (int s = 0; s < 8; s++) begin
        local_tick[s]     <= spine_tick;
        local_eligible[s] <= spine_eligible;
      end
    end
  end

  assign slice_tick     = local_tick;
  assign slice_eligible = local_eligible;

endmodule
