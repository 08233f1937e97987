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
    input  logic [8:0]  scan_in,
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

    assign scan_out = '0;
    assign re_ready = 1'b0;
    assign rpt_valid = 1'b0;
    assign rpt_data = '0;
    assign rssi_valid = 1'b0;
    assign rssi_data = '0;
    assign reg_ack = 1'b0;
    assign reg_rdata = '0;

endmodule
