module shp_group_bucket (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        refill_group,

  input  logic [1:0]        charge_valid,
  input  logic [1:0][3:0]   charge_group,
  input  logic [1:0][13:0]  charge_length,

  input  logic              cfg_write,
  input  logic [3:0]        cfg_group,
  input  logic [13:0]       cfg_rate,
  input  logic [7:0]        cfg_burst,
  input  logic              tokens_write,
  input  logic [3:0]        tokens_group,
  input  logic [31:0]       tokens_value,

  output logic [15:0][31:0] tokens,
  output logic [15:0][13:0] rate,
  output logic [15:0][7:0]  burst,
  output logic [15:0]       eligible,
  output logic [1:0]        saturations
);

  localparam logic signed [33:0] FLOOR = -34'sd2147483648;

  typedef struct packed {
    logic [31:0] tokens;
    logic        saturated;
  } result_t;

  typedef struct packed {
    logic signed [33:0] value;
    logic signed [33:0] gain;
    logic signed [33:0] cap;
    logic               keep;
    logic               to_cap;
  } refill_t;

  function automatic refill_t refill_terms(
    input logic [31:0] tokens_in,
    input logic [13:0] rate_in,
    input logic [7:0]  burst_in,
    input logic        refill
  );
    refill_t terms;
    terms.value  = {{2{tokens_in[31]}}, tokens_in};
    terms.gain   = {20'd0, rate_in};
    terms.cap    = {14'd0, burst_in, 12'd0};
    terms.keep   = !refill || (terms.value >= terms.cap);
    terms.to_cap = (terms.value + terms.gain) > terms.cap;
    return terms;
  endfunction

  // refill and charge in one step. the three possible refill outcomes are
  // charged in parallel and chosen afterwards, to keep one adder in the path.
  function automatic logic signed [33:0] charged(
    input refill_t     terms,
    input logic [18:0] amount
  );
    logic signed [33:0] total;
    total = {15'd0, amount};
    if (terms.keep) begin
      return terms.value - total;
    end else if (terms.to_cap) begin
      return terms.cap - total;
    end else begin
      return terms.value + terms.gain - total;
    end
  endfunction

  function automatic result_t saturate(input logic signed [33:0] value);
    result_t result;
    result.saturated = value < FLOOR;
    result.tokens    = result.saturated ? 32'h8000_0000 : value[31:0];
    return result;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [3:0]  group;
    logic        refill;
    logic [31:0] value;
    logic [13:0] rate;
    logic [7:0]  burst;
    logic [18:0] amount;
  } operand_t;

  logic        same_group;
  logic        port_1_alone;
  logic        refill_free;
  logic [18:0] first_0;
  logic [18:0] amount_1;
  operand_t    next_0;
  operand_t    next_1;
  operand_t    next_refill;
  operand_t    operand_0;
  operand_t    operand_1;
  operand_t    operand_refill;
  logic [18:0] first_amount;
  logic        first_counts;
  logic        second_counts;
  refill_t     terms_0;
  refill_t     terms_1;
  refill_t     terms_refill;
  result_t     result_0;
  result_t     result_1;
  logic [31:0] refilled;
  logic        first_saturated;
  logic        event_0;
  logic        event_1;
  logic        event_2;

  // latest value of a group: a count written in this cycle is forwarded,
  // because the operand register would otherwise read it one cycle stale.
  function automatic logic [31:0] latest(input logic [3:0] group);
    if (tokens_write && tokens_group == group) begin
      return tokens_value;
    end else if (operand_0.valid && operand_0.group == group) begin
      return result_0.tokens;
    end else if (operand_1.valid && operand_1.group == group) begin
      return result_1.tokens;
    end else if (operand_refill.valid && operand_refill.group == group) begin
      return refilled;
    end
    return tokens[group];
  endfunction

  // operand stage, one datapath per charged group and one for the refill of an uncharged group
  always_comb begin
    same_group   = charge_valid[0] && charge_valid[1] && (charge_group[0] == charge_group[1]);
    port_1_alone = charge_valid[1] && !same_group;
    refill_free  = !(charge_valid[0] && charge_group[0] == refill_group)
                   && !(port_1_alone && charge_group[1] == refill_group);

    first_0  = {1'b0, charge_length[0], 4'd0};
    amount_1 = {1'b0, charge_length[1], 4'd0};

    next_0.valid  = charge_valid[0];
    next_0.group  = charge_group[0];
    next_0.refill = charge_group[0] == refill_group;
    next_0.value  = latest(charge_group[0]);
    next_0.rate   = rate[charge_group[0]];
    next_0.burst  = burst[charge_group[0]];
    next_0.amount = same_group ? (first_0 + amount_1) : first_0;

    next_1.valid  = port_1_alone;
    next_1.group  = charge_group[1];
    next_1.refill = charge_group[1] == refill_group;
    next_1.value  = latest(charge_group[1]);
    next_1.rate   = rate[charge_group[1]];
    next_1.burst  = burst[charge_group[1]];
    next_1.amount = amount_1;

    next_refill.valid  = refill_free;
    next_refill.group  = refill_group;
    next_refill.refill = 1'b1;
    next_refill.value  = latest(refill_group);
    next_refill.rate   = rate[refill_group];
    next_refill.burst  = burst[refill_group];
    next_refill.amount = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_0      <= '0;
      operand_1      <= '0;
      operand_refill <= '0;
      first_amount   <= '0;
      first_counts   <= 1'b0;
      second_counts  <= 1'b0;
    end else begin
      operand_0      <= next_0;
      operand_1      <= next_1;
      operand_refill <= next_refill;
      first_amount   <= first_0;
      first_counts   <= same_group;
      second_counts  <= same_group && (charge_length[1] != 14'd0);
    end
  end

  // charge stage
  always_comb begin
    terms_0      = refill_terms(operand_0.value, operand_0.rate, operand_0.burst, operand_0.refill);
    terms_1      = refill_terms(operand_1.value, operand_1.rate, operand_1.burst, operand_1.refill);
    terms_refill = refill_terms(operand_refill.value, operand_refill.rate, operand_refill.burst,
                                operand_refill.refill);

    result_0        = saturate(charged(terms_0, operand_0.amount));
    result_1        = saturate(charged(terms_1, operand_1.amount));
    refilled        = 32'(charged(terms_refill, operand_refill.amount));
    first_saturated = charged(terms_0, first_amount) < FLOOR;

    // port 0 is charged first when both ports name one group
    event_0 = operand_0.valid && (first_counts ? first_saturated : result_0.saturated);
    event_1 = second_counts && result_0.saturated;
    event_2 = operand_1.valid && result_1.saturated;
  end

  // token counts, a register write wins over a charge in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (tokens_write && tokens_group == 4'(g)) begin
          tokens[g] <= tokens_value;
        end else if (operand_0.valid && operand_0.group == 4'(g)) begin
          tokens[g] <= result_0.tokens;
        end else if (operand_1.valid && operand_1.group == 4'(g)) begin
          tokens[g] <= result_1.tokens;
        end else if (operand_refill.valid && operand_refill.group == 4'(g)) begin
          tokens[g] <= refilled;
        end
      end
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate  <= '0;
      burst <= '0;
    end else if (cfg_write) begin
      rate[cfg_group]  <= cfg_rate;
      burst[cfg_group] <= cfg_burst;
    end
  end

  // eligibility straight from the token registers, and saturation events
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      eligible[g] = !tokens[g][31] || (rate[g] == 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturations <= '0;
    end else begin
      saturations <= {1'b0, event_0} + {1'b0, event_1} + {1'b0, event_2};
    end
  end

endmodule
