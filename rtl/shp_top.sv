module shp_top (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  input  logic         dbt0_valid,
  output logic         dbt0_ready,
  input  logic [11:0]  dbt0_queue,
  input  logic [3:0]   dbt0_group,
  input  logic [13:0]  dbt0_length,
  input  logic         dbt1_valid,
  output logic         dbt1_ready,
  input  logic [11:0]  dbt1_queue,
  input  logic [3:0]   dbt1_group,
  input  logic [13:0]  dbt1_length,

  output logic         pop0_valid,
  output logic [11:0]  pop0_queue,
  output logic         pop1_valid,
  output logic [11:0]  pop1_queue,

  input  logic [511:0] rxb_in_data,
  input  logic [63:0]  rxb_in_strb,
  input  logic [15:0]  rxb_in_side,
  output logic [511:0] rxb_out_data,
  output logic [63:0]  rxb_out_strb,
  output logic [15:0]  rxb_out_side,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         pwr_req,
  input  logic         pwr_good,

  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // resets
  logic              core_rst_n_sync;
  logic              fab_rst_n_sync;
  logic              fab_rst_n_core;
  logic              core_rst_n_fab;
  logic              core_link_rst_n;
  logic              fab_link_rst_n;

  // bus between the ranks
  logic [511:0]      rxb_mid_data;
  logic [63:0]       rxb_mid_strb;
  logic [15:0]       rxb_mid_side;

  // debits and groups
  logic [1:0]        charge_valid;
  logic [1:0][3:0]   charge_group;
  logic [1:0][13:0]  charge_length;
  logic              steer_empty;
  logic [7:0]        steer_dbt_valid;
  logic [7:0][8:0]   steer_dbt_queue;
  logic [7:0][3:0]   steer_dbt_group;
  logic [7:0][13:0]  steer_dbt_length;
  logic [15:0][31:0] group_tokens;
  logic [15:0][13:0] group_rate;
  logic [15:0][7:0]  group_burst;
  logic [15:0]       group_eligible;
  logic [1:0]        group_saturations;
  logic              group_cfg_write;
  logic [3:0]        group_cfg_index;
  logic [13:0]       group_cfg_rate;
  logic [7:0]        group_cfg_burst;
  logic              group_tokens_write;
  logic [3:0]        group_tokens_index;
  logic [31:0]       group_tokens_value;

  // tick and distribution
  logic [15:0]       tick;
  logic [15:0]       tick_next;
  logic [3:0]        tick_phase;
  logic [7:0][15:0]  dist_tick;
  logic [7:0][15:0]  dist_eligible;

  // pops
  logic [7:0]        merge_pop_credit;
  logic              merge_empty;

  // register access
  logic              ahb_req_toggle;
  logic              ahb_req_write;
  logic [9:0]        ahb_req_address;
  logic [31:0]       ahb_req_wdata;
  logic              ahb_ack_toggle;
  logic              ahb_rsp_error;
  logic [31:0]       ahb_rsp_rdata;
  logic              reg_valid;
  logic              reg_write;
  logic [9:0]        reg_address;
  logic [31:0]       reg_wdata;
  logic              reg_ready;
  logic              reg_rsp_valid;
  logic              reg_rsp_error;
  logic [31:0]       reg_rsp_rdata;
  logic [7:0]        regs_cfg_valid;
  logic              regs_cfg_write;
  logic [1:0]        regs_cfg_select;
  logic [8:0]        regs_cfg_index;
  logic [63:0]       regs_cfg_data;

  // power control
  logic              power_cmd_valid;
  logic [1:0]        power_cmd;
  logic              clear_fault;
  logic              clear_ignored;
  logic [2:0]        power_state;
  logic              power_fault;
  logic              power_ignored;
  logic              pwr_req_status;
  logic              pwr_good_status;
  logic              slices_on;
  logic              debit_enable_next;
  logic              slices_reset;
  logic              flush;
  logic              slice_clock_enable;
  logic              slice_rst_n;
  logic              input_clamp_enable;
  logic              status_clamp_enable;
  logic              data_clamp_enable;

  // slice pins, after the input clamps
  logic [7:0]        slice_clk;
  logic [7:0]        pin_rst_n;
  logic [7:0]        pin_dbt_valid;
  logic [7:0][8:0]   pin_dbt_queue;
  logic [7:0][3:0]   pin_dbt_group;
  logic [7:0][13:0]  pin_dbt_length;
  logic [7:0][15:0]  pin_tick;
  logic [7:0][15:0]  pin_eligible;
  logic [7:0]        pin_pop_credit;
  logic [7:0]        pin_cfg_valid;
  logic [7:0]        pin_cfg_write;
  logic [7:0][1:0]   pin_cfg_select;
  logic [7:0][8:0]   pin_cfg_index;
  logic [7:0][63:0]  pin_cfg_data;
  logic [7:0]        pin_flush;
  logic [7:0]        pin_scan_enable;
  logic [7:0]        pin_scan_mode;
  logic [7:0][3:0]   pin_scan_in;

  // slice outputs, before the output clamps
  logic [7:0]        out_dbt_credit;
  logic [7:0]        out_pop_valid;
  logic [7:0][8:0]   out_pop_queue;
  logic [7:0][15:0]  out_pop_due;
  logic [7:0]        out_cfg_valid;
  logic [7:0][63:0]  out_cfg_data;
  logic [7:0]        out_idle;
  logic [7:0]        out_init_done;
  logic [7:0][3:0]   out_scan_out;

  // slice outputs, after the output clamps
  logic [7:0]        slice_dbt_credit;
  logic [7:0]        slice_pop_valid;
  logic [7:0][8:0]   slice_pop_queue;
  logic [7:0][15:0]  slice_pop_due;
  logic [7:0]        slice_cfg_valid;
  logic [7:0][63:0]  slice_cfg_data;
  logic [7:0]        slice_idle;
  logic [7:0]        slice_init_done;

  // scan chains are stitched after placement, so the slice scan outputs,
  // the top's own scan inputs and the unused AHB fields stop here in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]   slice_scan_out;
  logic [4:0]        scan_in_top;
  logic [19:0]       ahb_haddr_high;
  logic [6:0]        ahb_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out       = '0;
  assign scan_in_top    = scan_in[36:32];
  assign ahb_haddr_high = ahb_haddr[31:12];
  assign ahb_unused     = {ahb_hburst, ahb_hprot};

  // reset synchronizers, each domain's reset also into the other domain
  shp_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n_sync)
  );

  shp_reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_in_n (fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fab_rst_n_sync)
  );

  shp_reset_sync u_fab_reset_to_core (
    .clk      (core_clk),
    .rst_in_n (fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fab_rst_n_core)
  );

  shp_reset_sync u_core_reset_to_fab (
    .clk      (fab_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n_fab)
  );

  // the two halves of the register handshake are reset as one
  assign core_link_rst_n = core_rst_n_sync & fab_rst_n_core;
  assign fab_link_rst_n  = fab_rst_n_sync & core_rst_n_fab;

  // host receive bus
  shp_bus_stage u_bus_stage_w (
    .clk     (core_clk),
    .data_in (rxb_in_data),
    .strb_in (rxb_in_strb),
    .side_in (rxb_in_side),
    .data_out(rxb_mid_data),
    .strb_out(rxb_mid_strb),
    .side_out(rxb_mid_side)
  );

  shp_bus_stage u_bus_stage_e (
    .clk     (core_clk),
    .data_in (rxb_mid_data),
    .strb_in (rxb_mid_strb),
    .side_in (rxb_mid_side),
    .data_out(rxb_out_data),
    .strb_out(rxb_out_strb),
    .side_out(rxb_out_side)
  );

  // debit ports
  shp_debit_steer u_debit_steer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .slices_reset    (slices_reset),
    .enable_next     (debit_enable_next),
    .dbt0_valid      (dbt0_valid),
    .dbt0_queue      (dbt0_queue),
    .dbt0_group      (dbt0_group),
    .dbt0_length     (dbt0_length),
    .dbt0_ready      (dbt0_ready),
    .dbt1_valid      (dbt1_valid),
    .dbt1_queue      (dbt1_queue),
    .dbt1_group      (dbt1_group),
    .dbt1_length     (dbt1_length),
    .dbt1_ready      (dbt1_ready),
    .charge_valid    (charge_valid),
    .charge_group    (charge_group),
    .charge_length   (charge_length),
    .slice_dbt_valid (steer_dbt_valid),
    .slice_dbt_queue (steer_dbt_queue),
    .slice_dbt_group (steer_dbt_group),
    .slice_dbt_length(steer_dbt_length),
    .slice_dbt_credit(slice_dbt_credit),
    .empty           (steer_empty)
  );

  // group buckets
  shp_group_bucket u_group_bucket (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .refill_group (tick_phase),
    .charge_valid (charge_valid),
    .charge_group (charge_group),
    .charge_length(charge_length),
    .cfg_write    (group_cfg_write),
    .cfg_group    (group_cfg_index),
    .cfg_rate     (group_cfg_rate),
    .cfg_burst    (group_cfg_burst),
    .tokens_write (group_tokens_write),
    .tokens_group (group_tokens_index),
    .tokens_value (group_tokens_value),
    .tokens       (group_tokens),
    .rate         (group_rate),
    .burst        (group_burst),
    .eligible     (group_eligible),
    .saturations  (group_saturations)
  );

  // tick and distribution to the slices
  shp_tick u_tick (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .eligible      (group_eligible),
    .tick          (tick),
    .tick_next     (tick_next),
    .phase         (tick_phase),
    .slice_tick    (dist_tick),
    .slice_eligible(dist_eligible)
  );

  // pop merge
  shp_pop_merge u_pop_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .slices_reset    (slices_reset),
    .tick_next       (tick_next),
    .slice_pop_valid (slice_pop_valid),
    .slice_pop_queue (slice_pop_queue),
    .slice_pop_due   (slice_pop_due),
    .slice_pop_credit(merge_pop_credit),
    .pop0_valid      (pop0_valid),
    .pop0_queue      (pop0_queue),
    .pop1_valid      (pop1_valid),
    .pop1_queue      (pop1_queue),
    .empty           (merge_empty)
  );

  // AHB-Lite, fabric half
  shp_ahb_slave u_ahb_slave (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n_sync),
    .link_rst_n   (fab_link_rst_n),
    .scan_mode    (scan_mode),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr[11:0]),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .req_toggle   (ahb_req_toggle),
    .req_write    (ahb_req_write),
    .req_address  (ahb_req_address),
    .req_wdata    (ahb_req_wdata),
    .ack_toggle   (ahb_ack_toggle),
    .rsp_error    (ahb_rsp_error),
    .rsp_rdata    (ahb_rsp_rdata)
  );

  // AHB-Lite, core half
  shp_reg_bridge u_reg_bridge (
    .clk          (core_clk),
    .link_rst_n   (core_link_rst_n),
    .scan_mode    (scan_mode),
    .req_toggle   (ahb_req_toggle),
    .req_write    (ahb_req_write),
    .req_address  (ahb_req_address),
    .req_wdata    (ahb_req_wdata),
    .ack_toggle   (ahb_ack_toggle),
    .rsp_error    (ahb_rsp_error),
    .rsp_rdata    (ahb_rsp_rdata),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_ready    (reg_ready),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_error(reg_rsp_error),
    .reg_rsp_rdata(reg_rsp_rdata)
  );

  // registers
  shp_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_ready         (reg_ready),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_error     (reg_rsp_error),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .power_cmd_valid   (power_cmd_valid),
    .power_cmd         (power_cmd),
    .clear_fault       (clear_fault),
    .clear_ignored     (clear_ignored),
    .power_state       (power_state),
    .fault             (power_fault),
    .ignored           (power_ignored),
    .pwr_req           (pwr_req_status),
    .pwr_good          (pwr_good_status),
    .slices_on         (slices_on),
    .slices_reset      (slices_reset),
    .tick              (tick),
    .group_cfg_write   (group_cfg_write),
    .group_cfg_index   (group_cfg_index),
    .group_cfg_rate    (group_cfg_rate),
    .group_cfg_burst   (group_cfg_burst),
    .group_tokens_write(group_tokens_write),
    .group_tokens_index(group_tokens_index),
    .group_tokens_value(group_tokens_value),
    .group_tokens      (group_tokens),
    .group_rate        (group_rate),
    .group_burst       (group_burst),
    .debit_accepted    (charge_valid),
    .pop_sent          ({pop1_valid, pop0_valid}),
    .group_saturations (group_saturations),
    .cfg_req_valid     (regs_cfg_valid),
    .cfg_req_write     (regs_cfg_write),
    .cfg_req_select    (regs_cfg_select),
    .cfg_req_index     (regs_cfg_index),
    .cfg_req_data      (regs_cfg_data),
    .cfg_rsp_valid     (slice_cfg_valid),
    .cfg_rsp_data      (slice_cfg_data)
  );

  // power controller
  shp_power_ctrl u_power_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .pwr_good           (pwr_good),
    .pwr_req            (pwr_req),
    .cmd_valid          (power_cmd_valid),
    .cmd                (power_cmd),
    .clear_fault        (clear_fault),
    .clear_ignored      (clear_ignored),
    .state_code         (power_state),
    .fault              (power_fault),
    .ignored            (power_ignored),
    .pwr_req_status     (pwr_req_status),
    .pwr_good_status    (pwr_good_status),
    .steer_empty        (steer_empty),
    .merge_empty        (merge_empty),
    .slice_idle         (slice_idle),
    .slice_init_done    (slice_init_done),
    .slices_on          (slices_on),
    .debit_enable_next  (debit_enable_next),
    .slices_reset       (slices_reset),
    .flush              (flush),
    .slice_clock_enable (slice_clock_enable),
    .slice_rst_n        (slice_rst_n),
    .input_clamp_enable (input_clamp_enable),
    .status_clamp_enable(status_clamp_enable),
    .data_clamp_enable  (data_clamp_enable)
  );

  // slice 0
  shp_clock_gate u_clock_gate_0 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[0])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_0 (
    .data_in ({slice_rst_n, steer_dbt_valid[0], steer_dbt_queue[0], steer_dbt_group[0],
               steer_dbt_length[0], dist_tick[0], dist_eligible[0], merge_pop_credit[0],
               regs_cfg_valid[0], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[3:0]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[0], pin_dbt_valid[0], pin_dbt_queue[0], pin_dbt_group[0],
               pin_dbt_length[0], pin_tick[0], pin_eligible[0], pin_pop_credit[0],
               pin_cfg_valid[0], pin_cfg_write[0], pin_cfg_select[0], pin_cfg_index[0], pin_cfg_data[0],
               pin_flush[0], pin_scan_enable[0], pin_scan_mode[0], pin_scan_in[0]})
  );

  shp_slice u_slice_0 (
    .core_clk      (slice_clk[0]),
    .rst_n         (pin_rst_n[0]),
    .dbt_valid     (pin_dbt_valid[0]),
    .dbt_queue     (pin_dbt_queue[0]),
    .dbt_group     (pin_dbt_group[0]),
    .dbt_length    (pin_dbt_length[0]),
    .dbt_credit    (out_dbt_credit[0]),
    .tick_now      (pin_tick[0]),
    .grp_eligible  (pin_eligible[0]),
    .pop_valid     (out_pop_valid[0]),
    .pop_queue     (out_pop_queue[0]),
    .pop_due       (out_pop_due[0]),
    .pop_credit    (pin_pop_credit[0]),
    .cfg_req_valid (pin_cfg_valid[0]),
    .cfg_req_write (pin_cfg_write[0]),
    .cfg_req_select(pin_cfg_select[0]),
    .cfg_req_index (pin_cfg_index[0]),
    .cfg_req_data  (pin_cfg_data[0]),
    .cfg_rsp_valid (out_cfg_valid[0]),
    .cfg_rsp_data  (out_cfg_data[0]),
    .flush         (pin_flush[0]),
    .idle          (out_idle[0]),
    .init_done     (out_init_done[0]),
    .scan_enable   (pin_scan_enable[0]),
    .scan_mode     (pin_scan_mode[0]),
    .scan_in       (pin_scan_in[0]),
    .scan_out      (out_scan_out[0])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_0 (
    .data_in ({out_dbt_credit[0], out_pop_valid[0], out_pop_queue[0], out_pop_due[0],
               out_cfg_valid[0], out_cfg_data[0], out_scan_out[0]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[0], slice_pop_valid[0], slice_pop_queue[0], slice_pop_due[0],
               slice_cfg_valid[0], slice_cfg_data[0], slice_scan_out[0]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_0 (
    .data_in ({out_idle[0], out_init_done[0]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[0], slice_init_done[0]})
  );

  // slice 1
  shp_clock_gate u_clock_gate_1 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[1])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_1 (
    .data_in ({slice_rst_n, steer_dbt_valid[1], steer_dbt_queue[1], steer_dbt_group[1],
               steer_dbt_length[1], dist_tick[1], dist_eligible[1], merge_pop_credit[1],
               regs_cfg_valid[1], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[7:4]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[1], pin_dbt_valid[1], pin_dbt_queue[1], pin_dbt_group[1],
               pin_dbt_length[1], pin_tick[1], pin_eligible[1], pin_pop_credit[1],
               pin_cfg_valid[1], pin_cfg_write[1], pin_cfg_select[1], pin_cfg_index[1], pin_cfg_data[1],
               pin_flush[1], pin_scan_enable[1], pin_scan_mode[1], pin_scan_in[1]})
  );

  shp_slice u_slice_1 (
    .core_clk      (slice_clk[1]),
    .rst_n         (pin_rst_n[1]),
    .dbt_valid     (pin_dbt_valid[1]),
    .dbt_queue     (pin_dbt_queue[1]),
    .dbt_group     (pin_dbt_group[1]),
    .dbt_length    (pin_dbt_length[1]),
    .dbt_credit    (out_dbt_credit[1]),
    .tick_now      (pin_tick[1]),
    .grp_eligible  (pin_eligible[1]),
    .pop_valid     (out_pop_valid[1]),
    .pop_queue     (out_pop_queue[1]),
    .pop_due       (out_pop_due[1]),
    .pop_credit    (pin_pop_credit[1]),
    .cfg_req_valid (pin_cfg_valid[1]),
    .cfg_req_write (pin_cfg_write[1]),
    .cfg_req_select(pin_cfg_select[1]),
    .cfg_req_index (pin_cfg_index[1]),
    .cfg_req_data  (pin_cfg_data[1]),
    .cfg_rsp_valid (out_cfg_valid[1]),
    .cfg_rsp_data  (out_cfg_data[1]),
    .flush         (pin_flush[1]),
    .idle          (out_idle[1]),
    .init_done     (out_init_done[1]),
    .scan_enable   (pin_scan_enable[1]),
    .scan_mode     (pin_scan_mode[1]),
    .scan_in       (pin_scan_in[1]),
    .scan_out      (out_scan_out[1])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_1 (
    .data_in ({out_dbt_credit[1], out_pop_valid[1], out_pop_queue[1], out_pop_due[1],
               out_cfg_valid[1], out_cfg_data[1], out_scan_out[1]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[1], slice_pop_valid[1], slice_pop_queue[1], slice_pop_due[1],
               slice_cfg_valid[1], slice_cfg_data[1], slice_scan_out[1]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_1 (
    .data_in ({out_idle[1], out_init_done[1]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[1], slice_init_done[1]})
  );

  // slice 2
  shp_clock_gate u_clock_gate_2 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[2])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_2 (
    .data_in ({slice_rst_n, steer_dbt_valid[2], steer_dbt_queue[2], steer_dbt_group[2],
               steer_dbt_length[2], dist_tick[2], dist_eligible[2], merge_pop_credit[2],
               regs_cfg_valid[2], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[11:8]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[2], pin_dbt_valid[2], pin_dbt_queue[2], pin_dbt_group[2],
               pin_dbt_length[2], pin_tick[2], pin_eligible[2], pin_pop_credit[2],
               pin_cfg_valid[2], pin_cfg_write[2], pin_cfg_select[2], pin_cfg_index[2], pin_cfg_data[2],
               pin_flush[2], pin_scan_enable[2], pin_scan_mode[2], pin_scan_in[2]})
  );

  shp_slice u_slice_2 (
    .core_clk      (slice_clk[2]),
    .rst_n         (pin_rst_n[2]),
    .dbt_valid     (pin_dbt_valid[2]),
    .dbt_queue     (pin_dbt_queue[2]),
    .dbt_group     (pin_dbt_group[2]),
    .dbt_length    (pin_dbt_length[2]),
    .dbt_credit    (out_dbt_credit[2]),
    .tick_now      (pin_tick[2]),
    .grp_eligible  (pin_eligible[2]),
    .pop_valid     (out_pop_valid[2]),
    .pop_queue     (out_pop_queue[2]),
    .pop_due       (out_pop_due[2]),
    .pop_credit    (pin_pop_credit[2]),
    .cfg_req_valid (pin_cfg_valid[2]),
    .cfg_req_write (pin_cfg_write[2]),
    .cfg_req_select(pin_cfg_select[2]),
    .cfg_req_index (pin_cfg_index[2]),
    .cfg_req_data  (pin_cfg_data[2]),
    .cfg_rsp_valid (out_cfg_valid[2]),
    .cfg_rsp_data  (out_cfg_data[2]),
    .flush         (pin_flush[2]),
    .idle          (out_idle[2]),
    .init_done     (out_init_done[2]),
    .scan_enable   (pin_scan_enable[2]),
    .scan_mode     (pin_scan_mode[2]),
    .scan_in       (pin_scan_in[2]),
    .scan_out      (out_scan_out[2])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_2 (
    .data_in ({out_dbt_credit[2], out_pop_valid[2], out_pop_queue[2], out_pop_due[2],
               out_cfg_valid[2], out_cfg_data[2], out_scan_out[2]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[2], slice_pop_valid[2], slice_pop_queue[2], slice_pop_due[2],
               slice_cfg_valid[2], slice_cfg_data[2], slice_scan_out[2]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_2 (
    .data_in ({out_idle[2], out_init_done[2]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[2], slice_init_done[2]})
  );

  // slice 3
  shp_clock_gate u_clock_gate_3 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[3])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_3 (
    .data_in ({slice_rst_n, steer_dbt_valid[3], steer_dbt_queue[3], steer_dbt_group[3],
               steer_dbt_length[3], dist_tick[3], dist_eligible[3], merge_pop_credit[3],
               regs_cfg_valid[3], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[15:12]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[3], pin_dbt_valid[3], pin_dbt_queue[3], pin_dbt_group[3],
               pin_dbt_length[3], pin_tick[3], pin_eligible[3], pin_pop_credit[3],
               pin_cfg_valid[3], pin_cfg_write[3], pin_cfg_select[3], pin_cfg_index[3], pin_cfg_data[3],
               pin_flush[3], pin_scan_enable[3], pin_scan_mode[3], pin_scan_in[3]})
  );

  shp_slice u_slice_3 (
    .core_clk      (slice_clk[3]),
    .rst_n         (pin_rst_n[3]),
    .dbt_valid     (pin_dbt_valid[3]),
    .dbt_queue     (pin_dbt_queue[3]),
    .dbt_group     (pin_dbt_group[3]),
    .dbt_length    (pin_dbt_length[3]),
    .dbt_credit    (out_dbt_credit[3]),
    .tick_now      (pin_tick[3]),
    .grp_eligible  (pin_eligible[3]),
    .pop_valid     (out_pop_valid[3]),
    .pop_queue     (out_pop_queue[3]),
    .pop_due       (out_pop_due[3]),
    .pop_credit    (pin_pop_credit[3]),
    .cfg_req_valid (pin_cfg_valid[3]),
    .cfg_req_write (pin_cfg_write[3]),
    .cfg_req_select(pin_cfg_select[3]),
    .cfg_req_index (pin_cfg_index[3]),
    .cfg_req_data  (pin_cfg_data[3]),
    .cfg_rsp_valid (out_cfg_valid[3]),
    .cfg_rsp_data  (out_cfg_data[3]),
    .flush         (pin_flush[3]),
    .idle          (out_idle[3]),
    .init_done     (out_init_done[3]),
    .scan_enable   (pin_scan_enable[3]),
    .scan_mode     (pin_scan_mode[3]),
    .scan_in       (pin_scan_in[3]),
    .scan_out      (out_scan_out[3])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_3 (
    .data_in ({out_dbt_credit[3], out_pop_valid[3], out_pop_queue[3], out_pop_due[3],
               out_cfg_valid[3], out_cfg_data[3], out_scan_out[3]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[3], slice_pop_valid[3], slice_pop_queue[3], slice_pop_due[3],
               slice_cfg_valid[3], slice_cfg_data[3], slice_scan_out[3]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_3 (
    .data_in ({out_idle[3], out_init_done[3]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[3], slice_init_done[3]})
  );

  // slice 4
  shp_clock_gate u_clock_gate_4 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[4])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_4 (
    .data_in ({slice_rst_n, steer_dbt_valid[4], steer_dbt_queue[4], steer_dbt_group[4],
               steer_dbt_length[4], dist_tick[4], dist_eligible[4], merge_pop_credit[4],
               regs_cfg_valid[4], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[19:16]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[4], pin_dbt_valid[4], pin_dbt_queue[4], pin_dbt_group[4],
               pin_dbt_length[4], pin_tick[4], pin_eligible[4], pin_pop_credit[4],
               pin_cfg_valid[4], pin_cfg_write[4], pin_cfg_select[4], pin_cfg_index[4], pin_cfg_data[4],
               pin_flush[4], pin_scan_enable[4], pin_scan_mode[4], pin_scan_in[4]})
  );

  shp_slice u_slice_4 (
    .core_clk      (slice_clk[4]),
    .rst_n         (pin_rst_n[4]),
    .dbt_valid     (pin_dbt_valid[4]),
    .dbt_queue     (pin_dbt_queue[4]),
    .dbt_group     (pin_dbt_group[4]),
    .dbt_length    (pin_dbt_length[4]),
    .dbt_credit    (out_dbt_credit[4]),
    .tick_now      (pin_tick[4]),
    .grp_eligible  (pin_eligible[4]),
    .pop_valid     (out_pop_valid[4]),
    .pop_queue     (out_pop_queue[4]),
    .pop_due       (out_pop_due[4]),
    .pop_credit    (pin_pop_credit[4]),
    .cfg_req_valid (pin_cfg_valid[4]),
    .cfg_req_write (pin_cfg_write[4]),
    .cfg_req_select(pin_cfg_select[4]),
    .cfg_req_index (pin_cfg_index[4]),
    .cfg_req_data  (pin_cfg_data[4]),
    .cfg_rsp_valid (out_cfg_valid[4]),
    .cfg_rsp_data  (out_cfg_data[4]),
    .flush         (pin_flush[4]),
    .idle          (out_idle[4]),
    .init_done     (out_init_done[4]),
    .scan_enable   (pin_scan_enable[4]),
    .scan_mode     (pin_scan_mode[4]),
    .scan_in       (pin_scan_in[4]),
    .scan_out      (out_scan_out[4])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_4 (
    .data_in ({out_dbt_credit[4], out_pop_valid[4], out_pop_queue[4], out_pop_due[4],
               out_cfg_valid[4], out_cfg_data[4], out_scan_out[4]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[4], slice_pop_valid[4], slice_pop_queue[4], slice_pop_due[4],
               slice_cfg_valid[4], slice_cfg_data[4], slice_scan_out[4]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_4 (
    .data_in ({out_idle[4], out_init_done[4]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[4], slice_init_done[4]})
  );

  // slice 5
  shp_clock_gate u_clock_gate_5 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[5])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_5 (
    .data_in ({slice_rst_n, steer_dbt_valid[5], steer_dbt_queue[5], steer_dbt_group[5],
               steer_dbt_length[5], dist_tick[5], dist_eligible[5], merge_pop_credit[5],
               regs_cfg_valid[5], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[23:20]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[5], pin_dbt_valid[5], pin_dbt_queue[5], pin_dbt_group[5],
               pin_dbt_length[5], pin_tick[5], pin_eligible[5], pin_pop_credit[5],
               pin_cfg_valid[5], pin_cfg_write[5], pin_cfg_select[5], pin_cfg_index[5], pin_cfg_data[5],
               pin_flush[5], pin_scan_enable[5], pin_scan_mode[5], pin_scan_in[5]})
  );

  shp_slice u_slice_5 (
    .core_clk      (slice_clk[5]),
    .rst_n         (pin_rst_n[5]),
    .dbt_valid     (pin_dbt_valid[5]),
    .dbt_queue     (pin_dbt_queue[5]),
    .dbt_group     (pin_dbt_group[5]),
    .dbt_length    (pin_dbt_length[5]),
    .dbt_credit    (out_dbt_credit[5]),
    .tick_now      (pin_tick[5]),
    .grp_eligible  (pin_eligible[5]),
    .pop_valid     (out_pop_valid[5]),
    .pop_queue     (out_pop_queue[5]),
    .pop_due       (out_pop_due[5]),
    .pop_credit    (pin_pop_credit[5]),
    .cfg_req_valid (pin_cfg_valid[5]),
    .cfg_req_write (pin_cfg_write[5]),
    .cfg_req_select(pin_cfg_select[5]),
    .cfg_req_index (pin_cfg_index[5]),
    .cfg_req_data  (pin_cfg_data[5]),
    .cfg_rsp_valid (out_cfg_valid[5]),
    .cfg_rsp_data  (out_cfg_data[5]),
    .flush         (pin_flush[5]),
    .idle          (out_idle[5]),
    .init_done     (out_init_done[5]),
    .scan_enable   (pin_scan_enable[5]),
    .scan_mode     (pin_scan_mode[5]),
    .scan_in       (pin_scan_in[5]),
    .scan_out      (out_scan_out[5])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_5 (
    .data_in ({out_dbt_credit[5], out_pop_valid[5], out_pop_queue[5], out_pop_due[5],
               out_cfg_valid[5], out_cfg_data[5], out_scan_out[5]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[5], slice_pop_valid[5], slice_pop_queue[5], slice_pop_due[5],
               slice_cfg_valid[5], slice_cfg_data[5], slice_scan_out[5]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_5 (
    .data_in ({out_idle[5], out_init_done[5]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[5], slice_init_done[5]})
  );

  // slice 6
  shp_clock_gate u_clock_gate_6 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[6])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_6 (
    .data_in ({slice_rst_n, steer_dbt_valid[6], steer_dbt_queue[6], steer_dbt_group[6],
               steer_dbt_length[6], dist_tick[6], dist_eligible[6], merge_pop_credit[6],
               regs_cfg_valid[6], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[27:24]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[6], pin_dbt_valid[6], pin_dbt_queue[6], pin_dbt_group[6],
               pin_dbt_length[6], pin_tick[6], pin_eligible[6], pin_pop_credit[6],
               pin_cfg_valid[6], pin_cfg_write[6], pin_cfg_select[6], pin_cfg_index[6], pin_cfg_data[6],
               pin_flush[6], pin_scan_enable[6], pin_scan_mode[6], pin_scan_in[6]})
  );

  shp_slice u_slice_6 (
    .core_clk      (slice_clk[6]),
    .rst_n         (pin_rst_n[6]),
    .dbt_valid     (pin_dbt_valid[6]),
    .dbt_queue     (pin_dbt_queue[6]),
    .dbt_group     (pin_dbt_group[6]),
    .dbt_length    (pin_dbt_length[6]),
    .dbt_credit    (out_dbt_credit[6]),
    .tick_now      (pin_tick[6]),
    .grp_eligible  (pin_eligible[6]),
    .pop_valid     (out_pop_valid[6]),
    .pop_queue     (out_pop_queue[6]),
    .pop_due       (out_pop_due[6]),
    .pop_credit    (pin_pop_credit[6]),
    .cfg_req_valid (pin_cfg_valid[6]),
    .cfg_req_write (pin_cfg_write[6]),
    .cfg_req_select(pin_cfg_select[6]),
    .cfg_req_index (pin_cfg_index[6]),
    .cfg_req_data  (pin_cfg_data[6]),
    .cfg_rsp_valid (out_cfg_valid[6]),
    .cfg_rsp_data  (out_cfg_data[6]),
    .flush         (pin_flush[6]),
    .idle          (out_idle[6]),
    .init_done     (out_init_done[6]),
    .scan_enable   (pin_scan_enable[6]),
    .scan_mode     (pin_scan_mode[6]),
    .scan_in       (pin_scan_in[6]),
    .scan_out      (out_scan_out[6])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_6 (
    .data_in ({out_dbt_credit[6], out_pop_valid[6], out_pop_queue[6], out_pop_due[6],
               out_cfg_valid[6], out_cfg_data[6], out_scan_out[6]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[6], slice_pop_valid[6], slice_pop_queue[6], slice_pop_due[6],
               slice_cfg_valid[6], slice_cfg_data[6], slice_scan_out[6]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_6 (
    .data_in ({out_idle[6], out_init_done[6]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[6], slice_init_done[6]})
  );

  // slice 7
  shp_clock_gate u_clock_gate_7 (
    .clk        (core_clk),
    .enable     (slice_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (slice_clk[7])
  );

  shp_clamp #(.WIDTH(146)) u_clamp_in_7 (
    .data_in ({slice_rst_n, steer_dbt_valid[7], steer_dbt_queue[7], steer_dbt_group[7],
               steer_dbt_length[7], dist_tick[7], dist_eligible[7], merge_pop_credit[7],
               regs_cfg_valid[7], regs_cfg_write, regs_cfg_select, regs_cfg_index, regs_cfg_data,
               flush, scan_enable, scan_mode, scan_in[31:28]}),
    .enable  (input_clamp_enable),
    .data_out({pin_rst_n[7], pin_dbt_valid[7], pin_dbt_queue[7], pin_dbt_group[7],
               pin_dbt_length[7], pin_tick[7], pin_eligible[7], pin_pop_credit[7],
               pin_cfg_valid[7], pin_cfg_write[7], pin_cfg_select[7], pin_cfg_index[7], pin_cfg_data[7],
               pin_flush[7], pin_scan_enable[7], pin_scan_mode[7], pin_scan_in[7]})
  );

  shp_slice u_slice_7 (
    .core_clk      (slice_clk[7]),
    .rst_n         (pin_rst_n[7]),
    .dbt_valid     (pin_dbt_valid[7]),
    .dbt_queue     (pin_dbt_queue[7]),
    .dbt_group     (pin_dbt_group[7]),
    .dbt_length    (pin_dbt_length[7]),
    .dbt_credit    (out_dbt_credit[7]),
    .tick_now      (pin_tick[7]),
    .grp_eligible  (pin_eligible[7]),
    .pop_valid     (out_pop_valid[7]),
    .pop_queue     (out_pop_queue[7]),
    .pop_due       (out_pop_due[7]),
    .pop_credit    (pin_pop_credit[7]),
    .cfg_req_valid (pin_cfg_valid[7]),
    .cfg_req_write (pin_cfg_write[7]),
    .cfg_req_select(pin_cfg_select[7]),
    .cfg_req_index (pin_cfg_index[7]),
    .cfg_req_data  (pin_cfg_data[7]),
    .cfg_rsp_valid (out_cfg_valid[7]),
    .cfg_rsp_data  (out_cfg_data[7]),
    .flush         (pin_flush[7]),
    .idle          (out_idle[7]),
    .init_done     (out_init_done[7]),
    .scan_enable   (pin_scan_enable[7]),
    .scan_mode     (pin_scan_mode[7]),
    .scan_in       (pin_scan_in[7]),
    .scan_out      (out_scan_out[7])
  );

  shp_clamp #(.WIDTH(96)) u_clamp_out_7 (
    .data_in ({out_dbt_credit[7], out_pop_valid[7], out_pop_queue[7], out_pop_due[7],
               out_cfg_valid[7], out_cfg_data[7], out_scan_out[7]}),
    .enable  (data_clamp_enable),
    .data_out({slice_dbt_credit[7], slice_pop_valid[7], slice_pop_queue[7], slice_pop_due[7],
               slice_cfg_valid[7], slice_cfg_data[7], slice_scan_out[7]})
  );

  shp_clamp #(.WIDTH(2)) u_clamp_status_7 (
    .data_in ({out_idle[7], out_init_done[7]}),
    .enable  (status_clamp_enable),
    .data_out({slice_idle[7], slice_init_done[7]})
  );

endmodule
