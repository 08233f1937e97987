// ======================================================================
// ncm_port_checks.sv  Port protocol, reset and RSSI latency checks
// ======================================================================

`timescale 1ns/1ps

module ncm_port_checks (
    input  logic        clk,
    input  logic        ctrl_clk,
    input  logic        rst_n,
    input  logic        ctrl_rst_n,

    input  logic        re_valid,
    input  logic [63:0] re_data,
    input  logic [15:0] re_tag,
    input  logic        re_ready,

    input  logic        rpt_valid,
    input  logic [63:0] rpt_data,
    input  logic        rpt_ready,

    input  logic        rssi_valid,

    input  logic        reg_req,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,

    output int          errors,
    output int          rssi_latency_max,
    output int          rssi_words
);

    localparam int RSSI_LATENCY_LIMIT = 7;

    initial begin
        errors           = 0;
        rssi_latency_max = -1;
        rssi_words       = 0;
    end

    task automatic fail(input string text);
        errors = errors + 1;
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endtask

    // ==================================================================
    // Core domain
    // ==================================================================

    // Every check samples at the rising edge and sees the values of the
    // cycle that ends there. The reset window counts edges from the first
    // one that sees rst_n low.
    longint clk_edge       = 0;
    longint core_fall_edge = 0;
    longint core_rise_edge = 0;
    bit     core_low       = 1'b0;
    bit     core_was_reset = 1'b0;
    bit     core_defined   = 1'b0;

    bit          last_rpt_valid = 1'b0;
    bit          last_rpt_ready = 1'b0;
    logic [63:0] last_rpt_data  = '0;
    bit          last_rssi_valid = 1'b0;

    // framing model for the RSSI deadline
    bit         frame_open  = 1'b0;
    logic [1:0] frame_shift = 2'd0;
    int         frame_symbol = 1;
    int         frame_sc     = 0;
    longint     symbol_end_edge[$];
    int         symbol_number[$];

    function automatic bit kept(input int symbol, input int sc, input logic [1:0] shift);
        if (symbol == 2 && sc >= 56 && sc <= 182)
            return 1'b1;
        if (symbol == 2 && sc >= 48 && sc < 192)
            return 1'b0;
        return (sc % 4) == shift;
    endfunction

    task automatic take_re_beat(input logic [15:0] tag, input logic [63:0] data);
        bit in_frame;
        if (tag[15]) begin
            frame_open   = 1'b1;
            frame_shift  = data[7:6];
            frame_symbol = 1;
            frame_sc     = 0;
            return;
        end
        if (!frame_open)
            return;
        in_frame = tag[14:13] == frame_symbol && tag[12:5] == frame_sc
                   && tag[4] == kept(frame_symbol, frame_sc, frame_shift)
                   && tag[3] == (frame_sc == 239)
                   && tag[2] == (frame_symbol == 3 && frame_sc == 239);
        if (!in_frame) begin
            frame_open = 1'b0;
            return;
        end
        if (frame_sc == 239) begin
            symbol_end_edge.push_back(clk_edge);
            symbol_number.push_back(frame_symbol);
            frame_sc     = 0;
            frame_symbol = frame_symbol + 1;
            if (frame_symbol > 3)
                frame_open = 1'b0;
        end else begin
            frame_sc = frame_sc + 1;
        end
    endtask

    always @(posedge clk) begin
        bit in_window;
        bit quiet;
        longint latency;

        clk_edge = clk_edge + 1;

        // reset window
        if (rst_n !== 1'b1) begin
            if (!core_low)
                core_fall_edge = clk_edge;
            core_low       = 1'b1;
            core_was_reset = 1'b1;
        end else if (core_low) begin
            core_low       = 1'b0;
            core_rise_edge = clk_edge;
        end
        if (core_was_reset && clk_edge >= core_fall_edge + 3)
            core_defined = 1'b1;
        in_window = core_was_reset && clk_edge >= core_fall_edge + 3
                    && (core_low || clk_edge <= core_rise_edge + 3);
        quiet = core_was_reset && !core_low && clk_edge > core_rise_edge + 4;

        // handshake outputs 0 through the reset
        if (in_window) begin
            if (re_ready !== 1'b0)
                fail($sformatf("re_ready is %b at clk edge %0d of a core reset (fall at edge %0d), expected 0",
                               re_ready, clk_edge, core_fall_edge));
            if (rpt_valid !== 1'b0)
                fail($sformatf("rpt_valid is %b at clk edge %0d of a core reset (fall at edge %0d), expected 0",
                               rpt_valid, clk_edge, core_fall_edge));
            if (rssi_valid !== 1'b0)
                fail($sformatf("rssi_valid is %b at clk edge %0d of a core reset (fall at edge %0d), expected 0",
                               rssi_valid, clk_edge, core_fall_edge));
        end

        // first beat after a reset transfers at the fifth edge
        if (core_was_reset && !core_low && clk_edge == core_rise_edge + 4 && re_ready !== 1'b1)
            fail($sformatf("re_ready is %b in the cycle before the fifth clk edge after rst_n rose, so the first beat is not taken there",
                           re_ready));

        // no unknown handshake outputs once reset has acted
        if (core_defined && $isunknown({re_ready, rpt_valid, rssi_valid}))
            fail($sformatf("unknown handshake output: re_ready %b, rpt_valid %b, rssi_valid %b",
                           re_ready, rpt_valid, rssi_valid));

        // report beat held until it transfers
        if (quiet && last_rpt_valid && !last_rpt_ready) begin
            if (rpt_valid !== 1'b1)
                fail("rpt_valid fell before the report beat transferred");
            else if (rpt_data !== last_rpt_data)
                fail($sformatf("rpt_data changed from %h to %h before the beat transferred",
                               last_rpt_data, rpt_data));
        end

        // RSSI word one cycle each
        if (quiet && last_rssi_valid && rssi_valid === 1'b1)
            fail("rssi_valid is high for two consecutive cycles");

        // RSSI latency against the framing of the accepted beats
        if (rssi_valid === 1'b1 && core_defined) begin
            rssi_words = rssi_words + 1;
            if (symbol_end_edge.size() != 0) begin
                latency = clk_edge - 1 - symbol_end_edge[0];
                if (latency > rssi_latency_max)
                    rssi_latency_max = int'(latency);
                if (quiet && latency > RSSI_LATENCY_LIMIT)
                    fail($sformatf("RSSI word of symbol %0d came %0d cycles after its last RE (clk edge %0d), limit %0d",
                                   symbol_number[0], latency, symbol_end_edge[0], RSSI_LATENCY_LIMIT));
                void'(symbol_end_edge.pop_front());
                void'(symbol_number.pop_front());
            end else if (quiet) begin
                fail("rssi_valid with no symbol completed in frame");
            end
        end
        if (quiet && symbol_end_edge.size() != 0 && clk_edge - 1 - symbol_end_edge[0] > RSSI_LATENCY_LIMIT) begin
            fail($sformatf("no RSSI word within %0d cycles of the last RE of symbol %0d, accepted at clk edge %0d",
                           RSSI_LATENCY_LIMIT, symbol_number[0], symbol_end_edge[0]));
            void'(symbol_end_edge.pop_front());
            void'(symbol_number.pop_front());
        end

        // a core reset abandons the open capture and the words in flight
        if (core_low) begin
            frame_open = 1'b0;
        end else if (clk_edge == core_rise_edge) begin
            symbol_end_edge.delete();
            symbol_number.delete();
        end
        if (re_valid === 1'b1 && re_ready === 1'b1)
            take_re_beat(re_tag, re_data);

        last_rpt_valid  = rpt_valid === 1'b1;
        last_rpt_ready  = rpt_ready === 1'b1;
        last_rpt_data   = rpt_data;
        last_rssi_valid = rssi_valid === 1'b1;
    end

    // ==================================================================
    // Control domain
    // ==================================================================

    longint ctrl_edge       = 0;
    longint ctrl_fall_edge  = 0;
    longint ctrl_rise_edge  = 0;
    bit     ctrl_low        = 1'b0;
    bit     ctrl_was_reset  = 1'b0;
    bit     ctrl_defined    = 1'b0;

    logic        last_req   = 1'b0;
    logic        last_ack   = 1'b0;
    logic [31:0] last_rdata = '0;

    always @(posedge ctrl_clk) begin
        bit in_window;
        bit quiet;

        ctrl_edge = ctrl_edge + 1;

        // reset window
        if (ctrl_rst_n !== 1'b1) begin
            if (!ctrl_low)
                ctrl_fall_edge = ctrl_edge;
            ctrl_low       = 1'b1;
            ctrl_was_reset = 1'b1;
        end else if (ctrl_low) begin
            ctrl_low       = 1'b0;
            ctrl_rise_edge = ctrl_edge;
        end
        if (ctrl_was_reset && ctrl_edge >= ctrl_fall_edge + 3)
            ctrl_defined = 1'b1;
        in_window = ctrl_was_reset && ctrl_edge >= ctrl_fall_edge + 3
                    && (ctrl_low || ctrl_edge <= ctrl_rise_edge + 3);
        quiet = ctrl_was_reset && !ctrl_low && ctrl_edge > ctrl_rise_edge + 3;

        if (in_window && reg_ack !== 1'b0)
            fail($sformatf("reg_ack is %b at ctrl_clk edge %0d of a control reset (fall at edge %0d), expected 0",
                           reg_ack, ctrl_edge, ctrl_fall_edge));

        if (ctrl_defined && $isunknown(reg_ack))
            fail("reg_ack is unknown");

        // four-phase handshake
        if (quiet) begin
            if (last_ack === 1'b0 && reg_ack === 1'b1 && last_req !== 1'b1)
                fail("reg_ack rose without a register request");
            if (last_ack === 1'b1 && reg_ack === 1'b0 && last_req !== 1'b0)
                fail("reg_ack fell while reg_req was still 1");
            if (last_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== last_rdata)
                fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", last_rdata, reg_rdata));
        end

        last_req   = reg_req;
        last_ack   = reg_ack;
        last_rdata = reg_rdata;
    end

endmodule
