// ======================================================================
// ncm_capture.sv  West input, framing, symbol RSSI and line writes
// ======================================================================

module ncm_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_port,
    input  logic         scan_en,

    // RE stream pins
    input  logic         re_valid,
    input  logic [63:0]  re_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  re_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         re_ready,

    // RSSI stream pins
    output logic         rssi_valid,
    output logic [31:0]  rssi_data,

    // halves and hand-over
    input  logic [1:0]   half_free,
    output logic         cap_start,
    output logic         cap_half,
    output logic [2:0]   cap_carrier,
    output logic [2:0]   cap_beam,
    output logic [1:0]   cap_shift,
    output logic         cap_eop,
    output logic         cap_done,
    output logic [31:0]  cap_rssi,
    output logic         cap_abort,

    // line writes into the residual banks
    input  logic         bank_free,
    output logic         line_we,
    output logic [6:0]   line_addr,
    output logic [511:0] line_data,

    // counters
    output logic         cnt_dropped,
    output logic         cnt_framing,

    // period end of a discarded capture
    output logic         drop_eop,
    output logic [2:0]   drop_carrier,
    output logic [2:0]   drop_beam,
    output logic [1:0]   drop_shift
);

    // ==================================================================
    // Input register
    // ==================================================================

    logic        beat_q;
    logic [63:0] data_q;
    logic [15:2] tag_q;

    always_ff @(posedge clk) begin
        beat_q <= re_valid & re_ready;
        data_q <= re_data;
        tag_q  <= re_tag[15:2];
    end

    // clamp -32768 to -32767
    logic [63:0] element_word;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            element_word[16*k +: 16] = data_q[16*k +: 16];
            if (data_q[16*k +: 16] == 16'h8000) begin
                element_word[16*k] = 1'b1;
            end
        end
    end

    // ==================================================================
    // Framing
    // ==================================================================

    logic       open;
    logic       claimed;
    logic       half;
    logic [2:0] carrier;
    logic [2:0] beam;
    logic [1:0] shift;
    logic       eop;
    logic [1:0] expect_symbol;
    logic [7:0] expect_sc;
    logic       expect_keep;
    logic       end_symbol;
    logic       end_capture;
    logic       in_frame;
    logic       header;
    logic       good;
    logic       error;
    logic       complete;
    logic       kept;

    assign end_symbol  = expect_sc == 8'd239;
    assign end_capture = end_symbol & (expect_symbol == 2'd3);

    always_comb begin
        if (expect_symbol == 2'd2) begin
            expect_keep = ((expect_sc >= 8'd56) & (expect_sc <= 8'd182))
                        | (((expect_sc < 8'd48) | (expect_sc >= 8'd192)) & (expect_sc[1:0] == shift));
        end else begin
            expect_keep = expect_sc[1:0] == shift;
        end
    end

    assign in_frame = (tag_q[14:13] == expect_symbol)
                    & (tag_q[12:5] == expect_sc)
                    & (tag_q[4] == expect_keep)
                    & (tag_q[3] == end_symbol)
                    & (tag_q[2] == end_capture);

    assign header   = beat_q & tag_q[15];
    assign good     = beat_q & ~tag_q[15] & open & in_frame;
    assign error    = beat_q & open & (tag_q[15] | ~in_frame);
    assign complete = good & end_capture;
    assign kept     = good & expect_keep & claimed;

    // A header that ends an announced capture frees its half, which the
    // new capture may claim once the abort has gone out. The half of an
    // abort sent in this cycle is free too, before half_free shows it.
    logic       announced;
    logic [1:0] free_now;

    assign free_now = half_free | ({1'b0, (error & announced) | cap_abort} << half);

    always_ff @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
        end else if (header) begin
            open <= 1'b1;
        end else if (error | complete) begin
            open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header) begin
            claimed       <= free_now != 2'b00;
            half          <= ~free_now[0];
            carrier       <= data_q[2:0];
            beam          <= data_q[5:3];
            shift         <= data_q[7:6];
            eop           <= data_q[8];
            expect_symbol <= 2'd1;
            expect_sc     <= 8'd0;
        end else if (good) begin
            if (end_symbol) begin
                expect_symbol <= expect_symbol + 2'd1;
                expect_sc     <= 8'd0;
            end else begin
                expect_sc <= expect_sc + 8'd1;
            end
        end
    end

    // ==================================================================
    // Hand-over to the scheduler
    // ==================================================================

    // cap_start of a capture waits until the previous capture's cap_done
    // or cap_abort has gone out, one cycle apart, so the scheduler always
    // sees start, then done or abort, for one half at a time.
    logic start_pending;
    logic done_wait;
    logic final_line;
    logic final_rssi;
    logic announce;
    logic line_last;
    logic rssi_symbol_end;

    assign announce = start_pending & ~done_wait & ~cap_done & ~cap_abort & ~error;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_pending <= 1'b0;
            announced     <= 1'b0;
            done_wait     <= 1'b0;
            final_line    <= 1'b0;
            final_rssi    <= 1'b0;
            cap_start     <= 1'b0;
            cap_abort     <= 1'b0;
            cap_done      <= 1'b0;
            cnt_framing   <= 1'b0;
            cnt_dropped   <= 1'b0;
            drop_eop      <= 1'b0;
        end else begin
            if (header) begin
                start_pending <= free_now != 2'b00;
            end else if (announce | error) begin
                start_pending <= 1'b0;
            end
            if (header) begin
                announced <= 1'b0;
            end else if (announce) begin
                announced <= 1'b1;
            end
            if (complete & claimed) begin
                done_wait <= 1'b1;
            end else if (cap_done) begin
                done_wait <= 1'b0;
            end
            if (cap_done) begin
                final_line <= 1'b0;
            end else if (line_we & line_last) begin
                final_line <= 1'b1;
            end
            if (cap_done) begin
                final_rssi <= 1'b0;
            end else if (rssi_symbol_end) begin
                final_rssi <= 1'b1;
            end
            cap_start   <= announce;
            cap_abort   <= error & announced;
            cap_done    <= final_line & final_rssi & ~cap_done;
            cnt_framing <= error;
            cnt_dropped <= complete & ~claimed;
            drop_eop    <= (error | (complete & ~claimed)) & eop;
        end
    end

    always_ff @(posedge clk) begin
        if (announce) begin
            cap_half    <= half;
            cap_carrier <= carrier;
            cap_beam    <= beam;
            cap_shift   <= shift;
            cap_eop     <= eop;
        end
    end

    always_ff @(posedge clk) begin
        drop_carrier <= carrier;
        drop_beam    <= beam;
        drop_shift   <= shift;
    end

    // ==================================================================
    // Staging lines
    // ==================================================================

    logic [8:0]  kept_index;
    logic [1:0]  fill_line;
    logic [1:0]  head_line;
    logic [2:0]  line_count;
    logic        push;
    logic [6:0]  line_tag [4];
    logic [63:0] staging [4][8];

    assign push    = (kept & (kept_index[2:0] == 3'd7)) | (complete & claimed);
    assign line_we = bank_free & (line_count != 3'd0);

    always_ff @(posedge clk) begin
        if (rst | header | error | complete) begin
            kept_index <= '0;
        end else if (kept) begin
            kept_index <= kept_index + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_line  <= '0;
            head_line  <= '0;
            line_count <= '0;
        end else begin
            if (push) begin
                fill_line <= fill_line + 2'd1;
            end
            if (line_we) begin
                head_line <= head_line + 2'd1;
            end
            line_count <= line_count + {2'd0, push} - {2'd0, line_we};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            line_tag[fill_line] <= {half, kept_index[8:3]};
        end
    end

    genvar line, slot;
    generate
        for (line = 0; line < 4; line++) begin : g_line
            for (slot = 0; slot < 8; slot++) begin : g_slot
                logic        slot_clock;
                logic [63:0] slot_word;

                ncm_clock_gate u_gate (
                    .clk     (clk),
                    .enable  (kept & (fill_line == line) & (kept_index[2:0] == slot)),
                    .scan_en (scan_en),
                    .gclk    (slot_clock)
                );

                always_ff @(posedge slot_clock) begin
                    slot_word <= element_word;
                end

                assign staging[line][slot] = slot_word;
            end
        end
    endgenerate

    always_comb begin
        line_addr = line_tag[head_line];
        for (int j = 0; j < 8; j++) begin
            line_data[64*j +: 64] = staging[head_line][j];
        end
    end

    assign line_last = line_addr[5:0] == 6'd33;

    // re_ready falls while two slots are free, counting the beat in the
    // input register as written
    logic [5:0] used;

    assign used = {line_count, 3'd0} + {3'd0, kept_index[2:0]} + {5'd0, beat_q};

    always_ff @(posedge clk) begin
        if (rst_port) begin
            re_ready <= 1'b0;
        end else begin
            re_ready <= used <= 6'd29;
        end
    end

    // ==================================================================
    // Symbol RSSI
    // ==================================================================

    // Each component is split into a signed high byte and an unsigned
    // low byte, so the squares take two stages of small products.
    logic        valid_1;
    logic        first_1;
    logic        last_1;
    logic [1:0]  symbol_1;
    logic        claimed_1;
    logic [14:0] high_square [4];
    logic [15:0] cross_product [4];
    logic [15:0] low_square [4];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            high_square[k] <= 15'($signed(element_word[16*k+8 +: 8]) * $signed(element_word[16*k+8 +: 8]));
            cross_product[k]       <= 16'($signed(element_word[16*k+8 +: 8]) * $signed({1'b0, element_word[16*k +: 8]}));
            low_square[k]  <= element_word[16*k +: 8] * element_word[16*k +: 8];
        end
        first_1   <= expect_sc == 8'd0;
        last_1    <= end_symbol;
        symbol_1  <= expect_symbol;
        claimed_1 <= claimed;
    end

    logic        valid_2;
    logic        first_2;
    logic        last_2;
    logic [1:0]  symbol_2;
    logic        claimed_2;
    logic [31:0] power_2;
    logic [31:0] power_sum;

    // the sum is below 2^32, so it is formed modulo 2^32
    always_comb begin
        power_sum = '0;
        for (int k = 0; k < 4; k++) begin
            power_sum = power_sum
                      + {1'b0, high_square[k], low_square[k]}
                      + {{7{cross_product[k][15]}}, cross_product[k], 9'd0};
        end
    end

    always_ff @(posedge clk) begin
        power_2   <= power_sum;
        first_2   <= first_1;
        last_2    <= last_1;
        symbol_2  <= symbol_1;
        claimed_2 <= claimed_1;
    end

    logic        valid_3;
    logic        last_3;
    logic [1:0]  symbol_3;
    logic        claimed_3;
    logic [39:0] symbol_power;

    always_ff @(posedge clk) begin
        if (valid_2) begin
            symbol_power <= (first_2 ? 40'd0 : symbol_power) + {8'd0, power_2};
        end
        last_3    <= last_2;
        symbol_3  <= symbol_2;
        claimed_3 <= claimed_2;
    end

    logic        valid_4;
    logic [1:0]  symbol_4;
    logic        claimed_4;
    logic [31:0] symbol_rssi;

    always_ff @(posedge clk) begin
        if (valid_3 & last_3) begin
            symbol_rssi <= symbol_power[39:8];
        end
        symbol_4  <= symbol_3;
        claimed_4 <= claimed_3;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= good;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3 & last_3;
        end
    end

    // capture RSSI from the three symbol words
    logic [32:0] capture_sum;
    logic [33:0] capture_total;

    assign rssi_symbol_end = valid_4 & (symbol_4 == 2'd3) & claimed_4;
    assign capture_total   = {1'b0, capture_sum} + {2'd0, symbol_rssi};

    always_ff @(posedge clk) begin
        if (valid_4) begin
            if (symbol_4 == 2'd1) begin
                capture_sum <= {1'b0, symbol_rssi};
            end else begin
                capture_sum <= capture_total[32:0];
            end
        end
        if (rssi_symbol_end) begin
            cap_rssi <= capture_total[33:2];
        end
    end

    // spine registers and east output register
    logic        spine_valid [2];
    logic [31:0] spine_data [2];

    always_ff @(posedge clk) begin
        spine_data[0] <= symbol_rssi;
        spine_data[1] <= spine_data[0];
        rssi_data     <= spine_data[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            spine_valid[0] <= 1'b0;
            spine_valid[1] <= 1'b0;
        end else begin
            spine_valid[0] <= valid_4;
            spine_valid[1] <= spine_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_port) begin
            rssi_valid <= 1'b0;
        end else begin
            rssi_valid <= spine_valid[1];
        end
    end

endmodule
