// ======================================================================
// ncm_reduce.sv  Bin sums, channel estimates and cell energies
// ======================================================================

module ncm_reduce (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // pass control
    input  logic         read_valid,
    input  logic [5:0]   read_group,

    // lanes
    input  logic [543:0] lane_product,
    input  logic [255:0] lane_energy,
    output logic [511:0] lane_estimate,

    // energies of the last pass
    output logic [27:0]  e_sss,
    output logic [28:0]  e_dmrs,
    output logic [28:0]  e_in
);

    // ==================================================================
    // Bin map
    // ==================================================================

    // bins 0 to 11 are SSS RB 4 to 15, bins 12 to 31 are DMRS RB 0 to 19
    function automatic int bin_of(input int index);
        if (index < 60) begin
            return 12 + index / 3;
        end
        if (index < 72) begin
            return 12 + (index - 60) / 3;
        end
        if (index < 199) begin
            return (index - 16) / 12 - 4;
        end
        if (index < 211) begin
            return 28 + (index - 199) / 3;
        end
        if (index < 271) begin
            return 12 + (index - 211) / 3;
        end
        return -1;
    endfunction

    // DMRS symbol 1 partial sums are stored, symbol 2 partials are added
    // to them, SSS bins and symbol 3 complete a bin
    localparam int SWEEP_STORE = 0;
    localparam int SWEEP_ADD   = 1;
    localparam int SWEEP_FINAL = 2;

    function automatic int sweep_of(input int index);
        if (index < 60) begin
            return SWEEP_STORE;
        end
        if (index < 72) begin
            return SWEEP_ADD;
        end
        if (index < 199) begin
            return SWEEP_FINAL;
        end
        if (index < 211) begin
            return SWEEP_ADD;
        end
        return SWEEP_FINAL;
    endfunction

    function automatic int recip_of(input int bin);
        if (bin == 0) begin
            return 16384;
        end
        if (bin == 11) begin
            return 21845;
        end
        if (bin < 12 || (bin >= 16 && bin < 28)) begin
            return 5461;
        end
        return 3641;
    endfunction

    // segment of lane j in group g: runs of lanes with one bin, -1 if unused
    function automatic int lane_segment(input int group, input int lane);
        int segment;
        segment = 0;
        if (bin_of(8 * group + lane) < 0) begin
            return -1;
        end
        for (int j = 1; j <= lane; j++) begin
            if (bin_of(8 * group + j) != bin_of(8 * group + j - 1)) begin
                segment = segment + 1;
            end
        end
        return segment;
    endfunction

    function automatic int segment_last_lane(input int group, input int segment);
        int last;
        last = -1;
        for (int j = 0; j < 8; j++) begin
            if (lane_segment(group, j) == segment) begin
                last = j;
            end
        end
        return last;
    endfunction

    function automatic int segment_bin(input int group, input int segment);
        int last;
        last = segment_last_lane(group, segment);
        if (last < 0) begin
            return -1;
        end
        return bin_of(8 * group + last);
    endfunction

    function automatic logic segment_completes(input int group, input int segment);
        int last;
        last = segment_last_lane(group, segment);
        if (last < 0) begin
            return 1'b0;
        end
        return bin_of(8 * group + last + 1) != bin_of(8 * group + last);
    endfunction

    function automatic int segment_sweep(input int group, input int segment);
        return sweep_of(8 * group + segment_last_lane(group, segment));
    endfunction

    // ==================================================================
    // Group tables
    // ==================================================================

    // bit g of each entry says whether the condition holds for group g;
    // groups 34 to 63 never occur and read 0
    typedef logic [7:0][3:0][63:0]  lane_table_t;
    typedef logic [3:0][31:0][63:0] bin_table_t;
    typedef logic [3:0][63:0]       segment_table_t;

    function automatic lane_table_t lane_table();
        lane_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int j = 0; j < 8; j++) begin
                if (lane_segment(g, j) >= 0) begin
                    table_bits[j][lane_segment(g, j)][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    // the bins of one group differ in their two low bits, so estimates are
    // read in four banks by bin mod 4: bank m reads bin b in group g
    typedef logic [3:0][31:0][63:0] bank_table_t;
    typedef logic [7:0][3:0][63:0]  lane_bank_t;

    function automatic bank_table_t bank_table();
        bank_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int j = 0; j < 8; j++) begin
                if (bin_of(8 * g + j) >= 0) begin
                    table_bits[bin_of(8 * g + j) % 4][bin_of(8 * g + j)][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    // lane j takes bank m in group g
    function automatic lane_bank_t lane_bank_table();
        lane_bank_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int j = 0; j < 8; j++) begin
                if (bin_of(8 * g + j) >= 0) begin
                    table_bits[j][bin_of(8 * g + j) % 4][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    // segment k of group g completes bin b in the given sweep
    function automatic bin_table_t complete_table(input int sweep);
        bin_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (segment_completes(g, k) && segment_sweep(g, k) == sweep) begin
                    table_bits[k][segment_bin(g, k)][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    // segment k of group g goes on in group g + 1
    function automatic segment_table_t carry_out_table();
        segment_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (segment_last_lane(g, k) == 7 && !segment_completes(g, k)) begin
                    table_bits[k][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    function automatic logic [63:0] carry_in_table();
        logic [63:0] table_bits;
        table_bits = '0;
        for (int g = 1; g < 34; g++) begin
            table_bits[g] = bin_of(8 * g) == bin_of(8 * g - 1);
        end
        return table_bits;
    endfunction

    // segment k of group g completes a bin with the given reciprocal
    function automatic segment_table_t recip_table(input int recip);
        segment_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (segment_completes(g, k) && segment_sweep(g, k) == SWEEP_FINAL
                    && recip_of(segment_bin(g, k)) == recip) begin
                    table_bits[k][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    // segment k of group g completes an SSS (or DMRS) bin
    function automatic segment_table_t final_table(input logic sss);
        segment_table_t table_bits;
        table_bits = '0;
        for (int g = 0; g < 34; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (segment_completes(g, k) && segment_sweep(g, k) == SWEEP_FINAL
                    && (segment_bin(g, k) < 12) == sss) begin
                    table_bits[k][g] = 1'b1;
                end
            end
        end
        return table_bits;
    endfunction

    localparam lane_table_t    LANE_SEGMENT = lane_table();
    localparam bank_table_t    BANK         = bank_table();
    localparam lane_bank_t     LANE_BANK    = lane_bank_table();
    localparam bin_table_t     STORE_DONE   = complete_table(SWEEP_STORE);
    localparam bin_table_t     ADD_DONE     = complete_table(SWEEP_ADD);
    localparam bin_table_t     FINAL_DONE   = complete_table(SWEEP_FINAL);
    localparam bin_table_t     READS        = ADD_DONE | FINAL_DONE;
    localparam bin_table_t     WRITES       = STORE_DONE | ADD_DONE;
    localparam segment_table_t CARRY_OUT    = carry_out_table();
    localparam logic [63:0]    CARRY_IN     = carry_in_table();
    localparam segment_table_t RECIP_4      = recip_table(16384);
    localparam segment_table_t RECIP_3      = recip_table(21845);
    localparam segment_table_t RECIP_12     = recip_table(5461);
    localparam segment_table_t RECIP_18     = recip_table(3641);
    localparam segment_table_t FINAL_SSS    = final_table(1'b1);
    localparam segment_table_t FINAL_DMRS   = final_table(1'b0);

    // ==================================================================
    // Group pipeline
    // ==================================================================

    // stage s holds the group whose reads started s cycles earlier
    localparam int STAGES = 10;

    logic [STAGES-1:0] stage_valid;
    logic [5:0]        stage_group [STAGES];
    logic              pipeline_enable;
    logic              gclk;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], read_valid};
        end
    end

    assign pipeline_enable = read_valid | (|stage_valid);

    ncm_clock_gate u_pipe_gate (
        .clk     (clk),
        .enable  (pipeline_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        stage_group[0] <= read_group;
        for (int s = 1; s < STAGES; s++) begin
            stage_group[s] <= stage_group[s-1];
        end
    end

    // ==================================================================
    // Estimates of the previous cell to the lanes
    // ==================================================================

    logic [63:0] estimate [32];
    logic [63:0] bank [4];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            bank[m] = '0;
            for (int b = 0; b < 32; b++) begin
                if (BANK[m][b] != '0) begin
                    bank[m] = bank[m] | ({64{BANK[m][b][stage_group[1]]}} & estimate[b]);
                end
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int j = 0; j < 8; j++) begin
            logic [63:0] value;
            value = '0;
            for (int m = 0; m < 4; m++) begin
                value = value | ({64{LANE_BANK[j][m][stage_group[1]]}} & bank[m]);
            end
            lane_estimate[64*j +: 64] <= value;
        end
    end

    // ==================================================================
    // Segment sums and bin totals
    // ==================================================================

    logic [7:0]  segment_mask [4];
    logic        use_carry;
    logic [3:0]  carry_from;
    // bank selects are indexed from bank 12 on, so that their bits are
    // numbered from 0 in every reader of the RTL
    logic [19:0] read_sel [3];
    logic [19:0] write_sel [4];

    // controls of stage 4, decoded a stage ahead
    always_ff @(posedge gclk) begin
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 8; j++) begin
                segment_mask[k][j] <= LANE_SEGMENT[j][k][stage_group[3]];
            end
            carry_from[k] <= CARRY_OUT[k][stage_group[3]];
            for (int b = 12; b < 32; b++) begin
                write_sel[k][b - 12] <= stage_valid[3] & WRITES[k][b][stage_group[3]];
            end
        end
        for (int k = 0; k < 3; k++) begin
            for (int b = 12; b < 32; b++) begin
                read_sel[k][b - 12] <= READS[k][b][stage_group[3]];
            end
        end
        use_carry <= CARRY_IN[stage_group[3]];
    end

    logic signed [20:0] carry [4];
    logic [79:0]        partial [12:31];
    logic signed [20:0] segment_sum [4][4];
    logic signed [20:0] base [3][4];
    logic signed [20:0] total [4][4];

    // Registers held per bin and estimate are unpacked over the bins and
    // packed over the four estimates, so that each flip-flop has the one
    // name array[bin][bit] in every elaboration: with two unpacked
    // dimensions the netlist kept array[bin][estimate][bit], where other
    // readers of the RTL flatten the inner dimension (run 41).
    typedef logic signed [20:0] sum_t;
    typedef logic signed [15:0] estimate_t;
    typedef logic [29:0]        square_t;

    sum_t [3:0] bin_total [3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int c = 0; c < 4; c++) begin
                segment_sum[k][c] = '0;
                for (int j = 0; j < 8; j++) begin
                    if (LANE_SEGMENT[j][k] != '0) begin
                        segment_sum[k][c] = segment_sum[k][c]
                                      + (segment_mask[k][j] ? 21'(signed'(lane_product[68*j + 17*c +: 17])) : 21'sd0);
                    end
                end
            end
        end
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 4; c++) begin
                base[k][c] = '0;
                for (int b = 12; b < 32; b++) begin
                    if (READS[k][b] != '0) begin
                        base[k][c] = base[k][c] | ({21{read_sel[k][b - 12]}} & 21'(signed'(partial[b][20*c +: 20])));
                    end
                end
            end
        end
        for (int c = 0; c < 4; c++) begin
            total[0][c] = segment_sum[0][c] + base[0][c] + (use_carry ? carry[c] : 21'sd0);
            total[1][c] = segment_sum[1][c] + base[1][c];
            total[2][c] = segment_sum[2][c] + base[2][c];
            total[3][c] = segment_sum[3][c];
        end
    end

    always_ff @(posedge gclk) begin
        for (int c = 0; c < 4; c++) begin
            logic signed [20:0] value;
            value = '0;
            for (int k = 0; k < 4; k++) begin
                if (CARRY_OUT[k] != '0) begin
                    value = value | ({21{carry_from[k]}} & total[k][c]);
                end
            end
            carry[c] <= value;
            for (int k = 0; k < 3; k++) begin
                bin_total[k][c] <= total[k][c];
            end
        end
    end

    // DMRS partial sums of symbols 1 and 2, a clock gate for each bin
    for (genvar b = 12; b < 32; b++) begin : g_partial
        logic        write_enable;
        logic        bin_clk;
        logic [79:0] next_value;
        logic [79:0] value;

        always_comb begin
            write_enable = 1'b0;
            next_value   = '0;
            for (int k = 0; k < 4; k++) begin
                if (WRITES[k][b] != '0) begin
                    write_enable = write_enable | write_sel[k][b - 12];
                    next_value   = next_value | ({80{write_sel[k][b - 12]}}
                                 & {total[k][3][19:0], total[k][2][19:0], total[k][1][19:0], total[k][0][19:0]});
                end
            end
        end

        ncm_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_enable),
            .scan_en (scan_en),
            .gclk    (bin_clk)
        );

        always_ff @(posedge bin_clk) begin
            value <= next_value;
        end

        assign partial[b] = value;
    end

    // ==================================================================
    // Estimate scaling
    // ==================================================================

    // reciprocals as five rows of the total H and of T = 5 H:
    // 5461 = T (1 + 2^4 + 2^8) + 2^12 H, 21845 = T (1 + 2^4 + 2^8 + 2^12),
    // 3641 = H (1 - 2^3 + 2^6 - 2^9 + 2^12), 16384 = 2^14 H
    logic [2:0]         with_five;
    logic [2:0]         with_five_top;
    logic [2:0]         with_one_top;
    logic [2:0]         with_csd;
    logic [2:0]         with_14;
    sum_t [3:0]         rounded [3];
    estimate_t [3:0]    h [3];

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 3; k++) begin
            with_five[k]     <= RECIP_3[k][stage_group[4]] | RECIP_12[k][stage_group[4]];
            with_five_top[k] <= RECIP_3[k][stage_group[4]];
            with_one_top[k]  <= RECIP_12[k][stage_group[4]] | RECIP_18[k][stage_group[4]];
            with_csd[k]      <= RECIP_18[k][stage_group[4]];
            with_14[k]       <= RECIP_4[k][stage_group[4]];
        end
    end

    // H R + 2^15 in one sum of rows; only the bits above 2^16 are kept
    always_ff @(posedge gclk) begin
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 4; c++) begin
                /* verilator lint_off UNUSEDSIGNAL */
                logic signed [36:0] product;
                /* verilator lint_on UNUSEDSIGNAL */
                logic signed [36:0] one;
                logic signed [36:0] five;
                logic signed [36:0] row [5];
                one     = 37'(bin_total[k][c]);
                five    = one + (one <<< 2);
                row[0]  = with_five[k] ? five : (with_csd[k] ? one : 37'sd0);
                row[1]  = with_five[k] ? five <<< 4 : (with_csd[k] ? -(one <<< 3) : 37'sd0);
                row[2]  = with_five[k] ? five <<< 8 : (with_csd[k] ? one <<< 6 : 37'sd0);
                row[3]  = with_one_top[k] ? one <<< 12 : (with_five_top[k] ? five <<< 12 : 37'sd0);
                row[4]  = with_csd[k] ? -(one <<< 9) : (with_14[k] ? one <<< 14 : 37'sd0);
                product = row[0] + row[1] + row[2] + row[3] + row[4] + 37'sd32768;
                rounded[k][c] <= product[36:16];
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 4; c++) begin
                if (rounded[k][c] > 21'sd32767) begin
                    h[k][c] <= 16'sd32767;
                end else if (rounded[k][c] < -21'sd32767) begin
                    h[k][c] <= -16'sd32767;
                end else begin
                    h[k][c] <= rounded[k][c][15:0];
                end
            end
        end
    end

    // a bin is written after its last read in the same pass, from the one
    // slot that completes it, under a clock gate of its own
    function automatic int final_slot(input int bin);
        for (int g = 0; g < 34; g++) begin
            for (int k = 0; k < 4; k++) begin
                if (segment_completes(g, k) && segment_sweep(g, k) == SWEEP_FINAL
                    && segment_bin(g, k) == bin) begin
                    return k;
                end
            end
        end
        return 0;
    endfunction

    for (genvar b = 0; b < 32; b++) begin : g_estimate
        localparam int SLOT = final_slot(b);

        logic        bin_clk;
        logic [63:0] value;

        ncm_clock_gate u_gate (
            .clk     (clk),
            .enable  (stage_valid[7] & FINAL_DONE[SLOT][b][stage_group[7]]),
            .scan_en (scan_en),
            .gclk    (bin_clk)
        );

        always_ff @(posedge bin_clk) begin
            value <= {h[SLOT][3], h[SLOT][2], h[SLOT][1], h[SLOT][0]};
        end

        assign estimate[b] = value;
    end

    // ==================================================================
    // Cell energies
    // ==================================================================

    // square from rows of bit products, each cross product once
    function automatic logic [29:0] square(input logic [14:0] x);
        logic [29:0] sum;
        sum = '0;
        for (int i = 0; i < 15; i++) begin
            sum = sum + (x[i] ? ((30'(x) >> (i + 1)) << (2 * i + 2)) | (30'd1 << (2 * i)) : 30'd0);
        end
        return sum;
    endfunction

    function automatic logic [14:0] magnitude(input logic [15:0] value);
        return value[15] ? ~value[14:0] + 15'd1 : value[14:0];
    endfunction

    // one square per estimate, then the four of a bin
    square_t [3:0] estimate_square [3];
    logic [32:0] bin_energy [3];
    logic [35:0] sss_sum;
    logic [36:0] dmrs_sum;

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 3; k++) begin
            for (int c = 0; c < 4; c++) begin
                estimate_square[k][c] <= square(magnitude(h[k][c]));
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 0; k < 3; k++) begin
            bin_energy[k] <= 33'(estimate_square[k][0]) + 33'(estimate_square[k][1])
                           + 33'(estimate_square[k][2]) + 33'(estimate_square[k][3]);
        end
    end

    // the sums restart with group 0 of each pass
    always_ff @(posedge gclk) begin
        if (stage_valid[9]) begin
            logic [35:0] sss_next;
            logic [36:0] dmrs_next;
            sss_next  = (stage_group[9] == 6'd0) ? 36'd0 : sss_sum;
            dmrs_next = (stage_group[9] == 6'd0) ? 37'd0 : dmrs_sum;
            for (int k = 0; k < 3; k++) begin
                if (FINAL_SSS[k] != '0) begin
                    sss_next = sss_next + (FINAL_SSS[k][stage_group[9]] ? 36'(bin_energy[k]) : 36'd0);
                end
                if (FINAL_DMRS[k] != '0) begin
                    dmrs_next = dmrs_next + (FINAL_DMRS[k][stage_group[9]] ? 37'(bin_energy[k]) : 37'd0);
                end
            end
            sss_sum  <= sss_next;
            dmrs_sum <= dmrs_next;
        end
    end

    assign e_sss  = sss_sum[35:8];
    assign e_dmrs = dmrs_sum[36:8];

    // ==================================================================
    // Residual energy for the I+N
    // ==================================================================

    logic [34:0] lanes_energy;
    logic [40:0] in_sum;

    always_ff @(posedge gclk) begin
        logic [34:0] sum;
        sum = '0;
        for (int j = 0; j < 8; j++) begin
            sum = sum + 35'(lane_energy[32*j +: 32]);
        end
        lanes_energy <= sum;
    end

    always_ff @(posedge gclk) begin
        if (stage_valid[6]) begin
            in_sum <= ((stage_group[6] == 6'd0) ? 41'd0 : in_sum) + 41'(lanes_energy);
        end
    end

    assign e_in = in_sum[40:12];

endmodule
