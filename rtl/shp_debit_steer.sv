module shp_debit_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slices_reset,
  input  logic             enable_next,

  input  logic             dbt0_valid,
  input  logic [11:0]      dbt0_queue,
  input  logic [3:0]       dbt0_group,
  input  logic [13:0]      dbt0_length,
  output logic             dbt0_ready,
  input  logic             dbt1_valid,
  input  logic [11:0]      dbt1_queue,
  input  logic [3:0]       dbt1_group,
  input  logic [13:0]      dbt1_length,
  output logic             dbt1_ready,

  output logic [1:0]       charge_valid,
  output logic [1:0][3:0]  charge_group,
  output logic [1:0][13:0] charge_length,

  output logic [7:0]       slice_dbt_valid,
  output logic [7:0][8:0]  slice_dbt_queue,
  output logic [7:0][3:0]  slice_dbt_group,
  output logic [7:0][13:0] slice_dbt_length,
  input  logic [7:0]       slice_dbt_credit,

  output logic             empty
);

  typedef struct packed {
    logic [11:0] queue_id;
    logic [3:0]  group;
    logic [13:0] length;
  } debit_t;

  localparam logic [3:0] CREDITS = 4'd8;

  debit_t [1:0]      port_in;
  logic   [1:0]      port_valid;
  logic   [1:0]      ready;
  logic   [1:0]      push;
  logic   [1:0]      send;
  logic   [1:0][1:0] count;
  logic   [1:0][1:0] count_next;
  debit_t [1:0]      entry_0;
  debit_t [1:0]      entry_1;
  logic   [1:0][2:0] target;
  logic   [1:0]      has_credit;
  logic   [7:0][3:0] credit;
  logic   [7:0]      take;
  logic              conflict;
  logic              favour_port_1;

  assign port_in[0].queue_id = dbt0_queue;
  assign port_in[0].group    = dbt0_group;
  assign port_in[0].length   = dbt0_length;
  assign port_in[1].queue_id = dbt1_queue;
  assign port_in[1].group    = dbt1_group;
  assign port_in[1].length   = dbt1_length;

  assign port_valid[0] = dbt0_valid;
  assign port_valid[1] = dbt1_valid;
  assign dbt0_ready    = ready[0];
  assign dbt1_ready    = ready[1];

  // steering of the two heads
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      target[p]     = entry_0[p].queue_id[11:9];
      has_credit[p] = (count[p] != 2'd0) && (credit[target[p]] != 4'd0);
    end
    conflict = has_credit[0] && has_credit[1] && (target[0] == target[1]);
    send[0]  = has_credit[0] && !(conflict && favour_port_1);
    send[1]  = has_credit[1] && !(conflict && !favour_port_1);
  end

  // skid buffers
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push[p]       = port_valid[p] && ready[p];
      count_next[p] = count[p] + {1'b0, push[p]} - {1'b0, send[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slices_reset) begin
      count <= '0;
      ready <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        count[p] <= count_next[p];
        ready[p] <= enable_next && (count_next[p] != 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_0 <= '0;
      entry_1 <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (send[p] && count[p] == 2'd2) begin
          entry_0[p] <= entry_1[p];
        end else if (push[p] && (count[p] == 2'd0 || send[p])) begin
          entry_0[p] <= port_in[p];
        end
        if (push[p] && count[p] == 2'd1 && !send[p]) begin
          entry_1[p] <= port_in[p];
        end
      end
    end
  end

  // port registers for the group charge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid  <= '0;
      charge_group  <= '0;
      charge_length <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        charge_valid[p] <= push[p];
        if (push[p]) begin
          charge_group[p]  <= port_in[p].group;
          charge_length[p] <= port_in[p].length;
        end
      end
    end
  end

  // debit registers and credits per slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      take[s] = (send[0] && target[0] == 3'(s)) || (send[1] && target[1] == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slices_reset) begin
      slice_dbt_valid <= '0;
      credit          <= {8{CREDITS}};
      favour_port_1   <= 1'b0;
    end else begin
      slice_dbt_valid <= take;
      if (conflict) begin
        favour_port_1 <= !favour_port_1;
      end
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit[s] - {3'd0, take[s]} + {3'd0, slice_dbt_credit[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_dbt_queue  <= '0;
      slice_dbt_group  <= '0;
      slice_dbt_length <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (send[0] && target[0] == 3'(s)) begin
          slice_dbt_queue[s]  <= entry_0[0].queue_id[8:0];
          slice_dbt_group[s]  <= entry_0[0].group;
          slice_dbt_length[s] <= entry_0[0].length;
        end else if (send[1] && target[1] == 3'(s)) begin
          slice_dbt_queue[s]  <= entry_0[1].queue_id[8:0];
          slice_dbt_group[s]  <= entry_0[1].group;
          slice_dbt_length[s] <= entry_0[1].length;
        end
      end
    end
  end

  assign empty = (count == '0) && (slice_dbt_valid == '0) && (credit == {8{CREDITS}});

endmodule
