// Cancel-and-equalize datapath. A delay line of Q positions holds Y and H
// until the position that completes the carrier arrives, and the carrier then
// runs alongside the regenerator's stages so that its leakage meets it at
// stage 9. We subtract the leakage, rotate by conj(H), form abs(H)^2, and
// round and saturate both, with the results held at stage 12.
module ici_cancel_equalize #(
    parameter Q = 2
) (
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
    input  [1:0]  pos_const,
    input  [43:0] pos_yh,
    input  [11:0] leak_i,
    input  [11:0] leak_q,
    output        eq_valid,
    output        eq_first,
    output        eq_last,
    output        eq_final,
    output        eq_parity,
    output [1:0]  eq_const,
    output [13:0] eq_i,
    output [13:0] eq_q,
    output [11:0] eq_csi
);

    integer stage;

    // Clock gates
    wire entering = pos_valid & pos_emit;
    reg  [12:6] valid;
    wire line_clock;
    wire pipe_clock;

    ici_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (pos_valid),
        .test_enable (scan_en),
        .gclk        (line_clock)
    );

    ici_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (entering | (|valid)),
        .test_enable (scan_en),
        .gclk        (pipe_clock)
    );

    // Y/H delay line, oldest word in entry Q-1
    reg [43:0] line [0:Q-1];
    reg        first_pending;

    always @(posedge line_clock) begin
        line[0] <= pos_yh;
        for (stage = 1; stage < Q; stage = stage + 1)
            line[stage] <= pos_first ? 44'd0 : line[stage-1];
    end

    // The first emitting position after pos_first completes carrier 0
    always @(posedge line_clock or negedge rst_n) begin
        if (!rst_n)
            first_pending <= 1'b0;
        else
            first_pending <= (pos_first | first_pending) & ~pos_emit;
    end

    wire [5:0] entering_tags = {(pos_first | first_pending), pos_last, pos_final, pos_parity, pos_const};

    // Valid bits and tags of stages 6 to 12
    reg [5:0] tags [6:12];

    always @(posedge pipe_clock or negedge rst_n) begin
        if (!rst_n)
            valid <= 7'd0;
        else
            valid <= {valid[11:6], entering};
    end

    always @(posedge pipe_clock) begin
        tags[6] <= entering_tags;
        for (stage = 7; stage <= 12; stage = stage + 1)
            tags[stage] <= tags[stage-1];
    end

    // Y and H wait for the leakage in stages 6 to 9
    reg [43:0] carrier [6:9];

    always @(posedge pipe_clock) begin
        carrier[6] <= line[Q-1];
        for (stage = 7; stage <= 9; stage = stage + 1)
            carrier[stage] <= carrier[stage-1];
    end

    // E = Y - L at stage 10
    wire signed [12:0] y_re = {{2{carrier[9][10]}}, carrier[9][10:0]};
    wire signed [12:0] y_im = {{2{carrier[9][21]}}, carrier[9][21:11]};
    wire signed [12:0] leak_re = {leak_i[11], leak_i};
    wire signed [12:0] leak_im = {leak_q[11], leak_q};

    reg signed [12:0] error_re;
    reg signed [12:0] error_im;
    reg signed [10:0] channel_re;
    reg signed [10:0] channel_im;

    always @(posedge pipe_clock) begin
        error_re <= y_re - leak_re;
        error_im <= y_im - leak_im;
        channel_re <= carrier[9][32:22];
        channel_im <= carrier[9][43:33];
    end

    // Z = E * conj(H) and abs(H)^2 at stage 11, rounded and saturated
    wire signed [23:0] rotated_re = error_re * channel_re + error_im * channel_im;
    wire signed [23:0] rotated_im = error_im * channel_re - error_re * channel_im;
    wire signed [23:0] biased_re = rotated_re + 24'sd32;
    wire signed [23:0] biased_im = rotated_im + 24'sd32;
    wire [21:0] power = channel_re * channel_re + channel_im * channel_im;
    wire [21:0] biased_power = power + 22'd128;

    function [13:0] saturate14(input [17:0] value);
        begin
            if (!value[17] && (|value[16:13]))
                saturate14 = 14'h1fff;
            else if (value[17] && !(&value[16:13]))
                saturate14 = 14'h2000;
            else
                saturate14 = value[13:0];
        end
    endfunction

    reg [13:0] out_re;
    reg [13:0] out_im;
    reg [11:0] csi;

    always @(posedge pipe_clock) begin
        out_re <= saturate14(biased_re[23:6]);
        out_im <= saturate14(biased_im[23:6]);
        csi <= (|biased_power[21:20]) ? 12'hfff : biased_power[19:8];
    end

    // Outputs at stage 12
    reg [13:0] result_re;
    reg [13:0] result_im;
    reg [11:0] result_csi;

    always @(posedge pipe_clock) begin
        result_re <= out_re;
        result_im <= out_im;
        result_csi <= csi;
    end

    assign eq_valid = valid[12];
    assign {eq_first, eq_last, eq_final, eq_parity, eq_const} = tags[12];
    assign eq_i = result_re;
    assign eq_q = result_im;
    assign eq_csi = result_csi;

endmodule
