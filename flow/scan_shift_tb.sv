// ======================================================================
// scan_shift_tb.sv  Shift test of every scan chain in the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int RANDOM_BITS = 256;

    // ------------------------------------------------------------ netlist
    logic        clk = 1'b0;
    logic        ctrl_clk = 1'b0;
    logic        scan_en = 1'b1;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    wire         re_ready, rpt_valid, rssi_valid, reg_ack;
    wire  [63:0] rpt_data;
    wire  [31:0] rssi_data, reg_rdata;

    rochlitz_ncm dut (
        .clk        (clk),
        .ctrl_clk   (ctrl_clk),
        .rst_n      (1'b1),
        .ctrl_rst_n (1'b1),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .re_valid   (1'b0),
        .re_data    (64'd0),
        .re_tag     (16'd0),
        .re_ready   (re_ready),
        .rpt_valid  (rpt_valid),
        .rpt_data   (rpt_data),
        .rpt_ready  (1'b0),
        .rssi_valid (rssi_valid),
        .rssi_data  (rssi_data),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (12'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    // ------------------------------------------------------------ chains
    int length [CHAINS];
    bit invert [CHAINS];
    int longest;
    int cycles;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value) || length[chain] < 1)
                $fatal(1, "chain %0d: no +chain_length_%0d and +chain_invert_%0d", chain, chain, chain);
            invert[chain] = value[0];
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = 2 * longest + RANDOM_BITS;
    end

    // ------------------------------------------------------------ pattern
    // Alternating bits over the longest chain, then a walking one over
    // it, then pseudo-random bits.  Each chain takes another phase and
    // seed, so that crossed chains differ.
    function automatic bit pattern(int chain, int cycle);
        bit [31:0] state;
        if (cycle < longest)
            return bit'((cycle + chain) & 1);
        if (cycle < 2 * longest)
            return cycle == longest + 3 * chain + 1;
        state = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9 + 32'(cycle) * 32'h85eb_ca6b;
        state = state ^ (state >> 15);
        state = state * 32'h2c1b_3c6d;
        state = state ^ (state >> 12);
        return state[7];
    endfunction

    // ------------------------------------------------------------ shift
    // Both clocks run at the shift period of 10 ns.  scan_in is set and
    // scan_out is read while the clocks are low, one edge per cycle.
    int mismatches [CHAINS];
    int checked [CHAINS];

    initial begin
        int failed;
        #0;
        $display("scan shift: %0d cycles, longest chain %0d flops", cycles, longest);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, cycle);
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    bit expected;
                    expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 5)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        mismatches[chain]++;
                    end
                end
            end
            #1 {clk, ctrl_clk} = 2'b11;
            #5 {clk, ctrl_clk} = 2'b00;
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, scan_out %s, %0d bits checked, %0d wrong", chain, length[chain],
                     invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < longest)
                failed++;
        end
        if (failed != 0) begin
            $display("SCAN FAIL");
            $error("%0d of %0d chains failed the shift test", failed, CHAINS);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
