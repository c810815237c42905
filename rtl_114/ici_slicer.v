// Slicer with decision packing. Each carrier's I and Q values are compared
// with the multiples of T = 2*A*CSI of its constellation, and the level
// indices are packed eight to a 64-bit decision word in carrier order. A
// completed word, or the partial word at the end of a pass, goes into a
// two-word buffer that the sequencer empties on its write slots.
module ici_slicer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         eq_valid,
    input         eq_first,
    input         eq_last,
    input         eq_final,
    input         eq_parity,
    input  [1:0]  eq_const,
    input  [13:0] eq_i,
    input  [13:0] eq_q,
    input  [11:0] eq_csi,
    output        dw_valid,
    output        dw_copy,
    output [9:0]  dw_word,
    output [63:0] dw_data,
    input         dw_take
);

    // T = 2*A*CSI with 18 fraction bits, left at 0 for QPSK whose only threshold is 0
    function [21:0] threshold_step(input [11:0] csi, input [1:0] constellation);
        begin
            case (constellation)
                2'd1: threshold_step = csi * 10'd648;
                2'd2: threshold_step = csi * 10'd316;
                2'd3: threshold_step = csi * 10'd158;
                default: threshold_step = 22'd0;
            endcase
        end
    endfunction

    // A negative z is compared as 256*abs(z) - 1, so that a value on a
    // negative threshold still counts as at or above it. Both come out of
    // one inversion of z's low bits.
    function [3:0] level_index(input [13:0] z, input [1:0] constellation,
                               input [7:1] allowed, input [24:0] multiple1,
                               input [24:0] multiple2, input [24:0] multiple3,
                               input [24:0] multiple4, input [24:0] multiple5,
                               input [24:0] multiple6, input [24:0] multiple7);
        reg       negative;
        reg [24:0] scaled;
        reg [7:1] above;
        reg [3:0] count;
        reg [3:0] half;
        integer m;
        begin
            negative = z[13];
            scaled = {4'd0, z[12:0] ^ {13{negative}}, {8{negative}}};
            above[1] = scaled >= multiple1;
            above[2] = scaled >= multiple2;
            above[3] = scaled >= multiple3;
            above[4] = scaled >= multiple4;
            above[5] = scaled >= multiple5;
            above[6] = scaled >= multiple6;
            above[7] = scaled >= multiple7;
            count = 4'd0;
            for (m = 1; m <= 7; m = m + 1)
                count = count + {3'd0, above[m] & allowed[m]};
            half = 4'd1 << constellation;
            level_index = (half + count) ^ ({4{negative}} & (half + half - 4'd1));
        end
    endfunction

    // Clock gates
    reg  valid_13;
    reg  head_full;
    reg  second_full;
    wire push;
    wire pop = dw_take & head_full;
    wire stage_clock;
    wire index_clock;
    wire pack_clock;
    wire head_clock;
    wire second_clock;

    ici_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (eq_valid | valid_13),
        .test_enable (scan_en),
        .gclk        (stage_clock)
    );

    ici_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (eq_valid),
        .test_enable (scan_en),
        .gclk        (index_clock)
    );

    ici_clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (valid_13),
        .test_enable (scan_en),
        .gclk        (pack_clock)
    );

    ici_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop | (push & ~head_full)),
        .test_enable (scan_en),
        .gclk        (head_clock)
    );

    ici_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (push | pop),
        .test_enable (scan_en),
        .gclk        (second_clock)
    );

    // Step T and the carrier's values at stage 13
    reg        last_13;
    reg        parity_13;
    reg [1:0]  const_13;
    reg [21:0] step_13;
    reg [13:0] z_i_13;
    reg [13:0] z_q_13;
    reg [12:0] carrier_13;

    always @(posedge stage_clock or negedge rst_n) begin
        if (!rst_n)
            valid_13 <= 1'b0;
        else
            valid_13 <= eq_valid;
    end

    always @(posedge stage_clock) begin
        last_13 <= eq_last;
        parity_13 <= eq_parity;
        const_13 <= eq_const;
        step_13 <= threshold_step(eq_csi, eq_const);
        z_i_13 <= eq_i;
        z_q_13 <= eq_q;
    end

    // Carrier index within the pass
    always @(posedge index_clock) begin
        carrier_13 <= eq_first ? 13'd0 : carrier_13 + 13'd1;
    end

    // Thresholds j*T and level indices, packed at stage 14
    wire [24:0] step = {3'd0, step_13};
    wire [24:0] multiple1 = step;
    wire [24:0] multiple2 = step << 1;
    wire [24:0] multiple3 = step + (step << 1);
    wire [24:0] multiple4 = step << 2;
    wire [24:0] multiple5 = step + (step << 2);
    wire [24:0] multiple6 = multiple3 << 1;
    wire [24:0] multiple7 = (step << 3) - step;
    wire [7:1]  allowed = const_13 == 2'd3 ? 7'b1111111
                        : const_13 == 2'd2 ? 7'b0000111
                        : const_13 == 2'd1 ? 7'b0000001
                        : 7'b0000000;

    wire [3:0] level_i = level_index(z_i_13, const_13, allowed, multiple1, multiple2, multiple3,
                                     multiple4, multiple5, multiple6, multiple7);
    wire [3:0] level_q = level_index(z_q_13, const_13, allowed, multiple1, multiple2, multiple3,
                                     multiple4, multiple5, multiple6, multiple7);
    wire [7:0] decision = {level_q, level_i};

    // Packing, carrier j in byte j mod 8 of word j div 8
    wire [2:0] byte_index = carrier_13[2:0];
    reg  [55:0] pack;
    reg  [63:0] packed_word;
    integer byte_slot;

    always @(*) begin
        for (byte_slot = 0; byte_slot < 7; byte_slot = byte_slot + 1) begin
            if (byte_slot[2:0] < byte_index)
                packed_word[8*byte_slot +: 8] = pack[8*byte_slot +: 8];
            else if (byte_slot[2:0] == byte_index)
                packed_word[8*byte_slot +: 8] = decision;
            else
                packed_word[8*byte_slot +: 8] = 8'd0;
        end
        packed_word[63:56] = (&byte_index) ? decision : 8'd0;
    end

    always @(posedge pack_clock) begin
        for (byte_slot = 0; byte_slot < 7; byte_slot = byte_slot + 1)
            if (byte_slot[2:0] == byte_index)
                pack[8*byte_slot +: 8] <= decision;
    end

    assign push = valid_13 & ((&byte_index) | last_13);

    // Two-word write buffer, head word on the outputs
    reg        head_copy;
    reg [9:0]  head_word;
    reg [63:0] head_data;
    reg        second_copy;
    reg [9:0]  second_word;
    reg [63:0] second_data;

    always @(posedge second_clock or negedge rst_n) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            second_full <= 1'b0;
        end else if (pop) begin
            head_full <= second_full | push;
            second_full <= second_full & push;
        end else begin
            head_full <= 1'b1;
            second_full <= head_full;
        end
    end

    always @(posedge second_clock) begin
        second_copy <= parity_13;
        second_word <= carrier_13[12:3];
        second_data <= packed_word;
    end

    always @(posedge head_clock) begin
        head_copy <= second_full ? second_copy : parity_13;
        head_word <= second_full ? second_word : carrier_13[12:3];
        head_data <= second_full ? second_data : packed_word;
    end

    // A word must never arrive at a full buffer. That holds with a write slot
    // every fourth cycle, as the sequencer offers, which empties the buffer
    // of the pair from the end of a pass before the next pass's first word.
    // Slots only eight cycles apart come no faster than words and never catch
    // up on that extra word, so the next pass can overflow the buffer. The
    // check waits for rst_n because the buffer flags hold any value until the
    // reset clears them.
    always @(posedge clk) begin
        if (rst_n)
            assert (!(push && second_full && !pop));
    end

    assign dw_valid = head_full;
    assign dw_copy = head_copy;
    assign dw_word = head_word;
    assign dw_data = head_data;

endmodule
