// ======================================================================
// fakeram_32x46.v  Behavioural model of the 32x46 single-port SRAM
// ======================================================================

`timescale 1ns/1ps

module fakeram_32x46 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [4:0]    addr_in,
    input  wire [45:0]   wd_in,
    output reg  [45:0]   rd_out
);

    reg [45:0] mem [0:31];

    // a write cycle also reads the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule
