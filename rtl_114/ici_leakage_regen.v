// Leakage regenerator. Each position entering at stage 5 has its slope
// multiplied by its previous-pass decision, and that neighbour product P goes
// into a window of the last 2Q+1 positions. We weight the 2Q neighbours of the
// middle carrier with the working coefficients, and the Booth rows of all
// band terms meet in one carry-save tree per part. One add, one rounding and
// the saturation to 12 bits follow.
module ici_leakage_regen #(
    parameter Q = 2
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                pos_valid,
    input                pos_first,
    input                pos_zero,
    input                pos_cancel,
    input  [1:0]         pos_const,
    input  [7:0]         pos_dec,
    input  [19:0]        pos_slope,
    input  [24*2*Q-1:0]  coef_set,
    output [11:0]        leak_i,
    output [11:0]        leak_q
);

    // Sizes
    localparam integer TAPS = 2 * Q + 1;
    localparam integer TERMS = 4 * Q;
    localparam integer DIGITS = 6;
    localparam integer ROWS = (DIGITS + 1) * TERMS + 1;
    localparam integer WIDTH = 34 + $clog2(TERMS);

    // The tree works modulo 2^WIDTH. Every Booth row leaves its sign as an
    // inverted bit, so the constant row carries -2^22 at each row's sign
    // position, plus 2^21 for the rounding at bit 22.
    localparam [63:0] OFFSET_FULL = 64'd2097152 - 64'd1365 * TERMS * 64'd4194304;
    localparam [WIDTH-1:0] OFFSET = OFFSET_FULL[WIDTH-1:0];

    function integer rows_after(input integer rows, input integer levels);
        integer count;
        integer level;
        begin
            count = rows;
            for (level = 0; level < levels; level = level + 1)
                count = 2 * (count / 3) + count % 3;
            rows_after = count;
        end
    endfunction

    function integer tree_depth(input integer rows);
        integer count;
        begin
            tree_depth = 0;
            count = rows;
            while (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                tree_depth = tree_depth + 1;
            end
        end
    endfunction

    function integer level_base(input integer rows, input integer levels);
        integer count;
        integer level;
        begin
            level_base = 0;
            count = rows;
            for (level = 0; level < levels; level = level + 1) begin
                level_base = level_base + count;
                count = 2 * (count / 3) + count % 3;
            end
        end
    endfunction

    localparam integer DEPTH = tree_depth(ROWS);
    localparam integer NODES = level_base(ROWS, DEPTH) + 2;

    // Decision value (2n - (L-1)) * A, ignoring bits of n above the constellation
    function signed [11:0] level_value(input [3:0] level, input [1:0] constellation);
        reg signed [5:0] odd;
        reg signed [11:0] step;
        begin
            case (constellation)
                2'd0: begin
                    odd = $signed({4'd0, level[0], 1'b1}) - 6'sd2;
                    step = 12'sd724;
                end
                2'd1: begin
                    odd = $signed({3'd0, level[1:0], 1'b1}) - 6'sd4;
                    step = 12'sd324;
                end
                2'd2: begin
                    odd = $signed({2'd0, level[2:0], 1'b1}) - 6'sd8;
                    step = 12'sd158;
                end
                default: begin
                    odd = $signed({1'd0, level[3:0], 1'b1}) - 6'sd16;
                    step = 12'sd79;
                end
            endcase
            level_value = odd * step;
        end
    endfunction

    function [11:0] saturate(input [WIDTH-23:0] whole);
        begin
            if (!whole[WIDTH-23] && (|whole[WIDTH-24:11]))
                saturate = 12'h7ff;
            else if (whole[WIDTH-23] && !(&whole[WIDTH-24:11]))
                saturate = 12'h800;
            else
                saturate = whole[11:0];
        end
    endfunction

    integer tap;

    // Stage tags
    wire entering = pos_valid & pos_cancel;
    reg  active_6;
    reg  first_6;
    reg  active_7;
    reg  active_8;
    reg  active_9;

    // Clock gates
    wire regen_clock;
    wire window_clock;
    wire coefficient_clock;
    wire regen_enable = entering | active_6 | active_7 | active_8 | active_9;
    wire load_coefficients = active_6 & first_6;

    ici_clock_gate u_regen_gate (
        .clk         (clk),
        .enable      (regen_enable),
        .test_enable (scan_en),
        .gclk        (regen_clock)
    );

    ici_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (entering),
        .test_enable (scan_en),
        .gclk        (window_clock)
    );

    ici_clock_gate u_coefficient_gate (
        .clk         (clk),
        .enable      (load_coefficients),
        .test_enable (scan_en),
        .gclk        (coefficient_clock)
    );

    always @(posedge regen_clock or negedge rst_n) begin
        if (!rst_n) begin
            active_6 <= 1'b0;
            first_6 <= 1'b0;
            active_7 <= 1'b0;
            active_8 <= 1'b0;
            active_9 <= 1'b0;
        end else begin
            active_6 <= entering;
            first_6 <= entering & pos_first;
            active_7 <= active_6;
            active_8 <= active_7;
            active_9 <= active_8;
        end
    end

    // Neighbour product of the entering position
    wire signed [9:0]  slope_re = pos_slope[9:0];
    wire signed [9:0]  slope_im = pos_slope[19:10];
    wire signed [11:0] decision_re = level_value(pos_dec[3:0], pos_const);
    wire signed [11:0] decision_im = level_value(pos_dec[7:4], pos_const);
    wire signed [21:0] product_re = slope_re * decision_re - slope_im * decision_im;
    wire signed [21:0] product_im = slope_re * decision_im + slope_im * decision_re;

    // Window, newest position in tap 0
    reg [21:0] window_re [0:TAPS-1];
    reg [21:0] window_im [0:TAPS-1];

    always @(posedge window_clock) begin
        window_re[0] <= pos_zero ? 22'd0 : product_re;
        window_im[0] <= pos_zero ? 22'd0 : product_im;
        for (tap = 1; tap < TAPS; tap = tap + 1) begin
            window_re[tap] <= pos_first ? 22'd0 : window_re[tap-1];
            window_im[tap] <= pos_first ? 22'd0 : window_im[tap-1];
        end
    end

    // Working coefficients, loaded as a first position enters the band products
    reg [24*2*Q-1:0] coefficients;

    always @(posedge coefficient_clock) begin
        coefficients <= coef_set;
    end

    // Band products and carry-save tree, part 0 real and part 1 imaginary
    wire [WIDTH-1:0] tree_sum [0:1];
    wire [WIDTH-1:0] tree_carry [0:1];

    genvar part;
    genvar term;
    genvar digit;
    genvar level;
    genvar group;

    generate
        for (part = 0; part < 2; part = part + 1) begin : band
            wire [WIDTH-1:0] node [0:NODES-1];

            // Term 2s weights slot s by c.re, term 2s+1 by c.im. The real part
            // subtracts c.im * P.im, which we get by negating every Booth digit.
            for (term = 0; term < TERMS; term = term + 1) begin : booth
                localparam integer SLOT = term / 2;
                localparam integer IMAGINARY = term % 2;
                localparam integer TAP = SLOT < Q ? 2 * Q - SLOT : 2 * Q - 1 - SLOT;
                localparam NEGATE = (part == 0) && (IMAGINARY == 1);

                wire [11:0] factor = coefficients[24*SLOT+12*IMAGINARY +: 12];
                wire [12:0] padded = {factor, 1'b0};
                wire [21:0] multiplicand = (IMAGINARY != part) ? window_im[TAP] : window_re[TAP];
                wire [DIGITS-1:0] negative;

                for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
                    wire [2:0] bits = padded[2*digit +: 3];
                    wire single = bits[0] ^ bits[1];
                    wire double = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
                    wire [22:0] magnitude = single ? {multiplicand[21], multiplicand}
                                          : double ? {multiplicand, 1'b0}
                                          : 23'd0;
                    wire [22:0] flipped = magnitude ^ {23{negative[digit]}};
                    wire [WIDTH-1:0] row = {{(WIDTH-23){1'b0}}, ~flipped[22], flipped[21:0]} << (2 * digit);

                    assign negative[digit] = bits[2] ^ NEGATE;

                    // The +1 of a negated row sits in the free low bits of the next row
                    if (digit == 0) begin : lowest
                        assign node[term] = row;
                    end else begin : upper
                        wire [WIDTH-1:0] carry_in = {{(WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2);
                        assign node[digit*TERMS+term] = row | carry_in;
                    end
                end

                assign node[DIGITS*TERMS+term] = {{(WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2);
            end

            assign node[ROWS-1] = OFFSET;

            // Three rows to two, level by level
            for (level = 0; level < DEPTH; level = level + 1) begin : tree
                localparam integer COUNT = rows_after(ROWS, level);
                localparam integer BASE = level_base(ROWS, level);
                localparam integer NEXT = level_base(ROWS, level + 1);

                for (group = 0; group < COUNT / 3; group = group + 1) begin : compress
                    wire [WIDTH-1:0] a = node[BASE+3*group];
                    wire [WIDTH-1:0] b = node[BASE+3*group+1];
                    wire [WIDTH-1:0] c = node[BASE+3*group+2];
                    wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                              | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                              | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                    assign node[NEXT+2*group] = a ^ b ^ c;
                    assign node[NEXT+2*group+1] = {majority, 1'b0};
                end

                for (group = 0; group < COUNT % 3; group = group + 1) begin : keep
                    assign node[NEXT+2*(COUNT/3)+group] = node[BASE+3*(COUNT/3)+group];
                end
            end

            assign tree_sum[part] = node[NODES-2];
            assign tree_carry[part] = node[NODES-1];
        end
    endgenerate

    // Sum and carry rows at stage 7
    reg [WIDTH-1:0] sum_re;
    reg [WIDTH-1:0] carry_re;
    reg [WIDTH-1:0] sum_im;
    reg [WIDTH-1:0] carry_im;

    always @(posedge regen_clock) begin
        sum_re <= tree_sum[0];
        carry_re <= tree_carry[0];
        sum_im <= tree_sum[1];
        carry_im <= tree_carry[1];
    end

    // Final add, rounding and saturation at stage 8
    wire [WIDTH-1:0] total_re = sum_re + carry_re;
    wire [WIDTH-1:0] total_im = sum_im + carry_im;
    reg  [11:0] rounded_re;
    reg  [11:0] rounded_im;

    always @(posedge regen_clock) begin
        rounded_re <= saturate(total_re[WIDTH-1:22]);
        rounded_im <= saturate(total_im[WIDTH-1:22]);
    end

    // The output at stage 9 is 0 unless the position belongs to a cancelling
    // pass. The gate stays open one cycle past the last such position to clear it.
    reg [11:0] leak_re;
    reg [11:0] leak_im;

    always @(posedge regen_clock or negedge rst_n) begin
        if (!rst_n) begin
            leak_re <= 12'd0;
            leak_im <= 12'd0;
        end else begin
            leak_re <= active_8 ? rounded_re : 12'd0;
            leak_im <= active_8 ? rounded_im : 12'd0;
        end
    end

    assign leak_i = leak_re;
    assign leak_q = leak_im;

endmodule
