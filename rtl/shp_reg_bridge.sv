module shp_reg_bridge (
  input  logic        clk,
  input  logic        link_rst_n,
  input  logic        scan_mode,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_address,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic        reg_rsp_valid,
  input  logic        reg_rsp_error,
  input  logic [31:0] reg_rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ISSUE = 2'd1,
    WAIT  = 2'd2
  } state_t;

  state_t state;
  logic   req_seen;
  logic   req_taken;

  shp_sync u_req_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .scan_mode(scan_mode),
    .data_in  (req_toggle),
    .data_out (req_seen)
  );

  assign reg_valid = state == ISSUE;

  // the request fields are held by the fabric side until the acknowledge
  // toggles, so they are stable whenever the synchronized toggle differs.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      state       <= IDLE;
      req_taken   <= 1'b0;
      ack_toggle  <= 1'b0;
      rsp_error   <= 1'b0;
      rsp_rdata   <= '0;
      reg_write   <= 1'b0;
      reg_address <= '0;
      reg_wdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen != req_taken) begin
            req_taken   <= req_seen;
            reg_write   <= req_write;
            reg_address <= req_address;
            reg_wdata   <= req_wdata;
            state       <= ISSUE;
          end
        end

        ISSUE: begin
          if (reg_ready) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (reg_rsp_valid) begin
            rsp_error  <= reg_rsp_error;
            rsp_rdata  <= reg_rsp_rdata;
            ack_toggle <= !ack_toggle;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
