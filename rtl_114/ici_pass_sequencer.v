// Runs the passes of the oldest symbol record through the engine, issuing one
// position a cycle: pass 0 trails the writer, and each later pass follows the
// previous one directly but never gets ahead of its decision writes. For each
// position we request the ring word, a cycle late if the writer takes the
// same macro, and carry the pass tags to stage 5, where the previous pass's
// decision byte is added from the decision SRAM. That SRAM takes a read slot,
// an idle cycle, a write slot and another idle cycle in turn, and the last
// pass only issues a result against an output credit.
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
    input         wr_accept,
    input  [2:0]  wr_macro,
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
    reg [1:0]  slot;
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
    reg        dec_read_stage3;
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
    // pass takes an output credit for every carrier it completes. A ring read
    // waits a cycle when the writer takes its macro now, because the macro
    // must not be clocked again at the next edge.
    wire word_present = cancel | length_known | (position < rec_count);
    wire decision_ready = ~word_start | (tokens != 2'd0);
    wire credit_needed = last_pass & emit;
    wire credit_ready = ~credit_needed | (credits != 6'd0);
    wire macro_free = zero | ~wr_accept | (wr_macro != read_macro);
    wire issue = active & word_present & decision_ready & credit_ready & macro_free;

    // The writer drops a released record at the edge after rec_release, so we
    // wait out the pulse before loading the next one.
    wire load_symbol = ~active & rec_valid & ~release_pulse;
    wire release_now = active & last_pass & length_known & ~released & (position >= length);

    // Decision SRAM schedule
    // Slot 0 reads for the prefetch and slot 2 writes for the slicer, and
    // slots 1 and 3 stay idle, so the macro is never clocked at two
    // consecutive edges. A word of copy (p-1) mod 2 is fetched only after the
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
    wire read_request = (slot == 2'd0) & fetch_ready;
    wire write_request = (slot == 2'd2) & dw_valid;
    wire dec_access_next = read_request | write_request;
    wire fifo_push = dec_read_stage3;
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
            slot <= 2'd0;
            takes <= 12'd0;
            fetch_word <= 11'd0;
            tokens <= 2'd0;
            outstanding <= 2'd0;
            dec_access <= 1'b0;
            dec_read_stage1 <= 1'b0;
            dec_read_stage2 <= 1'b0;
            dec_read_stage3 <= 1'b0;
            fifo_count <= 2'd0;
            fifo_head <= 1'b0;
            fifo_tail <= 1'b0;
        end else begin
            slot <= slot + 2'd1;
            dec_access <= dec_access_next;
            dec_read_stage1 <= dec_access & ~dec_write;
            dec_read_stage2 <= dec_read_stage1;
            dec_read_stage3 <= dec_read_stage2;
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
    // The read data register takes the word at the second edge after the
    // access, as at the ring.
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
        .enable      (dec_read_stage2),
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

    // The macro is never clocked at two consecutive edges
    always @(posedge clk) begin
        if (rst_n)
            assert (!(dec_access_next & dec_access));
    end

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

    // Stages 1 to 5
    reg [4:1]  stage_valid;
    reg [4:1]  stage_first;
    reg [4:1]  stage_zero;
    reg [4:1]  stage_emit;
    reg [4:1]  stage_last;
    reg [4:1]  stage_cancel;
    reg [4:1]  stage_final;
    reg [4:1]  stage_parity;
    reg [4:1]  stage_pop;
    reg [1:0]  stage_const [1:4];
    reg [1:0]  stage_fft [1:4];
    reg [2:0]  stage_byte [1:4];
    reg        stage5_valid;
    reg        stage5_first;
    reg        stage5_zero;
    reg        stage5_emit;
    reg        stage5_last;
    reg        stage5_cancel;
    reg        stage5_final;
    reg        stage5_parity;
    reg [1:0]  stage5_const;
    reg [7:0]  stage5_dec;
    reg [1:0]  bank;
    reg [14:6] flight;

    // The engine's clock runs while a position is anywhere in stages 0 to 14.
    wire engine_enable = stage0_valid | (|stage_valid) | stage5_valid | (|flight);
    wire engine_clk;

    ici_clock_gate u_gate_engine (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    // Decision byte of the position entering stage 5
    wire dec_used = stage_valid[4] & stage_cancel[4] & ~stage_zero[4];
    wire [63:0] head_word = fifo_words[64*fifo_head +: 64];
    wire [7:0] head_byte = head_word[{stage_byte[4], 3'b000} +: 8];

    assign fifo_pop = stage_valid[4] & stage_pop[4];

    integer s;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            stage_first <= 4'd0;
            stage_zero <= 4'd0;
            stage_emit <= 4'd0;
            stage_last <= 4'd0;
            stage_cancel <= 4'd0;
            stage_final <= 4'd0;
            stage_parity <= 4'd0;
            stage_pop <= 4'd0;
            for (s = 1; s <= 4; s = s + 1) begin
                stage_const[s] <= 2'd0;
                stage_fft[s] <= 2'd0;
                stage_byte[s] <= 3'd0;
            end
            stage5_valid <= 1'b0;
            stage5_first <= 1'b0;
            stage5_zero <= 1'b0;
            stage5_emit <= 1'b0;
            stage5_last <= 1'b0;
            stage5_cancel <= 1'b0;
            stage5_final <= 1'b0;
            stage5_parity <= 1'b0;
            stage5_const <= 2'd0;
            stage5_dec <= 8'd0;
            bank <= 2'd0;
            flight <= 9'd0;
        end else begin
            stage_valid <= {stage_valid[3:1], stage0_valid};
            stage_first <= {stage_first[3:1], stage0_first};
            stage_zero <= {stage_zero[3:1], stage0_zero};
            stage_emit <= {stage_emit[3:1], stage0_emit};
            stage_last <= {stage_last[3:1], stage0_last};
            stage_cancel <= {stage_cancel[3:1], stage0_cancel};
            stage_final <= {stage_final[3:1], stage0_final};
            stage_parity <= {stage_parity[3:1], stage0_parity};
            stage_pop <= {stage_pop[3:1], stage0_pop};
            stage_const[1] <= stage0_const;
            stage_fft[1] <= stage0_fft;
            stage_byte[1] <= stage0_byte;
            for (s = 2; s <= 4; s = s + 1) begin
                stage_const[s] <= stage_const[s - 1];
                stage_fft[s] <= stage_fft[s - 1];
                stage_byte[s] <= stage_byte[s - 1];
            end

            stage5_valid <= stage_valid[4];
            stage5_first <= stage_first[4];
            stage5_zero <= stage_zero[4];
            stage5_emit <= stage_emit[4];
            stage5_last <= stage_last[4];
            stage5_cancel <= stage_cancel[4];
            stage5_final <= stage_final[4];
            stage5_parity <= stage_parity[4];
            stage5_const <= stage_const[4];
            stage5_dec <= dec_used ? head_byte : 8'd0;
            flight <= {flight[13:6], stage5_valid};

            // The bank changes as a pass's first position enters stage 5, and
            // holds while that position goes through the band products.
            if (stage_valid[4] & stage_first[4]) begin
                bank <= stage_fft[4];
            end
        end
    end

    assign pos_valid = stage5_valid;
    assign pos_first = stage5_first;
    assign pos_zero = stage5_zero;
    assign pos_emit = stage5_emit;
    assign pos_last = stage5_last;
    assign pos_cancel = stage5_cancel;
    assign pos_final = stage5_final;
    assign pos_parity = stage5_parity;
    assign pos_const = stage5_const;
    assign pos_dec = stage5_dec;
    assign coef_bank = bank;
    // The block stays clocked until the slicer's last decision words are
    // written, since a write slot comes only every fourth cycle.
    assign engine_busy = active | engine_enable;

endmodule
