// Naivasha-ICI inter-carrier interference canceller, top level.
module naivasha_ici #(
    parameter Q = 2
) (
    input         clk,
    input         rst_n,
    input         hclk,
    input         hresetn,
    input         si_valid,
    output        si_ready,
    input  [63:0] si_data,
    input         si_start,
    input         si_last,
    output        so_valid,
    input         so_ready,
    output [13:0] so_i,
    output [13:0] so_q,
    output [11:0] so_csi,
    output        so_start,
    output        so_last,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output        ahb_hresp,
    input         scan_en,
    input         test_mode,
    // The chains are stitched after placement, so scan_in is read only by
    // the stitched netlist.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [8:0]  scan_out
);

    // Resets
    wire compute_rst_n;
    wire fabric_rst_n;

    ici_reset_sync u_reset_sync_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (compute_rst_n)
    );

    ici_reset_sync u_reset_sync_hclk (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (fabric_rst_n)
    );

    // Register access
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    // Settings, coefficients, events
    wire [2:0]       ctrl_iterations;
    wire [1:0]       ctrl_fft;
    wire [1:0]       ctrl_const;
    wire [1:0]       coef_bank;
    wire [24*2*Q-1:0] coef_set;
    wire             ev_framing;
    wire             ev_length;
    wire             ev_symbol_in;
    wire             ev_symbol_out;
    wire             ev_discard;
    wire             writer_busy;
    wire             engine_busy;
    wire             out_busy;

    // Ring write port
    wire        wr_valid;
    wire [2:0]  wr_macro;
    wire [10:0] wr_row;
    wire [63:0] wr_data;
    wire        wr_accept;

    // Symbol record
    wire        rec_valid;
    wire [2:0]  rec_start_macro;
    wire [10:0] rec_start_row;
    wire [13:0] rec_count;
    wire        rec_closed;
    wire [2:0]  rec_iterations;
    wire [1:0]  rec_fft;
    wire [1:0]  rec_const;
    wire        rec_release;

    // Ring read port
    wire        rd_valid;
    wire [2:0]  rd_macro;
    wire [10:0] rd_row;
    wire [63:0] rd_data;

    // Position stream at stage 5
    wire        pos_valid;
    wire        pos_first;
    wire        pos_zero;
    wire        pos_emit;
    wire        pos_last;
    wire        pos_cancel;
    wire        pos_final;
    wire        pos_parity;
    wire [1:0]  pos_const;
    wire [7:0]  pos_dec;

    // Leakage at stage 9
    wire [11:0] leak_i;
    wire [11:0] leak_q;

    // Equalized carriers at stage 12
    wire        eq_valid;
    wire        eq_first;
    wire        eq_last;
    wire        eq_final;
    wire        eq_parity;
    wire [1:0]  eq_const;
    wire [13:0] eq_i;
    wire [13:0] eq_q;
    wire [11:0] eq_csi;

    // Decision writes
    wire        dw_valid;
    wire        dw_copy;
    wire [9:0]  dw_word;
    wire [63:0] dw_data;
    wire        dw_take;
    wire        out_pop;

    // Compute clock root gate
    // Every unit but the bridge's request side runs on clk_active, which
    // stops while no carrier, result or register access is anywhere in the
    // block. The enable stays up for two cycles after the activity ends, so
    // that event pulses registered on the last active edge are counted.
    wire       clk_active;
    wire       compute_active;
    wire       reg_active;
    reg  [1:0] active_tail;

    assign compute_active = si_valid | writer_busy | engine_busy | out_busy | reg_active | ~compute_rst_n;

    always @(posedge clk or negedge compute_rst_n) begin
        if (!compute_rst_n) begin
            active_tail <= 2'b11;
        end else begin
            active_tail <= {active_tail[0], compute_active};
        end
    end

    ici_clock_gate u_gate_compute (
        .clk         (clk),
        .enable      (compute_active | active_tail[0] | active_tail[1]),
        .test_enable (scan_en),
        .gclk        (clk_active)
    );

    ici_ahb_bridge #(
        .Q (Q)
    ) u_ahb_bridge (
        .hclk          (hclk),
        .hrst_n        (fabric_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .clk           (clk),
        .rst_n         (compute_rst_n),
        .reg_valid     (reg_valid),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_active    (reg_active),
        .scan_en       (scan_en)
    );

    ici_regfile #(
        .Q (Q)
    ) u_regfile (
        .clk             (clk_active),
        .rst_n           (compute_rst_n),
        .scan_en         (scan_en),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .ctrl_iterations (ctrl_iterations),
        .ctrl_fft        (ctrl_fft),
        .ctrl_const      (ctrl_const),
        .coef_bank       (coef_bank),
        .coef_set        (coef_set),
        .ev_framing      (ev_framing),
        .ev_length       (ev_length),
        .ev_symbol_in    (ev_symbol_in),
        .ev_symbol_out   (ev_symbol_out),
        .ev_discard      (ev_discard),
        .busy            (writer_busy | engine_busy | out_busy)
    );

    ici_input_writer u_input_writer (
        .clk             (clk_active),
        .rst_n           (compute_rst_n),
        .scan_en         (scan_en),
        .si_valid        (si_valid),
        .si_ready        (si_ready),
        .si_data         (si_data),
        .si_start        (si_start),
        .si_last         (si_last),
        .ctrl_iterations (ctrl_iterations),
        .ctrl_fft        (ctrl_fft),
        .ctrl_const      (ctrl_const),
        .wr_valid        (wr_valid),
        .wr_macro        (wr_macro),
        .wr_row          (wr_row),
        .wr_data         (wr_data),
        .wr_accept       (wr_accept),
        .rec_valid       (rec_valid),
        .rec_start_macro (rec_start_macro),
        .rec_start_row   (rec_start_row),
        .rec_count       (rec_count),
        .rec_closed      (rec_closed),
        .rec_iterations  (rec_iterations),
        .rec_fft         (rec_fft),
        .rec_const       (rec_const),
        .rec_release     (rec_release),
        .ev_framing      (ev_framing),
        .ev_length       (ev_length),
        .ev_symbol_in    (ev_symbol_in),
        .ev_discard      (ev_discard),
        .writer_busy     (writer_busy)
    );

    ici_ring u_ring (
        .clk       (clk_active),
        .rst_n     (compute_rst_n),
        .scan_en   (scan_en),
        .rd_valid  (rd_valid),
        .rd_macro  (rd_macro),
        .rd_row    (rd_row),
        .rd_data   (rd_data),
        .wr_valid  (wr_valid),
        .wr_macro  (wr_macro),
        .wr_row    (wr_row),
        .wr_data   (wr_data),
        .wr_accept (wr_accept)
    );

    ici_pass_sequencer #(
        .Q (Q)
    ) u_pass_sequencer (
        .clk             (clk_active),
        .rst_n           (compute_rst_n),
        .scan_en         (scan_en),
        .rec_valid       (rec_valid),
        .rec_start_macro (rec_start_macro),
        .rec_start_row   (rec_start_row),
        .rec_count       (rec_count),
        .rec_closed      (rec_closed),
        .rec_iterations  (rec_iterations),
        .rec_fft         (rec_fft),
        .rec_const       (rec_const),
        .rec_release     (rec_release),
        .rd_valid        (rd_valid),
        .rd_macro        (rd_macro),
        .rd_row          (rd_row),
        .wr_accept       (wr_accept),
        .wr_macro        (wr_macro),
        .pos_valid       (pos_valid),
        .pos_first       (pos_first),
        .pos_zero        (pos_zero),
        .pos_emit        (pos_emit),
        .pos_last        (pos_last),
        .pos_cancel      (pos_cancel),
        .pos_final       (pos_final),
        .pos_parity      (pos_parity),
        .pos_const       (pos_const),
        .pos_dec         (pos_dec),
        .coef_bank       (coef_bank),
        .dw_valid        (dw_valid),
        .dw_copy         (dw_copy),
        .dw_word         (dw_word),
        .dw_data         (dw_data),
        .dw_take         (dw_take),
        .out_pop         (out_pop),
        .engine_busy     (engine_busy)
    );

    ici_leakage_regen #(
        .Q (Q)
    ) u_leakage_regen (
        .clk        (clk_active),
        .rst_n      (compute_rst_n),
        .scan_en    (scan_en),
        .pos_valid  (pos_valid),
        .pos_first  (pos_first),
        .pos_zero   (pos_zero),
        .pos_cancel (pos_cancel),
        .pos_const  (pos_const),
        .pos_dec    (pos_dec),
        .pos_slope  (rd_data[63:44]),
        .coef_set   (coef_set),
        .leak_i     (leak_i),
        .leak_q     (leak_q)
    );

    ici_cancel_equalize #(
        .Q (Q)
    ) u_cancel_equalize (
        .clk        (clk_active),
        .rst_n      (compute_rst_n),
        .scan_en    (scan_en),
        .pos_valid  (pos_valid),
        .pos_first  (pos_first),
        .pos_emit   (pos_emit),
        .pos_last   (pos_last),
        .pos_cancel (pos_cancel),
        .pos_final  (pos_final),
        .pos_parity (pos_parity),
        .pos_const  (pos_const),
        .pos_yh     (rd_data[43:0]),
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
        .clk       (clk_active),
        .rst_n     (compute_rst_n),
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
        .dw_take   (dw_take)
    );

    ici_output_stage u_output_stage (
        .clk           (clk_active),
        .rst_n         (compute_rst_n),
        .scan_en       (scan_en),
        .eq_valid      (eq_valid),
        .eq_first      (eq_first),
        .eq_last       (eq_last),
        .eq_final      (eq_final),
        .eq_i          (eq_i),
        .eq_q          (eq_q),
        .eq_csi        (eq_csi),
        .so_valid      (so_valid),
        .so_ready      (so_ready),
        .so_i          (so_i),
        .so_q          (so_q),
        .so_csi        (so_csi),
        .so_start      (so_start),
        .so_last       (so_last),
        .out_pop       (out_pop),
        .ev_symbol_out (ev_symbol_out),
        .out_busy      (out_busy)
    );

    assign scan_out = 9'd0;

endmodule
