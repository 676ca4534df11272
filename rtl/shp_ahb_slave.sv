module shp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    DATA  = 3'd1,
    WAIT  = 3'd2,
    ERROR = 3'd3,
    LAST  = 3'd4
  } state_t;

  localparam logic [2:0] LINK_PATIENCE = 3'd7;

  state_t     state;
  logic       ack_seen;
  logic       bus_start;
  logic       start;
  logic       started;
  logic       req_legal;
  logic       answered;
  logic [2:0] link_wait;

  shp_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .scan_mode(scan_mode),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  // LAST is the second cycle of an ERROR response, where a new address phase may come
  assign bus_start = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hready;
  assign start     = (state == IDLE || state == LAST) && bus_start;
  assign answered  = ack_seen == req_toggle;

  // one cycle of the address phase without reset. it keeps a transfer that
  // the master starts in the cycles in which the reset synchronizer still
  // holds this side in reset, so that the first access after a reset works.
  always_ff @(posedge clk) begin
    started <= bus_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hresp  <= 1'b0;
      ahb_hrdata <= '0;
      link_wait  <= '0;
      req_wdata  <= '0;
      if (bus_start) begin
        req_write   <= ahb_hwrite;
        req_address <= ahb_haddr[11:2];
        req_legal   <= (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
      end else if (!started) begin
        req_write   <= 1'b0;
        req_address <= '0;
        req_legal   <= 1'b0;
      end
      if (bus_start || started) begin
        ahb_hreadyout <= 1'b0;
        state         <= DATA;
      end else begin
        ahb_hreadyout <= 1'b1;
        state         <= IDLE;
      end
    end else begin
      case (state)
        IDLE, LAST: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= IDLE;
          if (start) begin
            req_write     <= ahb_hwrite;
            req_address   <= ahb_haddr[11:2];
            req_legal     <= (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
            link_wait     <= '0;
            ahb_hreadyout <= 1'b0;
            state         <= DATA;
          end
        end

        // a transfer that starts while the core half is still leaving reset
        // waits a few cycles for it, and only then ends with ERROR.
        DATA: begin
          req_wdata <= ahb_hwdata;
          if (!req_legal || (!link_rst_n && link_wait == LINK_PATIENCE)) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (link_rst_n) begin
            state <= WAIT;
          end else begin
            link_wait <= link_wait + 3'd1;
          end
        end

        WAIT: begin
          if (!link_rst_n || (answered && rsp_error)) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (answered) begin
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= rsp_rdata;
            state         <= IDLE;
          end
        end

        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state         <= LAST;
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= IDLE;
        end
      endcase
    end
  end

  // request toggle, cleared together with the core half of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n || !link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (state == DATA && req_legal && link_rst_n) begin
      req_toggle <= !req_toggle;
    end
  end

endmodule
