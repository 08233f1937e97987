// ======================================================================
// ncm_report.sv  Report queue and output skid buffer
// ======================================================================

module ncm_report (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_port,
    input  logic         scan_en,

    // record beats from the filter
    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    output logic         queue_room,

    // report stream pins
    output logic         rpt_valid,
    output logic [63:0]  rpt_data,
    input  logic         rpt_ready
);

    // ------------------------------------------------------------------
    // Queue write
    // ------------------------------------------------------------------

    logic        write_q;
    logic [63:0] write_data_q;
    logic [6:0]  write_ptr;
    logic [6:0]  fill;

    always_ff @(posedge clk) begin
        write_data_q <= beat_data;
        if (rst) begin
            write_q   <= 1'b0;
            write_ptr <= '0;
        end else begin
            write_q <= beat_valid;
            if (write_q) begin
                write_ptr <= write_ptr + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read ahead
    // ------------------------------------------------------------------

    // Beats read but not yet in the output register are limited to
    // three, the data flop and the two skid entries, so the skid never
    // overflows when rpt_ready stays low.
    logic        read_q;
    logic        sampled_q;
    logic        data_q;
    logic [5:0]  read_addr;
    logic [6:0]  read_ptr;
    logic [6:0]  stored;
    logic [1:0]  held;
    logic [1:0]  skid_count;
    logic [63:0] skid [2];
    logic [63:0] data_word;
    logic [63:0] read_word;
    logic        load;
    logic        take;
    logic        take_skid;
    logic        take_data;
    logic        push;
    logic        issue;

    assign load      = ~rpt_valid | rpt_ready;
    assign take_skid = load & (skid_count != 2'd0);
    assign take_data = load & (skid_count == 2'd0) & data_q;
    assign take      = take_skid | take_data;
    assign stored    = write_ptr - read_ptr;
    assign issue     = (stored != 7'd0) & ((held != 2'd3) | take);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q    <= 1'b0;
            sampled_q <= 1'b0;
            data_q    <= 1'b0;
            read_ptr  <= '0;
            held      <= '0;
        end else begin
            read_q    <= issue;
            sampled_q <= read_q;
            data_q    <= sampled_q | (data_q & ~take_data & ~push);
            if (issue) begin
                read_ptr <= read_ptr + 7'd1;
            end
            held <= held + {1'b0, issue} - {1'b0, take};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_addr <= read_ptr[5:0];
        end
    end

    ncm_sram_report_queue u_report_queue (
        .clk       (clk),
        .ren_in    (read_q),
        .raddr_in  (read_addr),
        .rdata_out (read_word),
        .wen_in    (write_q),
        .waddr_in  (write_ptr[5:0]),
        .wdata_in  (write_data_q)
    );

    always_ff @(posedge clk) begin
        if (sampled_q) begin
            data_word <= read_word;
        end
    end

    // ------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------

    logic skid_clock;

    // the data flop moves on when the skid has room
    assign push = data_q & ~take_data & (skid_count != 2'd2);

    ncm_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (push | take_skid),
        .scan_en (scan_en),
        .gclk    (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        if (take_skid) begin
            skid[0] <= (skid_count == 2'd2) ? skid[1] : data_word;
        end else if (skid_count == 2'd0) begin
            skid[0] <= data_word;
        end
        skid[1] <= data_word;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_count <= '0;
        end else begin
            skid_count <= skid_count + {1'b0, push} - {1'b0, take_skid};
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (load) begin
            rpt_data <= take_skid ? skid[0] : data_word;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_port) begin
            rpt_valid <= 1'b0;
        end else if (load) begin
            rpt_valid <= data_q | (skid_count != 2'd0);
        end
    end

    // ------------------------------------------------------------------
    // Room for a record
    // ------------------------------------------------------------------

    // Beats count from the filter's beat until they leave the output
    // register, and the room ends at 30 records. The filter, the
    // accumulator and the scheduler's two result slots hold four more
    // period ends, so a capture stalls once it would exceed 34 records
    // with rpt_ready low.
    logic       sent_q;
    logic [6:0] fill_next;

    assign fill_next = fill + {6'd0, beat_valid} - {6'd0, sent_q};

    always_ff @(posedge clk) begin
        if (rst) begin
            sent_q     <= 1'b0;
            fill       <= '0;
            queue_room <= 1'b0;
        end else begin
            sent_q     <= rpt_valid & rpt_ready;
            fill       <= fill_next;
            queue_room <= fill_next <= 7'd58;
        end
    end

endmodule
