// ======================================================================
// ncm_reset.sv  Reset synchronizer and port reset of one domain
// ======================================================================

module ncm_reset (
    input  logic clk,
    input  logic rst_n,
    output logic rst,
    output logic rst_port
);

    logic pin_sync;
    logic rst_q;

    ncm_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (pin_sync)
    );

    always_ff @(posedge clk) begin
        rst_q <= ~pin_sync;
    end

    assign rst = rst_q;

    // port reset starts a cycle early and ends with rst
    assign rst_port = ~pin_sync | rst_q;

endmodule
