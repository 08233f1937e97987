// ======================================================================
// ncm_filter.sv  Measurements, layer-1 filter and record beats
// ======================================================================

module ncm_filter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // period end from the accumulator
    input  logic         fin_valid,
    output logic         fin_ready,
    input  logic [4:0]   fin_entry,
    input  logic [9:0]   fin_pci,
    input  logic [2:0]   fin_carrier,
    input  logic [2:0]   fin_beam,
    input  logic         fin_sat,
    input  logic [4:0]   fin_count,
    input  logic [31:0]  fin_s,
    input  logic [31:0]  fin_d,
    input  logic [31:0]  fin_n,
    input  logic [31:0]  fin_r,

    // configuration
    input  logic [3:0]   filter_k,

    // cell-list commit
    input  logic         cl_clear,
    input  logic [4:0]   cl_clear_entry,

    // order reads from the scheduler
    input  logic         ord_req,
    input  logic [7:0]   ord_addr,
    output logic         ord_gnt,
    output logic         ord_valid,
    output logic [15:0]  ord_rsrp,
    output logic         ord_fvalid,

    // record beats to the report queue
    output logic         beat_valid,
    output logic [63:0]  beat_data,
    input  logic         queue_room
);

    // round(65536 / C), entry 0 unused
    localparam logic [16:0] RECIP [32] = '{
        17'd0,     17'd65536, 17'd32768, 17'd21845, 17'd16384, 17'd13107, 17'd10923, 17'd9362,
        17'd8192,  17'd7282,  17'd6554,  17'd5958,  17'd5461,  17'd5041,  17'd4681,  17'd4369,
        17'd4096,  17'd3855,  17'd3641,  17'd3449,  17'd3277,  17'd3121,  17'd2979,  17'd2849,
        17'd2731,  17'd2621,  17'd2521,  17'd2427,  17'd2341,  17'd2260,  17'd2185,  17'd2114
    };

    // ==================================================================
    // Sequence
    // ==================================================================

    // step counts cycles from the intake:
    //   0 to 2    operands S + D, R and N enter the multiplier
    //   2 to 4    log of each product
    //   5 to 10   measurement, difference and update of the four values
    //   11        wait for queue_room, then beat 0 and the state write
    //   12        beat 1
    // A commit to the entry before its state write ends the update with
    // no record, and the accumulator drops a period end it offers then.
    logic       busy;
    logic [3:0] step;
    logic       accept;
    logic       emit;
    logic       last_beat;
    logic       committed;
    logic [4:0] entry;

    assign fin_ready = ~busy;
    assign committed = busy & (step != 4'd12) & cl_clear & (cl_clear_entry == entry);
    assign accept    = fin_valid & ~busy & ~(cl_clear & (cl_clear_entry == fin_entry));
    assign emit      = busy & (step == 4'd11) & queue_room & ~committed;
    assign last_beat = busy & (step == 4'd12);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
        end else if (last_beat | committed) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            step <= 4'd0;
        end else if (busy & ((step != 4'd11) | queue_room)) begin
            step <= step + 4'd1;
        end
    end

    // ==================================================================
    // Period end intake
    // ==================================================================

    logic        intake_clock;
    logic [9:0]  pci;
    logic [2:0]  carrier;
    logic [2:0]  beam;
    logic        sat;
    logic [4:0]  count;
    logic [31:0] sum_r;
    logic [31:0] sum_n;
    logic        old_valid;
    logic [3:0]  intake_k;
    logic [255:0] valid_flags;

    ncm_clock_gate u_intake_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (intake_clock)
    );

    always_ff @(posedge intake_clock) begin
        entry     <= fin_entry;
        pci       <= fin_pci;
        carrier   <= fin_carrier;
        beam      <= fin_beam;
        sat       <= fin_sat;
        count     <= fin_count;
        sum_r     <= fin_r;
        sum_n     <= fin_n;
        old_valid <= valid_flags[{fin_entry, fin_beam}];
        intake_k  <= filter_k;
    end

    // The flag is set with the state write, so an order read finds the
    // old flag with the old word or the new flag with the new word.
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 256; slot++) begin
            if (rst) begin
                valid_flags[slot] <= 1'b0;
            end else if (cl_clear & (cl_clear_entry == 5'(slot >> 3))) begin
                valid_flags[slot] <= 1'b0;
            end else if (emit & ({entry, beam} == 8'(slot))) begin
                valid_flags[slot] <= 1'b1;
            end
        end
    end

    // ==================================================================
    // Filter-state SRAM and order reads
    // ==================================================================

    // The filter's own read and write take the port, an order read
    // waits for a free cycle.
    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] state;
    logic [127:0] state_read;
    logic         own_read;
    logic         own_data;
    logic         order_read;
    logic         order_data;
    logic         order_flag_read;
    logic         order_flag_data;

    assign ord_gnt = ord_req & ~accept & ~emit;

    always_ff @(posedge clk) begin
        if (rst) begin
            sram_enable <= 1'b0;
            own_read    <= 1'b0;
            own_data    <= 1'b0;
            order_read  <= 1'b0;
            order_data  <= 1'b0;
            ord_valid   <= 1'b0;
        end else begin
            sram_enable <= accept | emit | ord_gnt;
            own_read    <= accept;
            own_data    <= own_read;
            order_read  <= ord_gnt;
            order_data  <= order_read;
            ord_valid   <= order_data;
        end
    end

    always_ff @(posedge clk) begin
        sram_write <= emit;
        if (accept) begin
            sram_address <= {fin_entry, fin_beam};
        end else if (emit) begin
            sram_address <= {entry, beam};
        end else begin
            sram_address <= ord_addr;
        end
    end

    ncm_sram_filter_state u_filter_state (
        .clk     (clk),
        .ce_in   (sram_enable),
        .we_in   (sram_write),
        .addr_in (sram_address),
        .wd_in   (state),
        .rd_out  (state_read)
    );

    always_ff @(posedge clk) begin
        order_flag_read <= valid_flags[ord_addr];
        order_flag_data <= order_flag_read;
        if (order_data) begin
            ord_rsrp   <= state_read[31:16];
            ord_fvalid <= order_flag_data;
        end
    end

    // ==================================================================
    // Measurements
    // ==================================================================

    logic        datapath_clock;
    logic [32:0] operand;
    logic [16:0] recip;
    logic [41:9] product_low;
    logic [40:0] product_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [41:0] low_full;
    logic [40:0] product_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [49:16] product;

    ncm_clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (accept | busy),
        .scan_en (scan_en),
        .gclk    (datapath_clock)
    );

    // 33 x 17 multiplier in two stages
    always_ff @(posedge datapath_clock) begin
        if (accept) begin
            operand <= {1'b0, fin_s} + {1'b0, fin_d};
            recip   <= RECIP[fin_count];
        end else if (step == 4'd0) begin
            operand <= {1'b0, sum_r};
        end else begin
            operand <= {1'b0, sum_n};
        end
        product_low  <= low_full[41:9];
        product_high <= operand * recip[16:9];
        product      <= product_sum[40:7];
    end

    assign low_full = operand * recip[8:0];

    // the low nine bits of the first product take no carry
    assign product_sum = {8'd0, product_low} + product_high;

    // lg, the leading-one position and the eight bits below it
    function automatic logic [12:0] log2_q8 (input logic [31:0] value);
        logic [31:0] shifted;
        logic [4:0]  zeros;
        shifted   = value;
        zeros[4]  = shifted[31:16] == '0;
        shifted   = zeros[4] ? {shifted[15:0], 16'd0} : shifted;
        zeros[3]  = shifted[31:24] == '0;
        shifted   = zeros[3] ? {shifted[23:0], 8'd0} : shifted;
        zeros[2]  = shifted[31:28] == '0;
        shifted   = zeros[2] ? {shifted[27:0], 4'd0} : shifted;
        zeros[1]  = shifted[31:30] == '0;
        shifted   = zeros[1] ? {shifted[29:0], 2'd0} : shifted;
        zeros[0]  = ~shifted[31];
        shifted   = zeros[0] ? {shifted[30:0], 1'd0} : shifted;
        log2_q8   = shifted[31] ? {~zeros, shifted[30:23]} : 13'd0;
    endfunction

    logic [31:0] measured;
    logic [12:0] log_rsrp;
    logic [12:0] log_rssi;
    logic [12:0] log_in;

    // only the RSRP product can exceed 32 bits
    assign measured = (product[49:48] != 2'b00) ? 32'hFFFFFFFF : product[47:16];

    always_ff @(posedge datapath_clock) begin
        if ((step >= 4'd2) & (step <= 4'd4)) begin
            log_rsrp <= log_rssi;
            log_rssi <= log_in;
            log_in   <= log2_q8(measured);
        end
    end

    // ==================================================================
    // Layer-1 filter
    // ==================================================================

    // The four values share one subtract and one add, a value a cycle.
    // With the flag clear the old state reads 0 and the shift is 0, which
    // gives exactly M << 16 also when the SRAM word was never written.
    logic [1:0]  select_m;
    logic [1:0]  select_d;
    logic [1:0]  select_a;
    logic [13:0] minuend;
    logic [13:0] subtrahend;
    logic [15:0] measurement;
    logic [32:0] difference;
    logic [3:0]  weight;
    logic [31:0] shifted_difference;
    logic [31:0] update;

    assign select_m = 2'(step - 4'd5);
    assign select_d = 2'(step - 4'd6);
    assign select_a = 2'(step - 4'd7);
    assign weight   = old_valid ? intake_k : 4'd0;

    always_comb begin
        minuend    = {1'b0, (select_m == 2'd1) ? log_rssi : log_rsrp};
        subtrahend = '0;
        if (select_m == 2'd2) begin
            subtrahend = {1'b0, log_rssi};
        end else if (select_m == 2'd3) begin
            subtrahend = {1'b0, log_in};
        end
    end

    always_ff @(posedge datapath_clock) begin
        measurement <= {{2{1'b0}}, minuend} - {{2{1'b0}}, subtrahend};
        difference  <= {measurement[15], measurement, 16'd0}
                     - {state[32*select_d + 31], state[32*select_d +: 32]};
    end

    assign shifted_difference = 32'($signed(difference) >>> weight);
    assign update             = state[32*select_a +: 32] + shifted_difference;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            if (own_data) begin
                state[32*j +: 32] <= old_valid ? state_read[32*j +: 32] : 32'd0;
            end else if (busy & (step >= 4'd7) & (step <= 4'd10) & (select_a == 2'(j))) begin
                state[32*j +: 32] <= update;
            end
        end
    end

    // ==================================================================
    // Record beats
    // ==================================================================

    logic [7:0] sequence_number;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid      <= 1'b0;
            sequence_number <= '0;
        end else begin
            beat_valid <= emit | last_beat;
            if (last_beat) begin
                sequence_number <= sequence_number + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            beat_data <= {state[31:16], 12'd0, count, sat, beam, carrier, pci, entry,
                          sequence_number, 1'b0};
        end else if (last_beat) begin
            beat_data <= {state[127:112], state[95:80], state[63:48], 7'd0,
                          sequence_number, 1'b1};
        end
    end

endmodule
