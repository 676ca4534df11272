module shp_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [9:0]        reg_address,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic              reg_rsp_valid,
  output logic              reg_rsp_error,
  output logic [31:0]       reg_rsp_rdata,

  output logic              power_cmd_valid,
  output logic [1:0]        power_cmd,
  output logic              clear_fault,
  output logic              clear_ignored,
  input  logic [2:0]        power_state,
  input  logic              fault,
  input  logic              ignored,
  input  logic              pwr_req,
  input  logic              pwr_good,
  input  logic              slices_on,
  input  logic              slices_reset,

  input  logic [15:0]       tick,

  output logic              group_cfg_write,
  output logic [3:0]        group_cfg_index,
  output logic [13:0]       group_cfg_rate,
  output logic [7:0]        group_cfg_burst,
  output logic              group_tokens_write,
  output logic [3:0]        group_tokens_index,
  output logic [31:0]       group_tokens_value,
  input  logic [15:0][31:0] group_tokens,
  input  logic [15:0][13:0] group_rate,
  input  logic [15:0][7:0]  group_burst,

  input  logic [1:0]        debit_accepted,
  input  logic [1:0]        pop_sent,
  input  logic [1:0]        group_saturations,

  output logic [7:0]        cfg_req_valid,
  output logic              cfg_req_write,
  output logic [1:0]        cfg_req_select,
  output logic [8:0]        cfg_req_index,
  output logic [63:0]       cfg_req_data,
  input  logic [7:0]        cfg_rsp_valid,
  input  logic [7:0][63:0]  cfg_rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5001;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_POWER_CMD    = 10'h001;
  localparam logic [9:0] ADDR_POWER_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TICK         = 10'h003;
  localparam logic [9:0] ADDR_IND_ADDR     = 10'h040;
  localparam logic [9:0] ADDR_IND_CMD      = 10'h041;
  localparam logic [9:0] ADDR_IND_DATA_LO  = 10'h042;
  localparam logic [9:0] ADDR_IND_DATA_HI  = 10'h043;
  localparam logic [9:0] ADDR_DEBIT_COUNT  = 10'h080;
  localparam logic [9:0] ADDR_POP_COUNT    = 10'h081;
  localparam logic [9:0] ADDR_SAT_COUNT    = 10'h082;
  localparam logic [5:0] PAGE_GROUP_CFG    = 6'h01;
  localparam logic [5:0] PAGE_GROUP_TOKENS = 6'h02;

  localparam logic [1:0] SELECT_QUEUE    = 2'd0;
  localparam logic [1:0] SELECT_VF       = 2'd1;

  logic        accept;
  logic        write_access;
  logic [3:0]  group_index;
  logic        group_cfg_page;
  logic        group_tokens_page;
  logic [31:0] read_data;

  logic [11:0] ind_index;
  logic [1:0]  ind_select;
  logic [63:0] ind_data;
  logic        ind_write;
  logic        ind_start;
  logic        ind_refused;
  logic [2:0]  ind_slice;
  logic [8:0]  ind_local;
  logic        busy;
  logic [2:0]  wait_slice;
  logic        answer_seen;
  logic [63:0] answer_data;

  logic [31:0] debit_count;
  logic [31:0] pop_count;
  logic [31:0] saturation_count;

  assign reg_ready         = !busy;
  assign accept            = reg_valid && !busy;
  assign write_access      = accept && reg_write;
  assign group_index       = reg_address[3:0];
  assign group_cfg_page    = reg_address[9:4] == PAGE_GROUP_CFG;
  assign group_tokens_page = reg_address[9:4] == PAGE_GROUP_TOKENS;

  // indirect target
  always_comb begin
    case (ind_select)
      SELECT_QUEUE: begin
        ind_slice = ind_index[11:9];
        ind_local = ind_index[8:0];
      end
      SELECT_VF: begin
        ind_slice = ind_index[7:5];
        ind_local = {4'd0, ind_index[4:0]};
      end
      default: begin
        ind_slice = ind_index[2:0];
        ind_local = '0;
      end
    endcase
    ind_refused = !slices_on || slices_reset || (ind_select == 2'd3);
    ind_start   = write_access && (reg_address == ADDR_IND_CMD) && !ind_refused;
  end

  // read data
  always_comb begin
    read_data = '0;
    case (reg_address)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_POWER_STATUS: read_data = {20'd0, pwr_good, pwr_req, ignored, fault, 5'd0, power_state};
      ADDR_TICK:         read_data = {16'd0, tick};
      ADDR_IND_ADDR:     read_data = {14'd0, ind_select, 4'd0, ind_index};
      ADDR_IND_DATA_LO:  read_data = ind_data[31:0];
      ADDR_IND_DATA_HI:  read_data = ind_data[63:32];
      ADDR_DEBIT_COUNT:  read_data = debit_count;
      ADDR_POP_COUNT:    read_data = pop_count;
      ADDR_SAT_COUNT:    read_data = saturation_count;
      default: begin
        if (group_cfg_page) begin
          read_data = {8'd0, group_burst[group_index], 2'd0, group_rate[group_index]};
        end else if (group_tokens_page) begin
          read_data = group_tokens[group_index];
        end
      end
    endcase
  end

  // register writes and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_cmd_valid    <= 1'b0;
      power_cmd          <= '0;
      clear_fault        <= 1'b0;
      clear_ignored      <= 1'b0;
      group_cfg_write    <= 1'b0;
      group_cfg_index    <= '0;
      group_cfg_rate     <= '0;
      group_cfg_burst    <= '0;
      group_tokens_write <= 1'b0;
      group_tokens_index <= '0;
      group_tokens_value <= '0;
      ind_index          <= '0;
      ind_select         <= '0;
    end else begin
      power_cmd_valid    <= write_access && (reg_address == ADDR_POWER_CMD);
      clear_fault        <= write_access && (reg_address == ADDR_POWER_STATUS) && reg_wdata[8];
      clear_ignored      <= write_access && (reg_address == ADDR_POWER_STATUS) && reg_wdata[9];
      group_cfg_write    <= write_access && group_cfg_page;
      group_tokens_write <= write_access && group_tokens_page;
      if (write_access) begin
        power_cmd          <= reg_wdata[1:0];
        group_cfg_index    <= group_index;
        group_cfg_rate     <= reg_wdata[13:0];
        group_cfg_burst    <= reg_wdata[23:16];
        group_tokens_index <= group_index;
        group_tokens_value <= reg_wdata;
      end
      if (write_access && reg_address == ADDR_IND_ADDR) begin
        ind_index  <= reg_wdata[11:0];
        ind_select <= reg_wdata[17:16];
      end
    end
  end

  // indirect access to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid  <= '0;
      cfg_req_write  <= 1'b0;
      cfg_req_select <= '0;
      cfg_req_index  <= '0;
      cfg_req_data   <= '0;
      ind_write      <= 1'b0;
      wait_slice     <= '0;
      answer_seen    <= 1'b0;
      answer_data    <= '0;
    end else begin
      cfg_req_valid <= '0;
      if (ind_start) begin
        cfg_req_valid[ind_slice] <= 1'b1;
        cfg_req_write            <= reg_wdata[0];
        cfg_req_select           <= ind_select;
        cfg_req_index            <= ind_local;
        cfg_req_data             <= ind_data;
        ind_write                <= reg_wdata[0];
        wait_slice               <= ind_slice;
      end
      answer_seen <= busy && cfg_rsp_valid[wait_slice];
      answer_data <= cfg_rsp_data[wait_slice];
    end
  end

  // responses, a waiting indirect access is cut off by a slice reset or by leaving ON
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_error <= 1'b0;
      reg_rsp_rdata <= '0;
      ind_data      <= '0;
    end else begin
      reg_rsp_valid <= 1'b0;
      if (busy) begin
        if (slices_reset || !slices_on) begin
          busy          <= 1'b0;
          reg_rsp_valid <= 1'b1;
          reg_rsp_error <= 1'b1;
        end else if (answer_seen) begin
          busy          <= 1'b0;
          reg_rsp_valid <= 1'b1;
          reg_rsp_error <= 1'b0;
          if (!ind_write) begin
            ind_data <= answer_data;
          end
        end
      end else if (accept) begin
        reg_rsp_rdata <= reg_write ? 32'd0 : read_data;
        if (ind_start) begin
          busy <= 1'b1;
        end else begin
          reg_rsp_valid <= 1'b1;
          reg_rsp_error <= write_access && (reg_address == ADDR_IND_CMD);
        end
        if (write_access && reg_address == ADDR_IND_DATA_LO) begin
          ind_data[31:0] <= reg_wdata;
        end
        if (write_access && reg_address == ADDR_IND_DATA_HI) begin
          ind_data[63:32] <= reg_wdata;
        end
      end
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_count      <= '0;
      pop_count        <= '0;
      saturation_count <= '0;
    end else begin
      debit_count      <= debit_count + {31'd0, debit_accepted[0]} + {31'd0, debit_accepted[1]};
      pop_count        <= pop_count + {31'd0, pop_sent[0]} + {31'd0, pop_sent[1]};
      saturation_count <= saturation_count + {30'd0, group_saturations};
    end
  end

endmodule
