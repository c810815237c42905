// Runs the passes of the oldest symbol record through the engine, issuing one
// position a cycle: pass 0 trails the writer, and each later pass follows the
// previous one directly but never gets ahead of its decision writes. For each
// position we request the ring word and carry the pass tags to stage 4, where
// the previous pass's decision byte is added from the decision SRAM. That
// SRAM alternates read slots for the prefetch with write slots for the
// slicer, and the last pass only issues a result against an output credit.
module ici_pass_sequencer #(
    parameter Q = 2
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         rec_valid,
    input  [2:0]  rec_start_macro,
    input  [10:0] rec_start_row,
    input  [13:0] rec_count,
    input         rec_closed,
    input  [2:0]  rec_iterations,
    input  [1:0]  rec_fft,
    input  [1:0]  rec_const,
    output        rec_release,
    output        rd_valid,
    output [2:0]  rd_macro,
    output [10:0] rd_row,
    output        pos_valid,
    output        pos_first,
    output        pos_zero,
    output        pos_emit,
    output        pos_last,
    output        pos_cancel,
    output        pos_final,
    output        pos_parity,
    output [1:0]  pos_const,
    output [7:0]  pos_dec,
    output [1:0]  coef_bank,
    input         dw_valid,
    input         dw_copy,
    input  [9:0]  dw_word,
    input  [63:0] dw_data,
    output        dw_take,
    input         out_pop,
    output        engine_busy
);

    localparam [13:0] WINDOW = Q;
    localparam [5:0] OUTPUT_ENTRIES = 6'd32;

    // Symbol and pass state
    reg        active;
    reg        released;
    reg        release_pulse;
    reg [2:0]  symbol_iterations;
    reg [1:0]  symbol_fft;
    reg [1:0]  symbol_const;
    reg [2:0]  symbol_macro;
    reg [10:0] symbol_row;
    reg        length_known;
    reg [13:0] length;
    reg [2:0]  pass;
    reg [13:0] position;
    reg [2:0]  read_macro;
    reg [10:0] read_row;
    reg [5:0]  credits;

    // Decision bookkeeping
    reg        slot_phase;
    reg [11:0] takes;
    reg [11:0] base_current;
    reg [11:0] base_previous;
    reg [10:0] fetch_word;
    reg [1:0]  tokens;
    reg [1:0]  outstanding;
    reg        dec_access;
    reg        dec_write;
    reg        dec_read_stage1;
    reg        dec_read_stage2;
    reg [1:0]  fifo_count;
    reg        fifo_head;
    reg        fifo_tail;

    // Stage 0 issue registers
    reg        stage0_valid;
    reg        stage0_read;
    reg [2:0]  stage0_macro;
    reg [10:0] stage0_row;
    reg        stage0_first;
    reg        stage0_zero;
    reg        stage0_emit;
    reg        stage0_last;
    reg        stage0_cancel;
    reg        stage0_final;
    reg        stage0_parity;
    reg [1:0]  stage0_const;
    reg [1:0]  stage0_fft;
    reg [2:0]  stage0_byte;
    reg        stage0_pop;

    // Position decode
    wire cancel = (pass != 3'd0);
    wire last_pass = (pass == symbol_iterations);
    wire zero = length_known & (position >= length);
    wire emit = (position >= WINDOW);
    wire last_position = length_known & (position == length + WINDOW - 14'd1);
    wire [10:0] pass_words = length[13:3] + {10'd0, (length[2:0] != 3'd0)};
    wire word_start = cancel & ~zero & (position[2:0] == 3'd0);
    wire word_end = cancel & ~zero & ((position[2:0] == 3'd7) | (position == length - 14'd1));

    // Issue conditions
    // Pass 0 may only issue a position once its ring word is written, or
    // once the symbol's length is known for the zero positions. A later pass
    // claims a fetched decision word at every eighth position, and the last
    // pass takes an output credit for every carrier it completes.
    wire word_present = cancel | length_known | (position < rec_count);
    wire decision_ready = ~word_start | (tokens != 2'd0);
    wire credit_needed = last_pass & emit;
    wire credit_ready = ~credit_needed | (credits != 6'd0);
    wire issue = active & word_present & decision_ready & credit_ready;

    // The writer drops a released record at the edge after rec_release, so we
    // wait out the pulse before loading the next one.
    wire load_symbol = ~active & rec_valid & ~release_pulse;
    wire release_now = active & last_pass & length_known & ~released & (position >= length);

    // Decision SRAM schedule
    // Even cycles are read slots for the prefetch and odd cycles write slots
    // for the slicer. A word of copy (p-1) mod 2 is fetched only after the
    // previous pass has written it, counted from the writes taken so far.
    // The count is signed because the words of older passes can still be
    // on their way when a short pass ends.
    wire [11:0] previous_written = takes - base_previous;
    wire fetch_ready = active
                     & cancel
                     & (fetch_word < pass_words)
                     & (outstanding != 2'd2)
                     & ~previous_written[11]
                     & (previous_written[10:0] > fetch_word);
    wire read_request = ~slot_phase & fetch_ready;
    wire write_request = slot_phase & dw_valid;
    wire dec_access_next = read_request | write_request;
    wire fifo_push = dec_read_stage2;
    wire fifo_pop;

    assign dw_take = write_request;

    // Symbol, pass and position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            released <= 1'b0;
            release_pulse <= 1'b0;
            symbol_iterations <= 3'd0;
            symbol_fft <= 2'd0;
            symbol_const <= 2'd0;
            symbol_macro <= 3'd0;
            symbol_row <= 11'd0;
            length_known <= 1'b0;
            length <= 14'd0;
            pass <= 3'd0;
            position <= 14'd0;
            read_macro <= 3'd0;
            read_row <= 11'd0;
            credits <= OUTPUT_ENTRIES;
            base_current <= 12'd0;
            base_previous <= 12'd0;
        end else begin
            release_pulse <= release_now;
            credits <= credits - {5'd0, issue & credit_needed} + {5'd0, out_pop};

            if (release_now) begin
                released <= 1'b1;
            end

            if (active & ~length_known & ~released & rec_closed) begin
                length_known <= 1'b1;
                length <= rec_count;
            end

            if (load_symbol) begin
                active <= 1'b1;
                released <= 1'b0;
                symbol_iterations <= rec_iterations;
                symbol_fft <= rec_fft;
                symbol_const <= rec_const;
                symbol_macro <= rec_start_macro;
                symbol_row <= rec_start_row;
                length_known <= 1'b0;
                pass <= 3'd0;
                position <= 14'd0;
                read_macro <= rec_start_macro;
                read_row <= rec_start_row;
            end

            if (issue) begin
                if (~zero) begin
                    if (read_macro == 3'd4) begin
                        read_macro <= 3'd0;
                        read_row <= read_row + 11'd1;
                    end else begin
                        read_macro <= read_macro + 3'd1;
                    end
                end

                if (last_position) begin
                    base_previous <= base_current;
                    base_current <= base_current + {1'b0, pass_words};
                    position <= 14'd0;
                    read_macro <= symbol_macro;
                    read_row <= symbol_row;
                    if (last_pass) begin
                        active <= 1'b0;
                    end else begin
                        pass <= pass + 3'd1;
                    end
                end else begin
                    position <= position + 14'd1;
                end
            end
        end
    end

    // Stage 0 issue registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_read <= 1'b0;
            stage0_macro <= 3'd0;
            stage0_row <= 11'd0;
            stage0_first <= 1'b0;
            stage0_zero <= 1'b0;
            stage0_emit <= 1'b0;
            stage0_last <= 1'b0;
            stage0_cancel <= 1'b0;
            stage0_final <= 1'b0;
            stage0_parity <= 1'b0;
            stage0_const <= 2'd0;
            stage0_fft <= 2'd0;
            stage0_byte <= 3'd0;
            stage0_pop <= 1'b0;
        end else begin
            stage0_valid <= issue;
            stage0_read <= issue & ~zero;
            if (issue) begin
                stage0_macro <= read_macro;
                stage0_row <= read_row;
                stage0_first <= (position == 14'd0);
                stage0_zero <= zero;
                stage0_emit <= emit;
                stage0_last <= last_position;
                stage0_cancel <= cancel;
                stage0_final <= last_pass;
                stage0_parity <= pass[0];
                stage0_const <= symbol_const;
                stage0_fft <= symbol_fft;
                stage0_byte <= position[2:0];
                stage0_pop <= word_end;
            end
        end
    end

    assign rd_valid = stage0_read;
    assign rd_macro = stage0_macro;
    assign rd_row = stage0_row;
    assign rec_release = release_pulse;

    // Decision fetch and write control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
            takes <= 12'd0;
            fetch_word <= 11'd0;
            tokens <= 2'd0;
            outstanding <= 2'd0;
            dec_access <= 1'b0;
            dec_read_stage1 <= 1'b0;
            dec_read_stage2 <= 1'b0;
            fifo_count <= 2'd0;
            fifo_head <= 1'b0;
            fifo_tail <= 1'b0;
        end else begin
            slot_phase <= ~slot_phase;
            dec_access <= dec_access_next;
            dec_read_stage1 <= dec_access & ~dec_write;
            dec_read_stage2 <= dec_read_stage1;
            tokens <= tokens + {1'b0, read_request} - {1'b0, issue & word_start};
            outstanding <= outstanding + {1'b0, read_request} - {1'b0, fifo_pop};
            fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

            if (write_request) begin
                takes <= takes + 12'd1;
            end

            if (issue & last_position) begin
                fetch_word <= 11'd0;
            end else if (read_request) begin
                fetch_word <= fetch_word + 11'd1;
            end

            if (fifo_push) begin
                fifo_tail <= ~fifo_tail;
            end

            if (fifo_pop) begin
                fifo_head <= ~fifo_head;
            end
        end
    end

    // Decision SRAM interface registers
    wire dec_clk;
    wire dec_address_clk;
    wire dec_wdata_clk;
    wire dec_rdata_clk;
    reg [10:0] dec_address;
    reg [63:0] dec_wdata;
    reg [63:0] dec_rdata;
    wire [63:0] dec_dout;

    ici_clock_gate u_gate_dec (
        .clk         (clk),
        .enable      (dec_access),
        .test_enable (scan_en),
        .gclk        (dec_clk)
    );

    ici_clock_gate u_gate_dec_address (
        .clk         (clk),
        .enable      (dec_access_next),
        .test_enable (scan_en),
        .gclk        (dec_address_clk)
    );

    ici_clock_gate u_gate_dec_wdata (
        .clk         (clk),
        .enable      (write_request),
        .test_enable (scan_en),
        .gclk        (dec_wdata_clk)
    );

    ici_clock_gate u_gate_dec_rdata (
        .clk         (clk),
        .enable      (dec_read_stage1),
        .test_enable (scan_en),
        .gclk        (dec_rdata_clk)
    );

    always @(posedge dec_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_write <= 1'b0;
        end else begin
            dec_write <= write_request;
        end
    end

    always @(posedge dec_address_clk) begin
        dec_address <= write_request ? {dw_copy, dw_word} : {~pass[0], fetch_word[9:0]};
    end

    always @(posedge dec_wdata_clk) begin
        dec_wdata <= dw_data;
    end

    always @(posedge dec_rdata_clk) begin
        dec_rdata <= dec_dout;
    end

    ici_sram_2048x64 u_dec (
        .clk    (dec_clk),
        .enable (dec_access),
        .write  (dec_write),
        .addr   (dec_address),
        .wdata  (dec_wdata),
        .rdata  (dec_dout)
    );

    // Fetched words
    wire [127:0] fifo_words;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : g_fifo
            localparam ENTRY = f;
            wire entry_clk;
            reg [63:0] entry_word;

            ici_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (fifo_push & (fifo_tail == ENTRY[0])),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= dec_rdata;
            end

            assign fifo_words[64*f +: 64] = entry_word;
        end
    endgenerate

    // Stages 1 to 4
    reg [3:1]  stage_valid;
    reg [3:1]  stage_first;
    reg [3:1]  stage_zero;
    reg [3:1]  stage_emit;
    reg [3:1]  stage_last;
    reg [3:1]  stage_cancel;
    reg [3:1]  stage_final;
    reg [3:1]  stage_parity;
    reg [3:1]  stage_pop;
    reg [1:0]  stage_const [1:3];
    reg [1:0]  stage_fft [1:3];
    reg [2:0]  stage_byte [1:3];
    reg        stage4_valid;
    reg        stage4_first;
    reg        stage4_zero;
    reg        stage4_emit;
    reg        stage4_last;
    reg        stage4_cancel;
    reg        stage4_final;
    reg        stage4_parity;
    reg [1:0]  stage4_const;
    reg [7:0]  stage4_dec;
    reg [1:0]  bank;
    reg [13:5] flight;

    // The engine's clock runs while a position is anywhere in stages 0 to 13.
    wire engine_enable = stage0_valid | (|stage_valid) | stage4_valid | (|flight);
    wire engine_clk;

    ici_clock_gate u_gate_engine (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    // Decision byte of the position entering stage 4
    wire dec_used = stage_valid[3] & stage_cancel[3] & ~stage_zero[3];
    wire [63:0] head_word = fifo_words[64*fifo_head +: 64];
    wire [7:0] head_byte = head_word[{stage_byte[3], 3'b000} +: 8];

    assign fifo_pop = stage_valid[3] & stage_pop[3];

    integer s;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'd0;
            stage_first <= 3'd0;
            stage_zero <= 3'd0;
            stage_emit <= 3'd0;
            stage_last <= 3'd0;
            stage_cancel <= 3'd0;
            stage_final <= 3'd0;
            stage_parity <= 3'd0;
            stage_pop <= 3'd0;
            for (s = 1; s <= 3; s = s + 1) begin
                stage_const[s] <= 2'd0;
                stage_fft[s] <= 2'd0;
                stage_byte[s] <= 3'd0;
            end
            stage4_valid <= 1'b0;
            stage4_first <= 1'b0;
            stage4_zero <= 1'b0;
            stage4_emit <= 1'b0;
            stage4_last <= 1'b0;
            stage4_cancel <= 1'b0;
            stage4_final <= 1'b0;
            stage4_parity <= 1'b0;
            stage4_const <= 2'd0;
            stage4_dec <= 8'd0;
            bank <= 2'd0;
            flight <= 9'd0;
        end else begin
            stage_valid <= {stage_valid[2:1], stage0_valid};
            stage_first <= {stage_first[2:1], stage0_first};
            stage_zero <= {stage_zero[2:1], stage0_zero};
            stage_emit <= {stage_emit[2:1], stage0_emit};
            stage_last <= {stage_last[2:1], stage0_last};
            stage_cancel <= {stage_cancel[2:1], stage0_cancel};
            stage_final <= {stage_final[2:1], stage0_final};
            stage_parity <= {stage_parity[2:1], stage0_parity};
            stage_pop <= {stage_pop[2:1], stage0_pop};
            stage_const[1] <= stage0_const;
            stage_fft[1] <= stage0_fft;
            stage_byte[1] <= stage0_byte;
            for (s = 2; s <= 3; s = s + 1) begin
                stage_const[s] <= stage_const[s - 1];
                stage_fft[s] <= stage_fft[s - 1];
                stage_byte[s] <= stage_byte[s - 1];
            end

            stage4_valid <= stage_valid[3];
            stage4_first <= stage_first[3];
            stage4_zero <= stage_zero[3];
            stage4_emit <= stage_emit[3];
            stage4_last <= stage_last[3];
            stage4_cancel <= stage_cancel[3];
            stage4_final <= stage_final[3];
            stage4_parity <= stage_parity[3];
            stage4_const <= stage_const[3];
            stage4_dec <= dec_used ? head_byte : 8'd0;
            flight <= {flight[12:5], stage4_valid};

            // The bank changes as a pass's first position enters stage 4, and
            // holds while that position goes through the band products.
            if (stage_valid[3] & stage_first[3]) begin
                bank <= stage_fft[3];
            end
        end
    end

    assign pos_valid = stage4_valid;
    assign pos_first = stage4_first;
    assign pos_zero = stage4_zero;
    assign pos_emit = stage4_emit;
    assign pos_last = stage4_last;
    assign pos_cancel = stage4_cancel;
    assign pos_final = stage4_final;
    assign pos_parity = stage4_parity;
    assign pos_const = stage4_const;
    assign pos_dec = stage4_dec;
    assign coef_bank = bank;
    assign engine_busy = active | engine_enable;

endmodule
