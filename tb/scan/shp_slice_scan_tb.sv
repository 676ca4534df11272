`timescale 1ns / 1ps

// Scan shift on the stitched slice netlist. Every chain is loaded with a
// random stream while scan_enable is high, and each bit must come out of
// scan_out after exactly as many edges as the chain has flops. Each SDFH
// inverts (SI to QN), so a chain of odd length returns the stream inverted.
module shp_slice_scan_tb;

    localparam int CHAINS = 4;
    localparam int PATTERN = 256;

    logic             core_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int length [CHAINS];
    int longest;
    int errors = 0;
    int sent;
    logic [PATTERN-1:0] pattern [CHAINS];
    logic expected;

    shp_slice dut (
        .core_clk       (core_clk),
        .rst_n          (1'b0),
        .dbt_valid      (1'b0),
        .dbt_queue      (9'd0),
        .dbt_group      (4'd0),
        .dbt_length     (14'd0),
        .dbt_credit     (),
        .tick_now       (16'd0),
        .grp_eligible   (16'd0),
        .pop_valid      (),
        .pop_queue      (),
        .pop_due        (),
        .pop_credit     (1'b0),
        .cfg_req_valid  (1'b0),
        .cfg_req_write  (1'b0),
        .cfg_req_select (2'd0),
        .cfg_req_index  (9'd0),
        .cfg_req_data   (64'd0),
        .cfg_rsp_valid  (),
        .cfg_rsp_data   (),
        .flush          (1'b0),
        .idle           (),
        .init_done      (),
        .scan_enable    (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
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
