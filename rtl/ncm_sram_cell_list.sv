// ======================================================================
// ncm_sram_cell_list.sv  Cell list, 32 entries
// ======================================================================

module ncm_sram_cell_list (
    input  logic            clk,
    input  logic            ce_in,
    input  logic            we_in,
    input  logic [4:0]      addr_in,
    input  logic [45:0]     wd_in,
    output logic [45:0]     rd_out
);

    fakeram_32x46 u_macro (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
