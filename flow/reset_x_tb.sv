// ======================================================================
// reset_x_tb.sv  Control outputs of the netlist known after reset
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam int    CHAINS = 9;
    localparam real   CLK_NS = 0.941;
    localparam real   CTRL_CLK_NS = 4.0;
    localparam real   SHIFT_NS = 10.0;
    localparam int    RESET_CYCLES = 16;
    localparam int    RUN_CYCLES = 400;

    // ------------------------------------------------------------ netlist
    logic        clk = 1'b0;
    logic        ctrl_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ctrl_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = '0;
    wire  [8:0]  scan_out;
    wire         re_ready, rpt_valid, rssi_valid, reg_ack;
    wire  [63:0] rpt_data;
    wire  [31:0] rssi_data, reg_rdata;

    rochlitz_ncm dut (
        .clk        (clk),
        .ctrl_clk   (ctrl_clk),
        .rst_n      (rst_n),
        .ctrl_rst_n (ctrl_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .re_valid   (1'b0),
        .re_data    (64'd0),
        .re_tag     (16'd0),
        .re_ready   (re_ready),
        .rpt_valid  (rpt_valid),
        .rpt_data   (rpt_data),
        .rpt_ready  (1'b1),
        .rssi_valid (rssi_valid),
        .rssi_data  (rssi_data),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (12'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    // ------------------------------------------------------------ clocks
    real clk_half = CLK_NS / 2.0;
    real ctrl_half = CTRL_CLK_NS / 2.0;
    bit  clocks_on = 1'b1;

    initial forever begin
        #(clk_half);
        if (clocks_on)
            clk = ~clk;
    end

    initial forever begin
        #(ctrl_half);
        if (clocks_on)
            ctrl_clk = ~ctrl_clk;
    end

    // ------------------------------------------------------------ checks
    // Outputs are read at the falling edge of their clock, from the
    // fourth edge of the reset on, since the reset reaches the port
    // registers through two synchronizer stages.
    int  core_edges;
    int  ctrl_edges;
    int  core_unknown;
    int  ctrl_unknown;
    bit  functional = 1'b1;

    always @(posedge clk) core_edges++;
    always @(posedge ctrl_clk) ctrl_edges++;

    always @(negedge clk) begin
        if (functional && core_edges >= 4 && $isunknown({re_ready, rpt_valid, rssi_valid})) begin
            if (core_unknown < 5)
                $display("%t clk edge %0d: re_ready %b, rpt_valid %b, rssi_valid %b", $realtime, core_edges,
                         re_ready, rpt_valid, rssi_valid);
            core_unknown++;
        end
    end

    always @(negedge ctrl_clk) begin
        if (functional && ctrl_edges >= 4 && $isunknown(reg_ack)) begin
            if (ctrl_unknown < 5)
                $display("%t ctrl_clk edge %0d: reg_ack %b", $realtime, ctrl_edges, reg_ack);
            ctrl_unknown++;
        end
    end

    // ------------------------------------------------------------ sequence
    int length [CHAINS];
    int known_from [CHAINS];
    int scan_unknown [CHAINS];

    initial begin
        int longest;
        int failed;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "chain %0d: no +chain_length_%0d", chain, chain);
            if (length[chain] > longest)
                longest = length[chain];
            known_from[chain] = -1;
        end

        // functional mode: both resets, then idle inputs
        #(RESET_CYCLES * CTRL_CLK_NS);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        #(RUN_CYCLES * CLK_NS);
        functional = 1'b0;
        $display("functional: %0d clk and %0d ctrl_clk edges, %0d and %0d reads with X", core_edges, ctrl_edges,
                 core_unknown, ctrl_unknown);

        // shift mode: scan_in at 0 and both clocks at the shift period
        clocks_on = 1'b0;
        #1.0 {clk, ctrl_clk} = 2'b00;
        scan_en = 1'b1;
        for (int cycle = 0; cycle < longest + 8; cycle++) begin
            #(SHIFT_NS / 2.0 - 1.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain]))
                    known_from[chain] = -1;
                else if (known_from[chain] < 0)
                    known_from[chain] = cycle;
                if (cycle >= length[chain] && $isunknown(scan_out[chain]))
                    scan_unknown[chain]++;
            end
            #1.0 {clk, ctrl_clk} = 2'b11;
            #(SHIFT_NS / 2.0) {clk, ctrl_clk} = 2'b00;
        end

        failed = (core_unknown != 0) + (ctrl_unknown != 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, scan_out known from shift cycle %0d, %0d reads with X after the chain length",
                     chain, length[chain], known_from[chain], scan_unknown[chain]);
            failed += scan_unknown[chain] != 0 || known_from[chain] < 0;
        end
        if (failed != 0) begin
            $display("X FAIL");
            $error("%0d of %0d output groups read X after reset", failed, CHAINS + 2);
        end else begin
            $display("X PASS");
        end
        $finish;
    end

endmodule
