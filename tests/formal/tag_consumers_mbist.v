// The cancel datapath and the slicer joined as in naivasha_ici, with a parity
// input for bubbles that only a changed copy reads. In the memory BIST part
// the slicer also takes the test's take, mbist_clear, from the top.
module tag_consumers (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         pos_valid,
    input         pos_first,
    input         pos_emit,
    input         pos_last,
    input         pos_cancel,
    input         pos_final,
    input         pos_parity,
    /* verilator lint_off UNUSEDSIGNAL */
    input         bubble_parity,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [1:0]  pos_const,
    input  [43:0] pos_yh,
    input  [11:0] leak_i,
    input  [11:0] leak_q,
    input         dw_take,
    input         mbist_clear,
    output        eq_valid,
    output        eq_first,
    output        eq_last,
    output        eq_final,
    output        eq_parity,
    output [1:0]  eq_const,
    output [13:0] eq_i,
    output [13:0] eq_q,
    output [11:0] eq_csi,
    output        dw_valid,
    output        dw_copy,
    output [9:0]  dw_word,
    output [63:0] dw_data
);

    wire entering_parity = pos_parity;

    ici_cancel_equalize #(
        .Q (2)
    ) u_cancel_equalize (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pos_valid  (pos_valid),
        .pos_first  (pos_first),
        .pos_emit   (pos_emit),
        .pos_last   (pos_last),
        .pos_cancel (pos_cancel),
        .pos_final  (pos_final),
        .pos_parity (entering_parity),
        .pos_const  (pos_const),
        .pos_yh     (pos_yh),
        .leak_i     (leak_i),
        .leak_q     (leak_q),
        .eq_valid   (eq_valid),
        .eq_first   (eq_first),
        .eq_last    (eq_last),
        .eq_final   (eq_final),
        .eq_parity  (eq_parity),
        .eq_const   (eq_const),
        .eq_i       (eq_i),
        .eq_q       (eq_q),
        .eq_csi     (eq_csi)
    );

    ici_slicer u_slicer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .eq_valid  (eq_valid),
        .eq_first  (eq_first),
        .eq_last   (eq_last),
        .eq_final  (eq_final),
        .eq_parity (eq_parity),
        .eq_const  (eq_const),
        .eq_i      (eq_i),
        .eq_q      (eq_q),
        .eq_csi    (eq_csi),
        .dw_valid  (dw_valid),
        .dw_copy   (dw_copy),
        .dw_word   (dw_word),
        .dw_data   (dw_data),
        .dw_take   (dw_take),
        .mbist_clear (mbist_clear)
    );

endmodule
