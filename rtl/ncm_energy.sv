// ======================================================================
// ncm_energy.sv  Energy accumulator and period ends
// ======================================================================

module ncm_energy (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // capture in processing
    input  logic         proc_start,
    input  logic [2:0]   proc_carrier,
    input  logic [2:0]   proc_beam,
    input  logic [1:0]   proc_shift,
    input  logic         proc_eop,
    input  logic [31:0]  proc_rssi,
    input  logic         empty_start,
    input  logic [7:0]   empty_key,

    // results
    input  logic         res_valid,
    output logic         res_ready,
    input  logic [4:0]   res_entry,
    input  logic [9:0]   res_pci,
    input  logic [27:0]  res_sss,
    input  logic [28:0]  res_dmrs,
    input  logic [28:0]  res_in,

    // period end of a discarded capture
    input  logic         drop_eop,
    input  logic [2:0]   drop_carrier,
    input  logic [2:0]   drop_beam,
    input  logic [1:0]   drop_shift,

    // cell-list commit
    input  logic         cl_clear,
    input  logic [4:0]   cl_clear_entry,

    // period end to the filter
    output logic         fin_valid,
    input  logic         fin_ready,
    output logic [4:0]   fin_entry,
    output logic [9:0]   fin_pci,
    output logic [2:0]   fin_carrier,
    output logic [2:0]   fin_beam,
    output logic         fin_sat,
    output logic [4:0]   fin_count,
    output logic [31:0]  fin_s,
    output logic [31:0]  fin_d,
    output logic [31:0]  fin_n,
    output logic [31:0]  fin_r
);

    // ==================================================================
    // Capture in processing and pending period ends
    // ==================================================================

    logic [255:0] pending;
    logic [2:0]   capture_carrier;
    logic [2:0]   capture_beam;
    logic         capture_eop;
    logic         capture_pending;
    logic [31:0]  capture_rssi;

    always_ff @(posedge clk) begin
        if (proc_start) begin
            capture_carrier <= proc_carrier;
            capture_beam    <= proc_beam;
            capture_eop     <= proc_eop;
            capture_pending <= pending[{proc_carrier, proc_beam, proc_shift}];
            capture_rssi    <= proc_rssi;
        end
    end

    // a discarded capture's flag set in the same cycle is kept for later
    always_ff @(posedge clk) begin
        for (int key = 0; key < 256; key++) begin
            if (rst) begin
                pending[key] <= 1'b0;
            end else if (drop_eop & ({drop_carrier, drop_beam, drop_shift} == 8'(key))) begin
                pending[key] <= 1'b1;
            end else if ((proc_start & ({proc_carrier, proc_beam, proc_shift} == 8'(key)))
                         | (empty_start & (empty_key == 8'(key)))) begin
                pending[key] <= 1'b0;
            end
        end
    end

    // ==================================================================
    // Result intake
    // ==================================================================

    // One result is in the read-modify-write at a time, which takes four
    // cycles against one result a pass. A result that can end a period
    // waits while the filter has not taken the last one, any other result
    // goes on. A result of the entry committed in this cycle is refused,
    // and the scheduler drops it.
    logic        accept;
    logic        step_read;
    logic        step_wait;
    logic        step_data;
    logic [7:0]  address;
    logic [255:0] valid_flags;

    assign res_ready = ~step_read & ~step_wait & ~step_data
                     & ~(fin_valid & (capture_eop | capture_pending));
    assign accept    = res_valid & res_ready & ~(cl_clear & (cl_clear_entry == res_entry));
    assign address   = {res_entry, capture_beam};

    logic        result_clock;
    logic [4:0]  result_entry;
    logic [9:0]  result_pci;
    logic [27:0] result_sss;
    logic [28:0] result_dmrs;
    logic [28:0] result_in;
    logic [31:0] result_rssi;
    logic [2:0]  result_carrier;
    logic [2:0]  result_beam;
    logic        result_eop;
    logic        result_restart;
    logic        old_valid;

    ncm_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_entry   <= res_entry;
        result_pci     <= res_pci;
        result_sss     <= res_sss;
        result_dmrs    <= res_dmrs;
        result_in      <= res_in;
        result_rssi    <= capture_rssi;
        result_carrier <= capture_carrier;
        result_beam    <= capture_beam;
        result_eop     <= capture_eop;
        result_restart <= capture_pending & ~capture_eop;
        old_valid      <= valid_flags[address];
    end

    // A commit during the read-modify-write clears the flag, and the
    // result gives no period end.
    logic result_live;
    logic result_stale;

    assign result_stale = cl_clear & (cl_clear_entry == result_entry);

    always_ff @(posedge clk) begin
        if (rst) begin
            result_live <= 1'b0;
        end else if (accept) begin
            result_live <= 1'b1;
        end else if (result_stale) begin
            result_live <= 1'b0;
        end
    end

    // valid flags, set at intake
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 256; slot++) begin
            if (rst) begin
                valid_flags[slot] <= 1'b0;
            end else if (cl_clear & (cl_clear_entry == 5'(slot >> 3))) begin
                valid_flags[slot] <= 1'b0;
            end else if (accept & (address == 8'(slot))) begin
                valid_flags[slot] <= ~capture_eop;
            end
        end
    end

    // ==================================================================
    // Energy SRAMs
    // ==================================================================

    logic        step_write;
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sss_word;
    logic [63:0] dmrs_word;
    logic [63:0] inoise_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] sss_read;
    logic [63:0] dmrs_read;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0] inoise_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_read  <= 1'b0;
            step_wait  <= 1'b0;
            step_data  <= 1'b0;
            step_write <= 1'b0;
        end else begin
            step_read  <= accept;
            step_wait  <= step_read;
            step_data  <= step_wait;
            step_write <= step_data;
        end
    end

    assign sram_enable = step_read | step_write;
    assign sram_write  = step_write;

    always_ff @(posedge clk) begin
        if (accept) begin
            sram_address <= address;
        end
    end

    ncm_sram_energy u_sss_energy (
        .clk     (clk),
        .ce_in   (sram_enable),
        .we_in   (sram_write),
        .addr_in (sram_address),
        .wd_in   (sss_word),
        .rd_out  (sss_read)
    );

    ncm_sram_energy u_dmrs_energy (
        .clk     (clk),
        .ce_in   (sram_enable),
        .we_in   (sram_write),
        .addr_in (sram_address),
        .wd_in   (dmrs_word),
        .rd_out  (dmrs_read)
    );

    ncm_sram_energy u_inoise (
        .clk     (clk),
        .ce_in   (sram_enable),
        .we_in   (sram_write),
        .addr_in (sram_address),
        .wd_in   (inoise_word),
        .rd_out  (inoise_read)
    );

    logic        read_clock;
    logic        sss_sticky;
    logic [36:0] sss_old;
    logic        dmrs_sticky;
    logic [31:0] dmrs_old;
    logic [63:0] inoise_old;

    ncm_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (step_wait),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always_ff @(posedge read_clock) begin
        sss_sticky  <= sss_read[63];
        sss_old     <= sss_read[36:0];
        dmrs_sticky <= dmrs_read[63];
        dmrs_old    <= dmrs_read[31:0];
        inoise_old <= inoise_read;
    end

    // ==================================================================
    // Accumulation
    // ==================================================================

    // A word whose flag is 0 reads as zero, and a capture that restarts
    // the period adds to zero.
    logic        base_valid;
    logic [31:0] base_s;
    logic [4:0]  base_count;
    logic [31:0] base_d;
    logic [31:0] base_n;
    logic [31:0] base_r;
    logic [31:0] sum_s;
    logic [4:0]  sum_count;
    logic [31:0] sum_d;
    logic [31:0] sum_n;
    logic [31:0] sum_r;
    logic        sticky_s;
    logic        sticky_d;

    assign base_valid = old_valid & ~result_restart;
    assign base_s     = base_valid ? sss_old[31:0]    : 32'd0;
    assign base_count = base_valid ? sss_old[36:32]   : 5'd0;
    assign base_d     = base_valid ? dmrs_old[31:0]   : 32'd0;
    assign base_n     = base_valid ? inoise_old[31:0] : 32'd0;
    assign base_r     = base_valid ? inoise_old[63:32] : 32'd0;

    // beam sums, wrapping in this version with the sticky bits at 0
    assign sum_s     = base_s + {4'd0, result_sss};
    assign sum_d     = base_d + {3'd0, result_dmrs};
    assign sum_n     = base_n + {3'd0, result_in};
    assign sum_r     = base_r + result_rssi;
    assign sum_count = (base_count == 5'd31) ? 5'd31 : base_count + 5'd1;
    assign sticky_s  = 1'b0;
    assign sticky_d  = 1'b0;

    // ==================================================================
    // Write-back and period end
    // ==================================================================

    logic update_clock;
    logic period_end;
    logic period_clock;

    // the old sums end a period only when they hold a capture
    assign period_end = step_data & result_live & ~result_stale & (result_eop | (result_restart & old_valid));

    ncm_clock_gate u_update_gate (
        .clk     (clk),
        .enable  (step_data),
        .scan_en (scan_en),
        .gclk    (update_clock)
    );

    always_ff @(posedge update_clock) begin
        sss_word    <= {sticky_s, 26'd0, sum_count, sum_s};
        dmrs_word   <= {sticky_d, 31'd0, sum_d};
        inoise_word <= {sum_r, sum_n};
    end

    ncm_clock_gate u_period_gate (
        .clk     (clk),
        .enable  (period_end),
        .scan_en (scan_en),
        .gclk    (period_clock)
    );

    always_ff @(posedge period_clock) begin
        fin_entry   <= result_entry;
        fin_pci     <= result_pci;
        fin_carrier <= result_carrier;
        fin_beam    <= result_beam;
        if (result_restart) begin
            fin_sat   <= sss_sticky | dmrs_sticky;
            fin_count <= sss_old[36:32];
            fin_s     <= sss_old[31:0];
            fin_d     <= dmrs_old[31:0];
            fin_n     <= inoise_old[31:0];
            fin_r     <= inoise_old[63:32];
        end else begin
            fin_sat   <= sticky_s | sticky_d;
            fin_count <= sum_count;
            fin_s     <= sum_s;
            fin_d     <= sum_d;
            fin_n     <= sum_n;
            fin_r     <= sum_r;
        end
    end

    // a commit drops a period end that the filter has not taken
    always_ff @(posedge clk) begin
        if (rst) begin
            fin_valid <= 1'b0;
        end else if (period_end) begin
            fin_valid <= 1'b1;
        end else if (fin_ready | (cl_clear & (cl_clear_entry == fin_entry))) begin
            fin_valid <= 1'b0;
        end
    end

endmodule
