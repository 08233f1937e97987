// ======================================================================
// ncm_regs.sv  Register port, crossing and configuration registers
// ======================================================================

module ncm_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         ctrl_clk,
    input  logic         ctrl_rst,
    input  logic         ctrl_rst_port,

    // register port pins
    input  logic         reg_req,
    input  logic         reg_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // configuration
    output logic [3:0]   filter_k,
    output logic [31:0]  det_threshold,
    output logic         max_loop_clear,

    // cell list through the scheduler
    output logic         cl_wr_req,
    output logic [4:0]   cl_wr_entry,
    output logic [45:0]  cl_wr_data,
    input  logic         cl_wr_ack,
    output logic         cl_rd_req,
    output logic [4:0]   cl_rd_entry,
    input  logic         cl_rd_ack,
    input  logic [45:0]  cl_rd_data,

    // status and counters
    input  logic [1:0]   stat_half_busy,
    input  logic [15:0]  stat_max_loop,
    input  logic [15:0]  stat_last_capture,
    input  logic         proc_done,
    input  logic         cnt_dropped,
    input  logic         cnt_framing
);

    // ==================================================================
    // Control clock side
    // ==================================================================

    logic        pin_req;
    logic        pin_we;
    logic [11:2] pin_addr;
    logic [31:0] pin_wdata;
    logic        forward_req;
    logic        ack_sync;
    logic [1:0]  quiet;
    logic        core_ack;
    logic [31:0] core_rdata;

    // pin registers
    always_ff @(posedge ctrl_clk) begin
        pin_req   <= reg_req;
        pin_we    <= reg_we;
        pin_addr  <= reg_addr[11:2];
        pin_wdata <= reg_wdata;
    end

    ncm_sync u_ack_sync (
        .clk (ctrl_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    // A request is forwarded only after the acknowledge synchronizer has
    // read 0 for three cycles, so an acknowledge still crossing from an
    // abandoned access or from before a control reset is never taken.
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            quiet <= '0;
        end else if (forward_req | ack_sync) begin
            quiet <= '0;
        end else if (quiet != 2'd3) begin
            quiet <= quiet + 2'd1;
        end
    end

    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            forward_req <= 1'b0;
        end else begin
            forward_req <= pin_req & (forward_req | (quiet == 2'd3));
        end
    end

    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst_port) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= ack_sync & forward_req;
        end
    end

    // read data captured under the synchronized acknowledge
    always_ff @(posedge ctrl_clk) begin
        if (ack_sync & ~reg_ack) begin
            reg_rdata <= core_rdata;
        end
    end

    // ==================================================================
    // Core clock side
    // ==================================================================

    logic        req_sync;
    logic        active;
    logic        issue;
    logic        abandon;
    logic        start;
    logic        finish;
    logic        access_we;
    logic [11:2] access_addr;
    logic [31:0] access_wdata;

    ncm_sync u_req_sync (
        .clk (clk),
        .d   (forward_req),
        .q   (req_sync)
    );

    assign start = req_sync & ~active & ~core_ack & ~rst;

    // address and data held by the controller, captured under req_sync
    always_ff @(posedge clk) begin
        if (start) begin
            access_we    <= pin_we;
            access_addr  <= pin_addr;
            access_wdata <= pin_wdata;
        end
    end

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    localparam logic [9:0] ADDR_ID        = 10'h000;
    localparam logic [9:0] ADDR_CONTROL   = 10'h001;
    localparam logic [9:0] ADDR_THRESHOLD = 10'h002;
    localparam logic [9:0] ADDR_STATUS    = 10'h003;
    localparam logic [9:0] ADDR_DONE      = 10'h004;
    localparam logic [9:0] ADDR_DROPPED   = 10'h005;
    localparam logic [9:0] ADDR_FRAMING   = 10'h006;
    localparam logic [9:0] ADDR_MAX_LOOP  = 10'h007;
    localparam logic [9:0] ADDR_LAST_CAP  = 10'h008;

    logic cell_access;
    logic write_now;

    assign cell_access = access_addr[11:8] == 4'b0100;
    assign write_now   = issue & access_we;

    // ------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------

    // A cell-list access runs to its acknowledge from the scheduler even
    // when the request falls, because cl_wr_req and cl_rd_req are held
    // until then. The port acknowledge is then left out.
    assign finish = (issue & ~(cell_access & (access_addr[2] | ~access_we)))
                  | cl_wr_ack
                  | cl_rd_ack;

    always_ff @(posedge clk) begin
        if (rst) begin
            active    <= 1'b0;
            issue     <= 1'b0;
            abandon   <= 1'b0;
            cl_wr_req <= 1'b0;
            cl_rd_req <= 1'b0;
        end else begin
            issue <= start;
            if (start) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
            if (start) begin
                abandon <= 1'b0;
            end else if (active & ~req_sync) begin
                abandon <= 1'b1;
            end
            if (issue & cell_access & access_we & access_addr[2]) begin
                cl_wr_req <= 1'b1;
            end else if (cl_wr_ack) begin
                cl_wr_req <= 1'b0;
            end
            if (issue & cell_access & ~access_we) begin
                cl_rd_req <= 1'b1;
            end else if (cl_rd_ack) begin
                cl_rd_req <= 1'b0;
            end
        end
    end

    assign cl_wr_entry = access_addr[7:3];
    assign cl_rd_entry = access_addr[7:3];

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic [31:0] cell_low;
    logic        core_reset_flag;
    logic [15:0] count_done;
    logic [15:0] count_dropped;
    logic [15:0] count_framing;

    assign cl_wr_data = {access_wdata[13:0], cell_low};

    always_ff @(posedge clk) begin
        if (write_now & cell_access & ~access_addr[2]) begin
            cell_low <= access_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            filter_k        <= 4'd4;
            det_threshold   <= '0;
            core_reset_flag <= 1'b1;
            max_loop_clear  <= 1'b0;
        end else begin
            if (write_now & (access_addr == ADDR_CONTROL)) begin
                filter_k <= access_wdata[3:0];
            end
            if (write_now & (access_addr == ADDR_THRESHOLD)) begin
                det_threshold <= access_wdata;
            end
            if (write_now & (access_addr == ADDR_STATUS) & access_wdata[0]) begin
                core_reset_flag <= 1'b0;
            end
            max_loop_clear <= write_now & (access_addr == ADDR_MAX_LOOP);
        end
    end

    // counters, a write clears and wins over a count
    always_ff @(posedge clk) begin
        if (rst) begin
            count_done    <= '0;
            count_dropped <= '0;
            count_framing <= '0;
        end else begin
            if (write_now & (access_addr == ADDR_DONE)) begin
                count_done <= '0;
            end else if (proc_done) begin
                count_done <= count_done + 16'd1;
            end
            if (write_now & (access_addr == ADDR_DROPPED)) begin
                count_dropped <= '0;
            end else if (cnt_dropped & (count_dropped != 16'hFFFF)) begin
                count_dropped <= count_dropped + 16'd1;
            end
            if (write_now & (access_addr == ADDR_FRAMING)) begin
                count_framing <= '0;
            end else if (cnt_framing & (count_framing != 16'hFFFF)) begin
                count_framing <= count_framing + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read data and acknowledge
    // ------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (access_addr)
            ADDR_ID:        read_value = 32'h4E434D01;
            ADDR_CONTROL:   read_value = {28'd0, filter_k};
            ADDR_THRESHOLD: read_value = det_threshold;
            ADDR_STATUS:    read_value = {29'd0, stat_half_busy, core_reset_flag};
            ADDR_DONE:      read_value = {16'd0, count_done};
            ADDR_DROPPED:   read_value = {16'd0, count_dropped};
            ADDR_FRAMING:   read_value = {16'd0, count_framing};
            ADDR_MAX_LOOP:  read_value = {16'd0, stat_max_loop};
            ADDR_LAST_CAP:  read_value = {16'd0, stat_last_capture};
            default:        read_value = '0;
        endcase
        if (cl_rd_ack) begin
            read_value = access_addr[2] ? {18'd0, cl_rd_data[45:32]} : cl_rd_data[31:0];
        end
    end

    // Acknowledge and read data are cleared only while req_sync is low,
    // not by the core reset, so an acknowledge already given survives a
    // core reset until the controller lowers its request.
    always_ff @(posedge clk) begin
        if (~req_sync) begin
            core_ack   <= 1'b0;
            core_rdata <= '0;
        end else if (finish & ~abandon) begin
            core_ack   <= 1'b1;
            core_rdata <= read_value;
        end
    end

endmodule
