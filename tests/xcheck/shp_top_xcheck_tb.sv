`timescale 1ns/100fs

module shp_top_xcheck_tb;

  localparam realtime CORE_HALF = 0.5555;
  localparam realtime FAB_HALF = 1.25;
  localparam realtime REGULATOR_DELAY = 40.0;
  localparam logic [31:0] POWER_CMD = 32'h004;
  localparam logic [31:0] POWER_STATUS = 32'h008;
  localparam logic [2:0] STATE_ON = 3'd4;
  localparam int REPORTED = 20;
  localparam int DEBITS = 32;

  // ports
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         dbt0_valid;
  logic         dbt0_ready;
  logic [11:0]  dbt0_queue;
  logic [3:0]   dbt0_group;
  logic [13:0]  dbt0_length;
  logic         dbt1_valid;
  logic         dbt1_ready;
  logic [11:0]  dbt1_queue;
  logic [3:0]   dbt1_group;
  logic [13:0]  dbt1_length;
  logic         pop0_valid;
  logic [11:0]  pop0_queue;
  logic         pop1_valid;
  logic [11:0]  pop1_queue;
  logic [511:0] rxb_in_data;
  logic [63:0]  rxb_in_strb;
  logic [15:0]  rxb_in_side;
  logic [511:0] rxb_out_data;
  logic [63:0]  rxb_out_strb;
  logic [15:0]  rxb_out_side;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         pwr_req;
  logic         pwr_good;
  logic         scan_enable;
  logic         scan_mode;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  shp_top dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .dbt0_valid   (dbt0_valid),
    .dbt0_ready   (dbt0_ready),
    .dbt0_queue   (dbt0_queue),
    .dbt0_group   (dbt0_group),
    .dbt0_length  (dbt0_length),
    .dbt1_valid   (dbt1_valid),
    .dbt1_ready   (dbt1_ready),
    .dbt1_queue   (dbt1_queue),
    .dbt1_group   (dbt1_group),
    .dbt1_length  (dbt1_length),
    .pop0_valid   (pop0_valid),
    .pop0_queue   (pop0_queue),
    .pop1_valid   (pop1_valid),
    .pop1_queue   (pop1_queue),
    .rxb_in_data  (rxb_in_data),
    .rxb_in_strb  (rxb_in_strb),
    .rxb_in_side  (rxb_in_side),
    .rxb_out_data (rxb_out_data),
    .rxb_out_strb (rxb_out_strb),
    .rxb_out_side (rxb_out_side),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .pwr_req      (pwr_req),
    .pwr_good     (pwr_good),
    .scan_enable  (scan_enable),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // the bench is the only master, so HREADY follows the slave in a data phase
  logic data_phase;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.3;
    forever #FAB_HALF fab_clk = ~fab_clk;
  end

  // unknown values
  localparam int PHASES = 5;
  localparam int IN_RESET = 0;
  localparam int AFTER_RESET = 1;
  localparam int POWER_UP = 2;
  localparam int ON_IDLE = 3;
  localparam int TRAFFIC = 4;

  int    phase;
  int    checks [PHASES];
  int    unknowns;
  string first_unknown;
  bit    failed;
  string failure;

  function automatic string phase_name(int index);
    case (index)
      IN_RESET: return "in reset";
      AFTER_RESET: return "after reset";
      POWER_UP: return "power-up";
      ON_IDLE: return "on, idle";
      default: return "on, traffic";
    endcase
  endfunction

  function automatic void expect_known(string name, logic [1023:0] value);
    int unknown_bits;
    checks[phase]++;
    if (^value !== 1'bx) return;
    unknown_bits = 0;
    for (int i = 0; i < 1024; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown_bits++;
    end
    unknowns++;
    if (unknowns == 1) first_unknown = $sformatf("%s at %0.3f ns (%s)", name, $realtime, phase_name(phase));
    if (unknowns <= REPORTED)
      $display("XCHECK: %s unknown at %0.3f ns (%s), %0d bits", name, $realtime, phase_name(phase), unknown_bits);
  endfunction

  function automatic void fail(string message);
    if (!failed) failure = message;
    failed = 1'b1;
    $display("XCHECK: %s at %0.3f ns", message, $realtime);
  endfunction

  // flat copies of the packed arrays, so that both the source and the elaborated netlist can be probed
  logic [7:0]   slice_clk;
  logic [7:0]   pin_rst_n;
  logic [7:0]   out_dbt_credit;
  logic [7:0]   out_pop_valid;
  logic [71:0]  out_pop_queue;
  logic [127:0] out_pop_due;
  logic [7:0]   out_cfg_valid;
  logic [511:0] out_cfg_data;
  logic [7:0]   out_idle;
  logic [7:0]   out_init_done;

  assign slice_clk      = dut.slice_clk;
  assign pin_rst_n      = dut.pin_rst_n;
  assign out_dbt_credit = dut.out_dbt_credit;
  assign out_pop_valid  = dut.out_pop_valid;
  assign out_pop_queue  = dut.out_pop_queue;
  assign out_pop_due    = dut.out_pop_due;
  assign out_cfg_valid  = dut.out_cfg_valid;
  assign out_cfg_data   = dut.out_cfg_data;
  assign out_idle       = dut.out_idle;
  assign out_init_done  = dut.out_init_done;

  // checks on core_clk, between the edges
  bit core_armed;
  bit bus_armed;
  bit slice_armed;

  always @(negedge core_clk) begin
    if (bus_armed) begin
      expect_known("rxb_out_data", rxb_out_data);
      expect_known("rxb_out_strb", rxb_out_strb);
      expect_known("rxb_out_side", rxb_out_side);
    end

    if (core_armed) begin
      // ports
      expect_known("dbt0_ready", dbt0_ready);
      expect_known("dbt1_ready", dbt1_ready);
      expect_known("pop0_valid", pop0_valid);
      expect_known("pop1_valid", pop1_valid);
      expect_known("pwr_req", pwr_req);
      expect_known("scan_out", scan_out);
      if (pop0_valid === 1'b1) expect_known("pop0_queue", pop0_queue);
      if (pop1_valid === 1'b1) expect_known("pop1_queue", pop1_queue);

      // power controller
      expect_known("power_state", dut.power_state);
      expect_known("power_fault", dut.power_fault);
      expect_known("slices_on", dut.slices_on);
      expect_known("slices_reset", dut.slices_reset);
      expect_known("flush", dut.flush);
      expect_known("slice_clock_enable", dut.slice_clock_enable);
      expect_known("slice_rst_n", dut.slice_rst_n);
      expect_known("input_clamp_enable", dut.input_clamp_enable);
      expect_known("status_clamp_enable", dut.status_clamp_enable);
      expect_known("data_clamp_enable", dut.data_clamp_enable);
      expect_known("pin_rst_n", pin_rst_n);

      // steering, merge and register handshake
      expect_known("debit_enable_next", dut.debit_enable_next);
      expect_known("steer_empty", dut.steer_empty);
      expect_known("merge_empty", dut.merge_empty);
      expect_known("ahb_ack_toggle", dut.ahb_ack_toggle);
      expect_known("reg_valid", dut.reg_valid);
      expect_known("reg_rsp_valid", dut.reg_rsp_valid);
      expect_known("regs_cfg_valid", dut.regs_cfg_valid);

      // slice outputs as the top sees them, after the clamps
      expect_known("slice_dbt_credit", dut.slice_dbt_credit);
      expect_known("slice_pop_valid", dut.slice_pop_valid);
      expect_known("slice_cfg_valid", dut.slice_cfg_valid);
      expect_known("slice_idle", dut.slice_idle);
      expect_known("slice_init_done", dut.slice_init_done);
    end

    // slice outputs before the clamps, once the slice reset is released
    if (slice_armed) begin
      expect_known("out_dbt_credit", out_dbt_credit);
      expect_known("out_pop_valid", out_pop_valid);
      expect_known("out_cfg_valid", out_cfg_valid);
      expect_known("out_idle", out_idle);
      expect_known("out_init_done", out_init_done);
      for (int s = 0; s < 8; s++) begin
        if (out_pop_valid[s] === 1'b1) begin
          expect_known($sformatf("out_pop_queue[%0d]", s), out_pop_queue[9*s +: 9]);
          expect_known($sformatf("out_pop_due[%0d]", s), out_pop_due[16*s +: 16]);
        end
        if (out_cfg_valid[s] === 1'b1) expect_known($sformatf("out_cfg_data[%0d]", s), out_cfg_data[64*s +: 64]);
      end
    end
  end

  // the gated clock is 0 in the low phase whatever the enable, so it is looked at in the high phase
  always @(posedge core_clk) begin
    if (core_armed) begin
      #(CORE_HALF / 2);
      expect_known("slice_clk", slice_clk);
    end
  end

  // checks on fab_clk
  bit fab_armed;

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("ahb_req_toggle", dut.ahb_req_toggle);
    end
  end

  // regulator: pwr_good follows pwr_req after a delay
  always @(pwr_req) begin
    #REGULATOR_DELAY;
    pwr_good = pwr_req === 1'b1;
  end

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input logic [31:0] address, input logic write, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    data_phase = 1'b1;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 1000) begin
      @(negedge fab_clk);
      waited++;
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (waited == 1000) begin
      fail($sformatf("AHB transfer to 0x%03h hangs", address));
      error = 1'b1;
    end else if (!write && error === 1'b0) begin
      expect_known("ahb_hrdata", ahb_hrdata);
    end
    @(negedge fab_clk);
    data_phase = 1'b0;
  endtask

  // debits to unshaped queues of every slice, each of which must come back as one pop
  int pops;

  always @(negedge core_clk) begin
    if (phase == TRAFFIC) pops += (pop0_valid === 1'b1) + (pop1_valid === 1'b1);
  end

  task automatic offer_debits();
    int   offered;
    int   accepted;
    int   cycles;
    logic ready0;
    logic ready1;
    offered = 0;
    accepted = 0;
    cycles = 0;
    @(negedge core_clk);
    while (accepted < DEBITS && cycles < 1000) begin
      ready0 = dbt0_ready;
      ready1 = dbt1_ready;
      if (!dbt0_valid && offered < DEBITS) begin
        dbt0_valid = 1'b1;
        dbt0_queue = 12'((offered % 8) * 512 + 5 * (offered / 8) + 1);
        dbt0_group = 4'(offered);
        dbt0_length = 14'(64 + 8 * offered);
        offered++;
      end
      if (!dbt1_valid && offered < DEBITS) begin
        dbt1_valid = 1'b1;
        dbt1_queue = 12'((offered % 8) * 512 + 5 * (offered / 8) + 1);
        dbt1_group = 4'(offered);
        dbt1_length = 14'(64 + 8 * offered);
        offered++;
      end
      @(negedge core_clk);
      cycles++;
      if (dbt0_valid && ready0 === 1'b1) begin
        dbt0_valid = 1'b0;
        accepted++;
      end
      if (dbt1_valid && ready1 === 1'b1) begin
        dbt1_valid = 1'b0;
        accepted++;
      end
    end
    dbt0_valid = 1'b0;
    dbt1_valid = 1'b0;
    if (accepted < DEBITS) fail($sformatf("%0d of %0d debits accepted in %0d cycles", accepted, DEBITS, cycles));
  endtask

  // run
  logic        error;
  logic [31:0] status;
  int          polls;

  initial begin
    phase = IN_RESET;
    unknowns = 0;
    failed = 1'b0;
    data_phase = 1'b0;
    core_armed = 1'b0;
    fab_armed = 1'b0;
    bus_armed = 1'b0;
    slice_armed = 1'b0;

    // idle inputs, both resets asserted
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pwr_good = 1'b0;
    dbt0_valid = 1'b0;
    dbt0_queue = '0;
    dbt0_group = '0;
    dbt0_length = '0;
    dbt1_valid = 1'b0;
    dbt1_queue = '0;
    dbt1_group = '0;
    dbt1_length = '0;
    rxb_in_data = '0;
    rxb_in_strb = '0;
    rxb_in_side = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // the bus has had two edges of known input
    repeat (3) @(posedge core_clk);
    bus_armed = 1'b1;

    // flops reset synchronously, so both clocks run through the reset
    repeat (8) @(posedge core_clk);
    core_armed = 1'b1;
    repeat (8) @(posedge fab_clk);
    fab_armed = 1'b1;
    repeat (16) @(posedge fab_clk);

    // release apart and off the clock edges
    #0.17;
    fab_rst_n = 1'b1;
    #3.61;
    core_rst_n = 1'b1;
    phase = AFTER_RESET;
    repeat (100) @(posedge core_clk);

    // power-up command, then wait for ON
    phase = POWER_UP;
    ahb_transfer(POWER_CMD, 1'b1, 32'd2, error, status);
    if (error !== 1'b0) fail($sformatf("power-up command ended with hresp %b", error));

    polls = 0;
    status = '0;
    while (!failed && status[2:0] !== STATE_ON && polls < 200) begin
      ahb_transfer(POWER_STATUS, 1'b0, 32'd0, error, status);
      if (error !== 1'b0) fail($sformatf("POWER_STATUS read ended with hresp %b", error));
      polls++;
    end
    if (!failed && status[2:0] !== STATE_ON)
      fail($sformatf("power state %0d after %0d reads of POWER_STATUS, ON expected", status[2:0], polls));
    if (!failed) $display("XCHECK: slices ON after %0d reads of POWER_STATUS, at %0.3f ns", polls, $realtime);

    // idle in ON
    phase = ON_IDLE;
    repeat (200) @(posedge core_clk);
    ahb_transfer(POWER_STATUS, 1'b0, 32'd0, error, status);
    if (!failed && (error !== 1'b0 || status[2:0] !== STATE_ON || status[8] !== 1'b0))
      fail($sformatf("POWER_STATUS 0x%08h with hresp %b in ON", status, error));

    // traffic
    phase = TRAFFIC;
    pops = 0;
    offer_debits();
    repeat (300) @(posedge core_clk);
    if (pops != DEBITS) fail($sformatf("%0d pops for %0d debits", pops, DEBITS));

    for (int p = 0; p < PHASES; p++) $display("XCHECK: %s, %0d checks", phase_name(p), checks[p]);
    if (unknowns > 0) $display("XCHECK FAIL: %0d unknown values, first %s", unknowns, first_unknown);
    else if (failed) $display("XCHECK FAIL: %s", failure);
    else $display("XCHECK PASS");
    $finish;
  end

  // the slice checks start in the cycle after the power controller releases the slice reset
  always @(posedge core_clk) begin
    if (!slice_armed && phase == POWER_UP && pin_rst_n === 8'hff) begin
      slice_armed = 1'b1;
      $display("XCHECK: slice reset released at %0.3f ns", $realtime);
    end
  end

endmodule
