`timescale 1ns / 1ps

// Scan shift on the stitched top netlist, both clocks at the 10 ns shift
// period. Every chain is loaded with a random stream while scan_enable is
// high, and each bit must come out of scan_out after exactly as many edges
// as the chain has flops. Each SDFH inverts (SI to QN), so a chain of odd
// length returns the stream inverted. Chains 0 to 31 run through the slices.
module shp_top_scan_tb;

    localparam int CHAINS = 37;
    localparam int PATTERN = 256;

    logic              core_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    int longest;
    int errors = 0;
    int sent;
    logic [PATTERN-1:0] pattern [CHAINS];
    logic expected;

    shp_top dut (
        .core_clk     (core_clk),
        .fab_clk      (core_clk),
        .core_rst_n   (1'b1),
        .fab_rst_n    (1'b1),
        .dbt0_valid   (1'b0),
        .dbt0_ready   (),
        .dbt0_queue   (12'd0),
        .dbt0_group   (4'd0),
        .dbt0_length  (14'd0),
        .dbt1_valid   (1'b0),
        .dbt1_ready   (),
        .dbt1_queue   (12'd0),
        .dbt1_group   (4'd0),
        .dbt1_length  (14'd0),
        .pop0_valid   (),
        .pop0_queue   (),
        .pop1_valid   (),
        .pop1_queue   (),
        .rxb_in_data  (512'd0),
        .rxb_in_strb  (64'd0),
        .rxb_in_side  (16'd0),
        .rxb_out_data (),
        .rxb_out_strb (),
        .rxb_out_side (),
        .ahb_hsel     (1'b0),
        .ahb_haddr    (32'd0),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd0),
        .ahb_hburst   (3'd0),
        .ahb_hprot    (4'd0),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (1'b1),
        .ahb_hreadyout(),
        .ahb_hresp    (),
        .ahb_hrdata   (),
        .pwr_req      (),
        .pwr_good     (1'b1),
        .scan_enable  (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #5 core_clk = ~core_clk;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), sent)) begin
                $fatal(1, "no +length%0d", chain);
            end
            length[chain] = sent;
            longest = length[chain] > longest ? length[chain] : longest;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(1);
            end
        end

        // shift
        // The pattern goes in first, and random filler follows it out.
        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : $urandom_range(1);
            end
            @(posedge core_clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent = cycle - length[chain] + 1;
                if (sent >= 0 && sent < PATTERN) begin
                    expected = pattern[chain][sent] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 10) begin
                            $display("chain %0d bit %0d: scan_out %b, expected %b", chain, sent, scan_out[chain], expected);
                        end
                        errors++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits shifted through", chain, length[chain], PATTERN);
        end
        if (errors) begin
            $display("SCAN SHIFT FAIL: %0d mismatches", errors);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
