// One 2048x64 single-port kit SRAM with the BIST port parked
module ici_sram_2048x64 (
    input         clk,
    input         enable,
    input         write,
    input  [10:0] addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // A_DLY at 1 is the datasheet's recommended timing setting
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
