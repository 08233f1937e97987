// ======================================================================
// ncm_seqgen.sv  SSS and PBCH-DMRS references with replay store
// ======================================================================

module ncm_seqgen (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // cell to generate, stable from three cycles before its stream
    input  logic [9:0]   stream_pci,
    input  logic [2:0]   stream_beam,

    // stream control, one word a cycle in step with the pass reads
    input  logic         shift_valid,
    input  logic [5:0]   shift_group,

    // reference words of the current and the previous cell
    output logic [15:0]  ref_current,
    output logic [15:0]  ref_previous
);

    // ==================================================================
    // Sequence tables
    // ==================================================================

    // x0(m0 .. m0 + 6) at entry 4 (N1 div 112) + N2, where
    // m0 = 5 x (3 (N1 div 112) + N2), and x1(m1 .. m1 + 6) at entry m1
    typedef logic [15:0][6:0]  x0_table_t;
    typedef logic [127:0][6:0] x1_table_t;
    typedef logic [30:0][30:0] gold_map_t;

    function automatic logic [126:0] m_sequence(input logic taps_x1);
        logic [133:0] x;
        x    = '0;
        x[0] = 1'b1;
        for (int j = 0; j < 127; j++) begin
            x[j+7] = taps_x1 ? (x[j+1] ^ x[j]) : (x[j+4] ^ x[j]);
        end
        return x[126:0];
    endfunction

    function automatic x0_table_t x0_table();
        x0_table_t table_bits;
        logic [126:0] x;
        table_bits = '0;
        x          = m_sequence(1'b0);
        for (int q = 0; q < 3; q++) begin
            for (int n = 0; n < 3; n++) begin
                for (int b = 0; b < 7; b++) begin
                    table_bits[4*q+n][b] = x[(5 * (3 * q + n) + b) % 127];
                end
            end
        end
        return table_bits;
    endfunction

    function automatic x1_table_t x1_table();
        x1_table_t table_bits;
        logic [126:0] x;
        table_bits = '0;
        x          = m_sequence(1'b1);
        for (int e = 0; e < 112; e++) begin
            for (int b = 0; b < 7; b++) begin
                table_bits[e][b] = x[(e + b) % 127];
            end
        end
        return table_bits;
    endfunction

    // Gold x1 and x2 windows after the 1600-step advance
    function automatic logic [30:0] gold_step(input logic [30:0] state, input logic second);
        logic feedback;
        feedback = second ? (state[3] ^ state[2] ^ state[1] ^ state[0]) : (state[3] ^ state[0]);
        return {feedback, state[30:1]};
    endfunction

    function automatic logic [30:0] gold_advance(input logic [30:0] state, input logic second);
        logic [30:0] value;
        value = state;
        for (int j = 0; j < 1600; j++) begin
            value = gold_step(value, second);
        end
        return value;
    endfunction

    // row j is the mask of c_init bits whose parity gives x2(1600 + j)
    function automatic gold_map_t gold_map();
        gold_map_t map;
        logic [30:0] column;
        map = '0;
        for (int s = 0; s < 31; s++) begin
            column = gold_advance(31'(1) << s, 1'b1);
            for (int j = 0; j < 31; j++) begin
                map[j][s] = column[j];
            end
        end
        return map;
    endfunction

    localparam x0_table_t   X0_START = x0_table();
    localparam x1_table_t   X1_START = x1_table();
    localparam gold_map_t   X2_MAP   = gold_map();
    localparam logic [30:0] X1_GOLD  = gold_advance(31'd1, 1'b0);

    // ==================================================================
    // Cell setup
    // ==================================================================

    logic [8:0]  n1;
    logic [1:0]  n2;
    logic [21:0] c_init;

    // PCI div 3 as (PCI x 683) >> 11, exact up to 1007
    always_ff @(posedge clk) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [19:0] scaled;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [10:0] beam_pci;
        scaled   = 20'(stream_pci) * 20'd683;
        beam_pci = 11'({1'b0, stream_beam} + 4'd1) * 11'({1'b0, stream_pci[9:2]} + 9'd1);
        n1       <= scaled[19:11];
        n2       <= 2'(stream_pci - 10'(3 * scaled[19:11]));
        c_init   <= {beam_pci, 11'b0} + {12'b0, 4'(stream_beam) + 4'd1, 6'b0} + 22'(stream_pci[1:0]);
    end

    logic [6:0]  x0_start;
    logic [6:0]  x1_start;
    logic [30:0] x2_start;

    always_ff @(posedge clk) begin
        logic [1:0] quotient;
        logic [6:0] remainder;
        quotient  = (n1 >= 9'd224) ? 2'd2 : ((n1 >= 9'd112) ? 2'd1 : 2'd0);
        remainder = 7'(n1 - 9'(112 * quotient));
        x0_start  <= X0_START[{quotient, n2}];
        x1_start  <= X1_START[remainder];
        for (int j = 0; j < 31; j++) begin
            x2_start[j] <= ^(X2_MAP[j] & 31'(c_init));
        end
    end

    // ==================================================================
    // Generator
    // ==================================================================

    logic        stream_valid;
    logic [5:0]  stream_group;
    logic [6:0]  x0_window;
    logic [6:0]  x1_window;
    logic [30:0] gold_x1;
    logic [30:0] gold_x2;

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= shift_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (shift_valid) begin
            stream_group <= shift_group;
        end
    end

    // sequences unrolled past the windows
    logic [14:0] x0_ext;
    logic [14:0] x1_ext;
    logic [46:0] gold_x1_ext;
    logic [46:0] gold_x2_ext;

    always_comb begin
        x0_ext = {8'b0, x0_window};
        x1_ext = {8'b0, x1_window};
        for (int k = 7; k < 15; k++) begin
            x0_ext[k] = x0_ext[k-3] ^ x0_ext[k-7];
            x1_ext[k] = x1_ext[k-6] ^ x1_ext[k-7];
        end
        gold_x1_ext = {16'b0, gold_x1};
        gold_x2_ext = {16'b0, gold_x2};
        for (int k = 31; k < 47; k++) begin
            gold_x1_ext[k] = gold_x1_ext[k-28] ^ gold_x1_ext[k-31];
            gold_x2_ext[k] = gold_x2_ext[k-28] ^ gold_x2_ext[k-29] ^ gold_x2_ext[k-30]
                           ^ gold_x2_ext[k-31];
        end
    end

    // groups 0 to 8 and 25 to 33 are DMRS, 9 to 23 SSS, 24 holds both
    logic group_dmrs;
    logic group_sss;
    logic group_mixed;

    assign group_mixed = stream_group == 6'd24;
    assign group_sss   = (stream_group >= 6'd9) && (stream_group <= 6'd24);
    assign group_dmrs  = !group_sss;

    always_ff @(posedge clk) begin
        if (shift_valid && shift_group == 6'd0) begin
            x0_window <= x0_start;
            x1_window <= x1_start;
            gold_x1   <= X1_GOLD;
            gold_x2   <= x2_start;
        end else if (stream_valid) begin
            if (group_sss) begin
                x0_window <= x0_ext[14:8];
                x1_window <= x1_ext[14:8];
            end
            if (group_dmrs) begin
                gold_x1 <= gold_x1_ext[46:16];
                gold_x2 <= gold_x2_ext[46:16];
            end
            if (group_mixed) begin
                gold_x1 <= gold_x1_ext[32:2];
                gold_x2 <= gold_x2_ext[32:2];
            end
        end
    end

    logic [15:0] gold_word;
    logic [15:0] new_word;

    assign gold_word = gold_x1_ext[15:0] ^ gold_x2_ext[15:0];

    always_comb begin
        new_word = gold_word;
        if (group_sss) begin
            for (int j = 0; j < 8; j++) begin
                new_word[2*j]   = x0_ext[j] ^ x1_ext[j];
                new_word[2*j+1] = 1'b0;
            end
        end
        if (group_mixed) begin
            new_word[15:14] = gold_word[1:0];
        end
        if (stream_group == 6'd33) begin
            new_word[15:14] = 2'b00;
        end
    end

    // ==================================================================
    // Replay store
    // ==================================================================

    // two rotating stores; the previous cell's words are read out while
    // the next cell's words take their place
    logic [15:0] store_a [34];
    logic [15:0] store_b [34];
    logic        current_in_b;
    logic        store_clk;

    ncm_clock_gate u_store_gate (
        .clk     (clk),
        .enable  (stream_valid),
        .scan_en (scan_en),
        .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
        for (int w = 0; w < 33; w++) begin
            store_a[w] <= store_a[w+1];
            store_b[w] <= store_b[w+1];
        end
        store_a[33]  <= current_in_b ? new_word : store_a[0];
        store_b[33]  <= current_in_b ? store_b[0] : new_word;
        ref_current  <= current_in_b ? store_b[0] : store_a[0];
        ref_previous <= current_in_b ? store_a[0] : store_b[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            current_in_b <= 1'b0;
        end else if (stream_valid && stream_group == 6'd33) begin
            current_in_b <= !current_in_b;
        end
    end

endmodule
