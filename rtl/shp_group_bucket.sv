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

  // Everything that does not depend on the token count is prepared in the
  // operand stage, so the charge stage needs one compare against a constant
  // and one add. A count written in the operand cycle is taken in the charge
  // stage from a registered copy of that write, chosen by a one-hot source
  // found in the operand stage, so no result is forwarded within a cycle.
  typedef struct packed {
    logic               valid;
    logic [15:0]        select;
    logic [4:0]         source;
    logic [31:0]        value;
    logic               refill;
    logic signed [21:0] cap;
    logic signed [21:0] cap_less_gain;
    logic signed [21:0] cap_less_amount;
    logic signed [21:0] gain_less_amount;
    logic signed [21:0] amount;
  } operand_t;

  function automatic operand_t prepare(
    input logic        valid,
    input logic [3:0]  group,
    input logic [4:0]  source,
    input logic [31:0] value,
    input logic        refill,
    input logic [13:0] rate_in,
    input logic [7:0]  burst_in,
    input logic [18:0] amount
  );
    operand_t operand;
    logic signed [21:0] gain;
    gain                     = {8'd0, rate_in};
    operand.valid            = valid;
    operand.select           = 16'd1 << group;
    operand.source           = source;
    operand.value            = value;
    operand.refill           = refill;
    operand.cap              = {2'd0, burst_in, 12'd0};
    operand.cap_less_gain    = operand.cap - gain;
    operand.cap_less_amount  = operand.cap - {3'd0, amount};
    operand.gain_less_amount = gain - {3'd0, amount};
    operand.amount           = {3'd0, amount};
    return operand;
  endfunction

  // refill and charge in one step: the three possible refill outcomes are
  // charged in parallel and chosen afterwards
  function automatic logic signed [33:0] charged(
    input operand_t    operand,
    input logic [31:0] tokens_in
  );
    logic signed [33:0] value;
    logic               keep;
    logic               to_cap;
    value  = {{2{tokens_in[31]}}, tokens_in};
    keep   = !operand.refill || (value >= 34'(operand.cap));
    to_cap = value > 34'(operand.cap_less_gain);
    if (keep) begin
      return value - 34'(operand.amount);
    end else if (to_cap) begin
      return 34'(operand.cap_less_amount);
    end else begin
      return value + 34'(operand.gain_less_amount);
    end
  endfunction

  function automatic result_t saturate(input logic signed [33:0] value);
    result_t result;
    result.saturated = value < FLOOR;
    result.tokens    = result.saturated ? 32'h8000_0000 : value[31:0];
    return result;
  endfunction

  logic        same_group;
  logic        port_1_alone;
  logic        refill_free;
  logic [18:0] first_0;
  logic [18:0] amount_1;
  operand_t    next_0;
  operand_t    next_1;
  operand_t    next_refill;
  operand_t    next_first;
  operand_t    operand_0;
  operand_t    operand_1;
  operand_t    operand_refill;
  operand_t    operand_first;
  logic        first_counts;
  logic        second_counts;
  logic [31:0] value_0;
  logic [31:0] value_1;
  logic [31:0] value_refill;
  result_t     result_0;
  result_t     result_1;
  logic [31:0] refilled;
  logic        first_saturated;
  logic        event_0;
  logic        event_1;
  logic        event_2;

  logic [31:0] written;
  logic [31:0] last_0;
  logic [31:0] last_1;
  logic [31:0] last_refill;

  // plain copies of the group selects, because Icarus takes no variable bit
  // select of a structure member
  logic [15:0] select_0;
  logic [15:0] select_1;
  logic [15:0] select_refill;

  assign select_0      = operand_0.select;
  assign select_1      = operand_1.select;
  assign select_refill = operand_refill.select;

  // which write of this cycle, if any, the group's count will come from
  function automatic logic [4:0] source_of(input logic [3:0] group);
    if (tokens_write && tokens_group == group) begin
      return 5'b00001;
    end else if (operand_0.valid && select_0[group]) begin
      return 5'b00010;
    end else if (operand_1.valid && select_1[group]) begin
      return 5'b00100;
    end else if (operand_refill.valid && select_refill[group]) begin
      return 5'b01000;
    end
    return 5'b10000;
  endfunction

  function automatic logic [31:0] current(input operand_t operand);
    return ({32{operand.source[0]}} & written)
         | ({32{operand.source[1]}} & last_0)
         | ({32{operand.source[2]}} & last_1)
         | ({32{operand.source[3]}} & last_refill)
         | ({32{operand.source[4]}} & operand.value);
  endfunction

  // operand stage, one datapath per charged group and one for the refill of an uncharged group
  always_comb begin
    same_group   = charge_valid[0] && charge_valid[1] && (charge_group[0] == charge_group[1]);
    port_1_alone = charge_valid[1] && !same_group;
    refill_free  = !(charge_valid[0] && charge_group[0] == refill_group)
                   && !(port_1_alone && charge_group[1] == refill_group);

    first_0  = {1'b0, charge_length[0], 4'd0};
    amount_1 = {1'b0, charge_length[1], 4'd0};

    next_0 = prepare(charge_valid[0], charge_group[0], source_of(charge_group[0]), tokens[charge_group[0]],
                     charge_group[0] == refill_group,
                     rate[charge_group[0]], burst[charge_group[0]],
                     same_group ? (first_0 + amount_1) : first_0);
    next_1 = prepare(port_1_alone, charge_group[1], source_of(charge_group[1]), tokens[charge_group[1]],
                     charge_group[1] == refill_group,
                     rate[charge_group[1]], burst[charge_group[1]], amount_1);
    next_refill = prepare(refill_free, refill_group, source_of(refill_group), tokens[refill_group], 1'b1,
                          rate[refill_group], burst[refill_group], '0);
    // port 0's own charge, for its saturation event when both ports name one group
    next_first = prepare(charge_valid[0], charge_group[0], 5'd0, 32'd0, charge_group[0] == refill_group,
                         rate[charge_group[0]], burst[charge_group[0]], first_0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_0      <= '0;
      operand_1      <= '0;
      operand_refill <= '0;
      operand_first  <= '0;
      first_counts   <= 1'b0;
      second_counts  <= 1'b0;
    end else begin
      operand_0      <= next_0;
      operand_1      <= next_1;
      operand_refill <= next_refill;
      operand_first  <= next_first;
      first_counts   <= same_group;
      second_counts  <= same_group && (charge_length[1] != 14'd0);
    end
  end

  // charge stage
  always_comb begin
    value_0      = current(operand_0);
    value_1      = current(operand_1);
    value_refill = current(operand_refill);

    result_0        = saturate(charged(operand_0, value_0));
    result_1        = saturate(charged(operand_1, value_1));
    refilled        = 32'(charged(operand_refill, value_refill));
    first_saturated = charged(operand_first, value_0) < FLOOR;

    // port 0 is charged first when both ports name one group
    event_0 = operand_0.valid && (first_counts ? first_saturated : result_0.saturated);
    event_1 = second_counts && result_0.saturated;
    event_2 = operand_1.valid && result_1.saturated;
  end

  always_ff @(posedge clk) begin
    written     <= tokens_value;
    last_0      <= result_0.tokens;
    last_1      <= result_1.tokens;
    last_refill <= refilled;
  end

  // token counts, a register write wins over a charge in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        if (tokens_write && tokens_group == 4'(g)) begin
          tokens[g] <= tokens_value;
        end else if (operand_0.valid && select_0[g]) begin
          tokens[g] <= result_0.tokens;
        end else if (operand_1.valid && select_1[g]) begin
          tokens[g] <= result_1.tokens;
        end else if (operand_refill.valid && select_refill[g]) begin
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
  for (genvar g = 0; g < 16; g++) begin : g_eligible
    assign eligible[g] = !tokens[g][31] || (rate[g] == 14'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturations <= '0;
    end else begin
      saturations <= {1'b0, event_0} + {1'b0, event_1} + {1'b0, event_2};
    end
  end

endmodule
