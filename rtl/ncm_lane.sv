// ======================================================================
// ncm_lane.sv  Residual bank, cancel, correlate and residual energy
// ======================================================================

module ncm_lane #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // pass control
    input  logic         read_valid,
    input  logic [5:0]   read_group,
    input  logic         read_half,
    input  logic         pass_cancel,
    input  logic         pass_correlate,
    input  logic         pass_dmrs,

    // reference bits and previous estimate
    input  logic [1:0]   ref_previous,
    input  logic [1:0]   ref_current,
    input  logic [63:0]  estimate_previous,

    // line writes from the capture
    input  logic         line_we,
    input  logic [6:0]   line_addr,
    input  logic [63:0]  line_data,

    // to the reduction
    output logic [67:0]  lane_product,
    output logic [31:0]  lane_energy
);

    // ==================================================================
    // Stage control
    // ==================================================================

    logic        read_enable;
    logic [6:0]  read_addr;
    logic        access_valid;
    logic        data_valid;
    logic        write_valid;
    logic        product_valid;
    logic        cancel_q;
    logic        correlate_q;
    logic        dmrs_q;
    logic        pipeline_enable;
    logic        gclk;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable   <= 1'b0;
            access_valid  <= 1'b0;
            data_valid    <= 1'b0;
            write_valid   <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            read_enable   <= read_valid;
            access_valid  <= read_enable;
            data_valid    <= access_valid;
            write_valid   <= data_valid;
            product_valid <= write_valid;
        end
    end

    // pass flags change only between passes
    always_ff @(posedge clk) begin
        cancel_q    <= pass_cancel;
        correlate_q <= pass_correlate;
        dmrs_q      <= pass_dmrs;
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_addr <= {read_half, read_group};
        end
    end

    assign pipeline_enable = read_enable | access_valid | data_valid | write_valid | product_valid;

    ncm_clock_gate u_pipe_gate (
        .clk     (clk),
        .enable  (pipeline_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ==================================================================
    // Residual bank
    // ==================================================================

    logic [63:0] bank_rdata;
    logic        bank_wen;
    logic [6:0]  bank_waddr;
    logic [63:0] bank_wdata;

    ncm_sram_res_bank u_bank (
        .clk       (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (bank_rdata),
        .wen_in    (bank_wen),
        .waddr_in  (bank_waddr),
        .wdata_in  (bank_wdata)
    );

    // ==================================================================
    // Read data and address pipeline
    // ==================================================================

    logic [6:0]  access_addr;
    logic [6:0]  data_addr;
    logic [5:0]  write_group;
    logic [63:0] residual;
    logic [1:0]  previous_bits;
    logic [1:0]  current_bits_early;
    logic [1:0]  current_bits;

    always_ff @(posedge gclk) begin
        access_addr        <= read_addr;
        data_addr          <= access_addr;
        write_group        <= data_addr[5:0];
        residual           <= bank_rdata;
        previous_bits      <= ref_previous;
        current_bits_early <= ref_current;
        current_bits       <= current_bits_early;
    end

    // ==================================================================
    // RE type of this lane
    // ==================================================================

    // kept index i = 8 x group + LANE; SSS for 72 <= i <= 198
    function automatic logic sss_slot(input logic [5:0] group);
        logic [8:0] index;
        index = {group, 3'(LANE)};
        return (index >= 9'd72) && (index <= 9'd198);
    endfunction

    logic data_sss;
    logic write_sss;
    logic write_unused;
    logic data_unused;

    assign data_sss     = sss_slot(data_addr[5:0]);
    assign write_sss    = sss_slot(write_group);
    assign data_unused  = (LANE == 7) && (data_addr[5:0] == 6'd33);
    assign write_unused = (LANE == 7) && (write_group == 6'd33);

    // ==================================================================
    // Cancel the previous cell
    // ==================================================================

    function automatic logic [15:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'sd32767;
        end
        if (value < -18'sd32767) begin
            return -16'sd32767;
        end
        return value[15:0];
    endfunction

    // r' = r - c with c = h' u'; u'Q is 0 on an SSS RE
    function automatic logic [31:0] cancel_re(
        input logic [31:0] r,
        input logic [31:0] h,
        input logic [1:0]  u,
        input logic        enable,
        input logic        sss
    );
        logic signed [17:0] r_i;
        logic signed [17:0] r_q;
        logic signed [17:0] h_i;
        logic signed [17:0] h_q;
        logic signed [17:0] same_i;
        logic signed [17:0] same_q;
        logic signed [17:0] cross_i;
        logic signed [17:0] cross_q;
        r_i     = 18'(signed'(r[15:0]));
        r_q     = 18'(signed'(r[31:16]));
        h_i     = 18'(signed'(h[15:0]));
        h_q     = 18'(signed'(h[31:16]));
        same_i  = '0;
        same_q  = '0;
        cross_i = '0;
        cross_q = '0;
        if (enable) begin
            same_i = u[0] ? h_i : -h_i;
            same_q = u[0] ? h_q : -h_q;
            if (!sss) begin
                cross_i = u[1] ? -h_q : h_q;
                cross_q = u[1] ? h_i : -h_i;
            end
        end
        return {saturate(r_q + same_q + cross_q), saturate(r_i + same_i + cross_i)};
    endfunction

    logic [63:0] new_residual;

    assign new_residual[31:0]  = cancel_re(residual[31:0], estimate_previous[31:0], previous_bits,
                                           cancel_q, data_sss);
    assign new_residual[63:32] = cancel_re(residual[63:32], estimate_previous[63:32], previous_bits,
                                           cancel_q, data_sss);

    // ==================================================================
    // Write port, own write-back or capture line
    // ==================================================================

    // the scheduler keeps line writes out of the write-back cycles
    logic write_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_wen <= 1'b0;
        end else begin
            bank_wen <= line_we | (data_valid & ~data_unused);
        end
    end

    ncm_clock_gate u_write_gate (
        .clk     (clk),
        .enable  (line_we | data_valid),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        bank_waddr <= line_we ? line_addr : data_addr;
        bank_wdata <= line_we ? line_data : new_residual;
    end

    // a line write never meets a write-back
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(line_we && data_valid));

    // ==================================================================
    // Correlate the current cell
    // ==================================================================

    // p = u r' on SSS, p = r' conj(u) on DMRS
    function automatic logic [33:0] correlate_re(
        input logic [31:0] r,
        input logic [1:0]  u,
        input logic        sss
    );
        logic signed [16:0] r_i;
        logic signed [16:0] r_q;
        logic signed [16:0] p_i;
        logic signed [16:0] p_q;
        r_i = 17'(signed'(r[15:0]));
        r_q = 17'(signed'(r[31:16]));
        p_i = u[0] ? -r_i : r_i;
        p_q = u[0] ? -r_q : r_q;
        if (!sss) begin
            p_i = p_i + (u[1] ? -r_q : r_q);
            p_q = p_q + (u[1] ? r_i : -r_i);
        end
        return {p_q, p_i};
    endfunction

    logic        product_enable;
    logic [67:0] product;

    assign product_enable = correlate_q & (write_sss | dmrs_q) & ~write_unused;
    assign product        = {correlate_re(bank_wdata[63:32], current_bits, write_sss),
                             correlate_re(bank_wdata[31:0], current_bits, write_sss)};

    always_ff @(posedge gclk) begin
        lane_product <= product_enable ? product : '0;
    end

    // ==================================================================
    // Residual energy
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

    // one square per component, then their sum
    logic [29:0] component_square [4];

    always_ff @(posedge gclk) begin
        for (int c = 0; c < 4; c++) begin
            component_square[c] <= write_unused ? 30'd0 : square(magnitude(bank_wdata[16*c +: 16]));
        end
    end

    always_ff @(posedge gclk) begin
        lane_energy <= 32'(component_square[0]) + 32'(component_square[1])
                     + 32'(component_square[2]) + 32'(component_square[3]);
    end

endmodule
