`timescale 1ns/1ps

module shp_powerdown_monitor;

  `include "powerdown_netlist.svh"

  localparam logic [2:0] WAKE = 3'd3;
  localparam logic [2:0] ISOLATE = 3'd6;
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORTED = 10;

  // forced slice outputs
  // The slices are unpowered from the start of the run until the first
  // power-up, and from every entry to ISOLATE until the next.
  bit status_forced;
  bit data_forced;
  bit armed;
  int windows;
  int releases;
  int pops_after;

  task automatic power_off(string event_name);
    force_status();
    force_data();
    status_forced = 1'b1;
    data_forced = 1'b1;
    $display("POWERDOWN: cycle %0d, %s, %0d slice output nets forced unknown", shp_top_tb.cycle, event_name,
             FORCED_NETS);
  endtask

  initial power_off("start");

  always @(power_state) begin
    if (power_state === ISOLATE && !status_forced && !data_forced) begin
      windows++;
      power_off("ISOLATE entered");
    end
  end

  always @(posedge status_open) begin
    if (armed && status_forced && power_state === WAKE) begin
      release_status();
      status_forced = 1'b0;
      $display("POWERDOWN: cycle %0d, status clamps open in WAKE, idle and init_done released", shp_top_tb.cycle);
    end
  end

  always @(posedge data_open) begin
    if (armed && data_forced && !status_forced) begin
      release_data();
      data_forced = 1'b0;
      releases++;
      $display("POWERDOWN: cycle %0d, data clamps open, the other slice outputs released", shp_top_tb.cycle);
    end
  end

  // unknown values
  // A bit still unknown when the checks start is watched from its first known
  // value, so that a flop that nothing has written yet is not taken for a fault.
  localparam int WATCHED = FLOPS + PORT_BITS;
  wire [WATCHED-1:0] watched = {port_state, flop_state};
  logic [WATCHED-1:0] known;
  int    settle;
  int    checks;
  bit    failed;
  string failure;

  initial known = '0;

  always @(posedge shp_top_tb.core_clk) begin
    if (shp_top_tb.core_rst_n !== 1'b1 || shp_top_tb.fab_rst_n !== 1'b1) settle = 0;
    else if (settle < SETTLE_CYCLES) settle++;
    else armed = 1'b1;
  end

  function automatic string watched_name(int index);
    if (index < FLOPS) return {"flop ", flop_name(index)};
    return {"output ", port_name(index - FLOPS)};
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    failure = message;
    $display("POWERDOWN SIM FAIL: %s", message);
    $finish;
  endfunction

  function automatic void check(string clock);
    if (!armed || failed) return;
    checks++;
    if (^(watched & known) === 1'bx)
      for (int index = 0; index < WATCHED; index++)
        if (known[index] && watched[index] !== 1'b0 && watched[index] !== 1'b1) begin
          fail($sformatf("%s unknown at %0.3f ns, cycle %0d, power state %0d, %s low", watched_name(index),
                         $realtime, shp_top_tb.cycle, power_state, clock));
          return;
        end
    if (^watched !== 1'bx) known = '1;
    else
      for (int index = 0; index < WATCHED; index++)
        if (watched[index] === 1'b0 || watched[index] === 1'b1) known[index] = 1'b1;
  endfunction

  always @(negedge shp_top_tb.core_clk) check("core_clk");
  always @(negedge shp_top_tb.fab_clk) check("fab_clk");

  // pops after the power-down, progress
  always @(posedge shp_top_tb.core_clk) begin
    if (windows > 0 && !data_forced && shp_top_tb.pop0_valid === 1'b1) pops_after++;
    if (shp_top_tb.cycle % 1000 == 0) begin
      $display("POWERDOWN: cycle %0d, power state %0d", shp_top_tb.cycle, power_state);
      $fflush;
    end
  end

  // verdict
  final begin
    int unknown;
    unknown = 0;
    for (int index = 0; index < WATCHED; index++)
      if (!known[index]) begin
        unknown++;
        if (unknown <= REPORTED) $display("POWERDOWN: %s never known", watched_name(index));
      end
    $display("POWERDOWN: %0d flops and %0d output bits checked at %0d clock edges, %0d never known",
             FLOPS, PORT_BITS, checks, unknown);
    $display("POWERDOWN: %0d power-downs with the slice outputs forced, %0d power-ups, %0d cycles with pops after it",
             windows, releases, pops_after);
    if (!failed) begin
      if (!shp_top_tb.finished) failure = "the bench did not finish";
      else if (shp_top_tb.failures != 0) failure = $sformatf("%0d bench checks failed", shp_top_tb.failures);
      else if (windows == 0) failure = "the power controller never entered ISOLATE";
      else if (status_forced || data_forced) failure = "the slice outputs were never released";
      else if (pops_after == 0) failure = "no pop after the power-up";
      if (failure != "") $display("POWERDOWN SIM FAIL: %s", failure);
      else $display("POWERDOWN SIM PASS");
    end
  end

endmodule
