module shp_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic       pwr_good,
  output logic       pwr_req,

  input  logic       cmd_valid,
  input  logic [1:0] cmd,
  input  logic       clear_fault,
  input  logic       clear_ignored,
  output logic [2:0] state_code,
  output logic       fault,
  output logic       ignored,
  output logic       pwr_req_status,
  output logic       pwr_good_status,

  input  logic       steer_empty,
  input  logic       merge_empty,
  input  logic [7:0] slice_idle,
  input  logic [7:0] slice_init_done,

  output logic       slices_on,
  output logic       debit_enable_next,
  output logic       slices_reset,
  output logic       flush,
  output logic       slice_clock_enable,
  output logic       slice_rst_n,
  output logic       input_clamp_enable,
  output logic       status_clamp_enable,
  output logic       data_clamp_enable
);

  typedef enum logic [2:0] {
    OFF       = 3'd0,
    WAIT_LOW  = 3'd1,
    WAIT_GOOD = 3'd2,
    WAKE      = 3'd3,
    ON        = 3'd4,
    DRAIN     = 3'd5,
    ISOLATE   = 3'd6,
    SLEEP     = 3'd7
  } state_t;

  localparam logic [4:0] RESET_CYCLES = 5'd16;
  localparam logic [4:0] STOP_CYCLES  = 5'd16;

  state_t     state;
  state_t     state_next;
  logic [4:0] step;
  logic [1:0] settle;
  logic [7:0] idle_seen;
  logic [7:0] init_seen;
  logic       good;
  logic       request;
  logic       clock_on;
  logic       live;
  logic       status_open;
  logic       data_open;
  logic       power_lost;
  logic       take_down;
  logic       take_up;
  logic       rest_empty;

  shp_sync u_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .data_in  (pwr_good),
    .data_out (good)
  );

  assign power_lost = !good && (state == WAKE || state == ON || state == DRAIN
                                || state == ISOLATE || state == SLEEP);
  assign take_down  = cmd_valid && cmd == 2'd1 && state == ON;
  assign take_up    = cmd_valid && cmd == 2'd2 && state == OFF;
  assign rest_empty = steer_empty && merge_empty;

  // next state
  always_comb begin
    state_next = state;
    if (power_lost) begin
      state_next = OFF;
    end else begin
      case (state)
        OFF: begin
          if (take_up) begin
            state_next = WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!good) begin
            state_next = WAIT_GOOD;
          end
        end
        WAIT_GOOD: begin
          if (good) begin
            state_next = WAKE;
          end
        end
        WAKE: begin
          if (live && init_seen == 8'hFF) begin
            state_next = ON;
          end
        end
        ON: begin
          if (take_down) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (settle == 2'd3 && rest_empty && idle_seen == 8'hFF) begin
            state_next = ISOLATE;
          end
        end
        ISOLATE: begin
          state_next = SLEEP;
        end
        default: begin
          if (step == STOP_CYCLES) begin
            state_next = OFF;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      step  <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        step <= '0;
      end else if (step != 5'd31) begin
        step <= step + 5'd1;
      end
    end
  end

  // idle is sampled only after the steering, credits and merge have been
  // empty for three cycles, so that a debit still on its way to a slice is
  // never mistaken for an empty slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle    <= '0;
      idle_seen <= '0;
      init_seen <= '0;
    end else begin
      idle_seen <= slice_idle;
      init_seen <= slice_init_done;
      if (state != DRAIN || !rest_empty) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // slice controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      clock_on    <= 1'b0;
      live        <= 1'b0;
      status_open <= 1'b0;
      data_open   <= 1'b0;
      flush       <= 1'b0;
    end else begin
      request     <= state_next != OFF && state_next != WAIT_LOW;
      clock_on    <= state_next == WAKE || state_next == ON || state_next == DRAIN
                     || state_next == ISOLATE || (state_next == SLEEP && step < STOP_CYCLES - 5'd2);
      live        <= (state_next == WAKE && state == WAKE && step >= RESET_CYCLES - 5'd1)
                     || state_next == ON || state_next == DRAIN || state_next == ISOLATE;
      status_open <= (state_next == WAKE && state == WAKE && step >= RESET_CYCLES - 5'd1)
                     || state_next == ON || state_next == DRAIN;
      data_open   <= state_next == ON || state_next == DRAIN;
      flush       <= state_next == DRAIN;
    end
  end

  // status flags, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault   <= 1'b0;
      ignored <= 1'b0;
    end else begin
      fault   <= power_lost || (fault && !clear_fault);
      ignored <= (cmd_valid && !take_down && !take_up) || (ignored && !clear_ignored);
    end
  end

  assign state_code          = state;
  assign pwr_req_status      = request;
  assign pwr_good_status     = good;
  assign pwr_req             = request | scan_mode;
  assign slices_on           = state == ON;
  assign debit_enable_next   = state_next == ON;
  assign slices_reset        = !live;
  assign slice_clock_enable  = clock_on;
  assign slice_rst_n         = live | scan_mode;
  assign input_clamp_enable  = live | scan_mode;
  assign status_clamp_enable = status_open | scan_mode;
  assign data_clamp_enable   = data_open | scan_mode;

endmodule
