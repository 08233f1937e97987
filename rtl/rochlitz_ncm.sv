// ======================================================================
// rochlitz_ncm.sv  Neighbor-cell SSB measurement engine, top level
// ======================================================================

module rochlitz_ncm (
    // clocks, resets and scan (south)
    input  logic        clk,
    input  logic        ctrl_clk,
    input  logic        rst_n,
    input  logic        ctrl_rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out,

    // RE stream (west)
    input  logic        re_valid,
    input  logic [63:0] re_data,
    input  logic [15:0] re_tag,
    output logic        re_ready,

    // report stream (east)
    output logic        rpt_valid,
    output logic [63:0] rpt_data,
    input  logic        rpt_ready,

    // RSSI to the AGC (east)
    output logic        rssi_valid,
    output logic [31:0] rssi_data,

    // register port (north)
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata
);

    // ==================================================================
    // Resets
    // ==================================================================

    logic rst;
    logic rst_port;
    logic ctrl_rst;
    logic ctrl_rst_port;

    ncm_reset u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .rst      (rst),
        .rst_port (rst_port)
    );

    ncm_reset u_ctrl_reset (
        .clk      (ctrl_clk),
        .rst_n    (ctrl_rst_n),
        .rst      (ctrl_rst),
        .rst_port (ctrl_rst_port)
    );

    // chains are stitched in the layout
    assign scan_out = '0;

    // ==================================================================
    // Unit connections
    // ==================================================================

    // capture and scheduler
    logic [1:0]   half_free;
    logic         cap_start;
    logic         cap_half;
    logic [2:0]   cap_carrier;
    logic [2:0]   cap_beam;
    logic [1:0]   cap_shift;
    logic         cap_eop;
    logic         cap_done;
    logic [31:0]  cap_rssi;
    logic         cap_abort;

    // line writes
    logic         bank_free;
    logic         line_we;
    logic [6:0]   line_addr;
    logic [511:0] line_data;

    // discarded captures and counters
    logic         cnt_dropped;
    logic         cnt_framing;
    logic         drop_eop;
    logic [2:0]   drop_carrier;
    logic [2:0]   drop_beam;
    logic [1:0]   drop_shift;

    // processing and accumulator
    logic         proc_start;
    logic         proc_done;
    logic [2:0]   proc_carrier;
    logic [2:0]   proc_beam;
    logic [1:0]   proc_shift;
    logic         proc_eop;
    logic [31:0]  proc_rssi;
    logic         empty_start;
    logic [7:0]   empty_key;
    logic         res_valid;
    logic         res_ready;
    logic [4:0]   res_entry;
    logic [9:0]   res_pci;
    logic [27:0]  res_sss;
    logic [28:0]  res_dmrs;
    logic [28:0]  res_in;

    // register port and scheduler
    logic         cl_wr_req;
    logic [4:0]   cl_wr_entry;
    logic [45:0]  cl_wr_data;
    logic         cl_wr_ack;
    logic         cl_rd_req;
    logic [4:0]   cl_rd_entry;
    logic         cl_rd_ack;
    logic [45:0]  cl_rd_data;
    logic         cl_clear;
    logic [4:0]   cl_clear_entry;
    logic [31:0]  det_threshold;
    logic         max_loop_clear;
    logic [1:0]   stat_half_busy;
    logic [15:0]  stat_max_loop;
    logic [15:0]  stat_last_capture;
    logic [3:0]   filter_k;

    // order reads
    logic         ord_req;
    logic [7:0]   ord_addr;
    logic         ord_gnt;
    logic         ord_valid;
    logic [15:0]  ord_rsrp;
    logic         ord_fvalid;

    // period ends and record beats
    logic         fin_valid;
    logic         fin_ready;
    logic [4:0]   fin_entry;
    logic [9:0]   fin_pci;
    logic [2:0]   fin_carrier;
    logic [2:0]   fin_beam;
    logic         fin_sat;
    logic [4:0]   fin_count;
    logic [31:0]  fin_s;
    logic [31:0]  fin_d;
    logic [31:0]  fin_n;
    logic [31:0]  fin_r;
    logic         beat_valid;
    logic [63:0]  beat_data;
    logic         queue_room;

    // passes
    logic         read_valid;
    logic [5:0]   read_group;
    logic         read_half;
    logic         shift_valid;
    logic         pass_cancel;
    logic         pass_correlate;
    logic         pass_dmrs;
    logic [9:0]   stream_pci;
    logic [2:0]   stream_beam;
    logic [15:0]  ref_current;
    logic [15:0]  ref_previous;
    logic [543:0] lane_product;
    logic [255:0] lane_energy;
    logic [511:0] lane_estimate;
    logic [27:0]  e_sss;
    logic [28:0]  e_dmrs;
    logic [28:0]  e_in;

    // ==================================================================
    // West band
    // ==================================================================

    ncm_capture u_capture (
        .clk          (clk),
        .rst          (rst),
        .rst_port     (rst_port),
        .scan_en      (scan_en),
        .re_valid     (re_valid),
        .re_data      (re_data),
        .re_tag       (re_tag),
        .re_ready     (re_ready),
        .rssi_valid   (rssi_valid),
        .rssi_data    (rssi_data),
        .half_free    (half_free),
        .cap_start    (cap_start),
        .cap_half     (cap_half),
        .cap_carrier  (cap_carrier),
        .cap_beam     (cap_beam),
        .cap_shift    (cap_shift),
        .cap_eop      (cap_eop),
        .cap_done     (cap_done),
        .cap_rssi     (cap_rssi),
        .cap_abort    (cap_abort),
        .bank_free    (bank_free),
        .line_we      (line_we),
        .line_addr    (line_addr),
        .line_data    (line_data),
        .cnt_dropped  (cnt_dropped),
        .cnt_framing  (cnt_framing),
        .drop_eop     (drop_eop),
        .drop_carrier (drop_carrier),
        .drop_beam    (drop_beam),
        .drop_shift   (drop_shift)
    );

    // ==================================================================
    // Residual field
    // ==================================================================

    for (genvar j = 0; j < 8; j++) begin : u_lane
        ncm_lane #(
            .LANE (j)
        ) u_lane (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (scan_en),
            .read_valid       (read_valid),
            .read_group       (read_group),
            .read_half        (read_half),
            .pass_cancel    (pass_cancel),
            .pass_correlate (pass_correlate),
            .pass_dmrs      (pass_dmrs),
            .ref_previous       (ref_previous[2*j +: 2]),
            .ref_current        (ref_current[2*j +: 2]),
            .estimate_previous       (lane_estimate[64*j +: 64]),
            .line_we        (line_we),
            .line_addr      (line_addr),
            .line_data      (line_data[64*j +: 64]),
            .lane_product      (lane_product[68*j +: 68]),
            .lane_energy    (lane_energy[32*j +: 32])
        );
    end

    // ==================================================================
    // Center
    // ==================================================================

    ncm_seqgen u_seqgen (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stream_pci     (stream_pci),
        .stream_beam    (stream_beam),
        .shift_valid (shift_valid),
        .shift_group (read_group),
        .ref_current     (ref_current),
        .ref_previous    (ref_previous)
    );

    ncm_reduce u_reduce (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .read_valid    (read_valid),
        .read_group    (read_group),
        .lane_product   (lane_product),
        .lane_energy (lane_energy),
        .lane_estimate    (lane_estimate),
        .e_sss       (e_sss),
        .e_dmrs      (e_dmrs),
        .e_in        (e_in)
    );

    ncm_sched u_sched (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .half_free         (half_free),
        .cap_start         (cap_start),
        .cap_half          (cap_half),
        .cap_carrier       (cap_carrier),
        .cap_beam          (cap_beam),
        .cap_shift         (cap_shift),
        .cap_eop           (cap_eop),
        .cap_done          (cap_done),
        .cap_rssi          (cap_rssi),
        .cap_abort         (cap_abort),
        .bank_free         (bank_free),
        .cl_wr_req         (cl_wr_req),
        .cl_wr_entry       (cl_wr_entry),
        .cl_wr_data        (cl_wr_data),
        .cl_wr_ack         (cl_wr_ack),
        .cl_rd_req         (cl_rd_req),
        .cl_rd_entry       (cl_rd_entry),
        .cl_rd_ack         (cl_rd_ack),
        .cl_rd_data        (cl_rd_data),
        .cl_clear          (cl_clear),
        .cl_clear_entry    (cl_clear_entry),
        .det_threshold     (det_threshold),
        .max_loop_clear    (max_loop_clear),
        .stat_half_busy    (stat_half_busy),
        .stat_max_loop     (stat_max_loop),
        .stat_last_capture (stat_last_capture),
        .ord_req           (ord_req),
        .ord_addr          (ord_addr),
        .ord_gnt           (ord_gnt),
        .ord_valid         (ord_valid),
        .ord_rsrp          (ord_rsrp),
        .ord_fvalid        (ord_fvalid),
        .proc_start        (proc_start),
        .proc_done         (proc_done),
        .empty_start       (empty_start),
        .empty_key         (empty_key),
        .proc_carrier      (proc_carrier),
        .proc_beam         (proc_beam),
        .proc_shift        (proc_shift),
        .proc_eop          (proc_eop),
        .proc_rssi         (proc_rssi),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_entry         (res_entry),
        .res_pci           (res_pci),
        .res_sss           (res_sss),
        .res_dmrs          (res_dmrs),
        .res_in            (res_in),
        .read_valid          (read_valid),
        .read_group          (read_group),
        .read_half           (read_half),
        .shift_valid       (shift_valid),
        .pass_cancel       (pass_cancel),
        .pass_correlate    (pass_correlate),
        .pass_dmrs         (pass_dmrs),
        .stream_pci           (stream_pci),
        .stream_beam          (stream_beam),
        .e_sss             (e_sss),
        .e_dmrs            (e_dmrs),
        .e_in              (e_in)
    );

    ncm_regs u_regs (
        .clk               (clk),
        .rst               (rst),
        .ctrl_clk          (ctrl_clk),
        .ctrl_rst          (ctrl_rst),
        .ctrl_rst_port     (ctrl_rst_port),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .filter_k          (filter_k),
        .det_threshold     (det_threshold),
        .max_loop_clear    (max_loop_clear),
        .cl_wr_req         (cl_wr_req),
        .cl_wr_entry       (cl_wr_entry),
        .cl_wr_data        (cl_wr_data),
        .cl_wr_ack         (cl_wr_ack),
        .cl_rd_req         (cl_rd_req),
        .cl_rd_entry       (cl_rd_entry),
        .cl_rd_ack         (cl_rd_ack),
        .cl_rd_data        (cl_rd_data),
        .stat_half_busy    (stat_half_busy),
        .stat_max_loop     (stat_max_loop),
        .stat_last_capture (stat_last_capture),
        .proc_done         (proc_done),
        .cnt_dropped       (cnt_dropped),
        .cnt_framing       (cnt_framing)
    );

    // ==================================================================
    // East field
    // ==================================================================

    ncm_energy u_energy (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .proc_start     (proc_start),
        .proc_carrier   (proc_carrier),
        .proc_beam      (proc_beam),
        .proc_shift     (proc_shift),
        .proc_eop       (proc_eop),
        .proc_rssi      (proc_rssi),
        .empty_start    (empty_start),
        .empty_key      (empty_key),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_entry      (res_entry),
        .res_pci        (res_pci),
        .res_sss        (res_sss),
        .res_dmrs       (res_dmrs),
        .res_in         (res_in),
        .drop_eop       (drop_eop),
        .drop_carrier   (drop_carrier),
        .drop_beam      (drop_beam),
        .drop_shift     (drop_shift),
        .cl_clear       (cl_clear),
        .cl_clear_entry (cl_clear_entry),
        .fin_valid      (fin_valid),
        .fin_ready      (fin_ready),
        .fin_entry      (fin_entry),
        .fin_pci        (fin_pci),
        .fin_carrier    (fin_carrier),
        .fin_beam       (fin_beam),
        .fin_sat        (fin_sat),
        .fin_count      (fin_count),
        .fin_s          (fin_s),
        .fin_d          (fin_d),
        .fin_n          (fin_n),
        .fin_r          (fin_r)
    );

    ncm_filter u_filter (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .fin_valid      (fin_valid),
        .fin_ready      (fin_ready),
        .fin_entry      (fin_entry),
        .fin_pci        (fin_pci),
        .fin_carrier    (fin_carrier),
        .fin_beam       (fin_beam),
        .fin_sat        (fin_sat),
        .fin_count      (fin_count),
        .fin_s          (fin_s),
        .fin_d          (fin_d),
        .fin_n          (fin_n),
        .fin_r          (fin_r),
        .filter_k       (filter_k),
        .cl_clear       (cl_clear),
        .cl_clear_entry (cl_clear_entry),
        .ord_req        (ord_req),
        .ord_addr       (ord_addr),
        .ord_gnt        (ord_gnt),
        .ord_valid      (ord_valid),
        .ord_rsrp       (ord_rsrp),
        .ord_fvalid     (ord_fvalid),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .queue_room     (queue_room)
    );

    ncm_report u_report (
        .clk        (clk),
        .rst        (rst),
        .rst_port   (rst_port),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .queue_room (queue_room),
        .rpt_valid  (rpt_valid),
        .rpt_data   (rpt_data),
        .rpt_ready  (rpt_ready)
    );

endmodule
