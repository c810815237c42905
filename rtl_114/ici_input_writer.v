// The writer takes the carrier stream from channel estimation, applies the
// framing rules and writes every kept carrier to the next ring index through
// a four-entry queue whose head is offered to the ring. We keep up to four
// symbol records (start index, settings from CTRL, words accepted by the
// ring, end seen) and show the oldest to the pass sequencer, which releases
// it together with the symbol's ring words. si_ready is low while the queue
// or the ring is full, while a start carrier finds no free record, and in
// reset.
module ici_input_writer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         si_valid,
    output        si_ready,
    input  [63:0] si_data,
    input         si_start,
    input         si_last,
    input  [2:0]  ctrl_iterations,
    input  [1:0]  ctrl_fft,
    input  [1:0]  ctrl_const,
    output        wr_valid,
    output [2:0]  wr_macro,
    output [10:0] wr_row,
    output [63:0] wr_data,
    input         wr_accept,
    output        rec_valid,
    output [2:0]  rec_start_macro,
    output [10:0] rec_start_row,
    output [13:0] rec_count,
    output        rec_closed,
    output [2:0]  rec_iterations,
    output [1:0]  rec_fft,
    output [1:0]  rec_const,
    input         rec_release,
    output        ev_framing,
    output        ev_length,
    output        ev_symbol_in,
    output        ev_discard,
    output        writer_busy
);

    localparam [13:0] RING_WORDS = 14'd10240;
    localparam [12:0] LAST_CARRIER = 13'd8191;

    // Control state
    reg        running;
    reg        symbol_open;
    reg [12:0] symbol_carriers;
    reg        queue_full;
    reg        ring_full;
    reg        records_full;
    reg [2:0]  queue_count;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    wire [7:0] queue_tags;
    wire [255:0] queue_words;
    reg [2:0]  input_macro;
    reg [10:0] input_row;
    reg [2:0]  ring_macro;
    reg [10:0] ring_row;
    reg [13:0] occupancy;
    reg [2:0]  records_used;
    reg [1:0]  record_head;
    reg [1:0]  record_tail;
    reg [2:0]  record_macro [0:3];
    reg [10:0] record_row [0:3];
    reg [2:0]  record_iterations [0:3];
    reg [1:0]  record_fft [0:3];
    reg [1:0]  record_const [0:3];
    reg [13:0] record_count [0:3];
    reg [3:0]  record_ended;
    reg        framing_pulse;
    reg        symbol_in_pulse;
    reg        discard_pulse;

    // Handshake
    // si_start reaches si_ready through one gate so that a start carrier
    // waits for a free record while any other carrier goes on.
    assign si_ready = running & ~queue_full & ~ring_full & ~(si_start & records_full);

    wire accept = si_valid & si_ready;
    wire keep = accept & (si_start | symbol_open);
    wire discard = accept & ~si_start & ~symbol_open;
    wire length_limit = symbol_open & ~si_start & (symbol_carriers == LAST_CARRIER);
    wire symbol_end = keep & (si_last | length_limit);
    wire framing_error = accept & symbol_open & (si_start | (length_limit & ~si_last));
    wire allocate = accept & si_start;
    wire [1:0] open_record = record_tail - 2'd1;
    wire [1:0] keep_tag = si_start ? record_tail : open_record;

    // Queue and ring bookkeeping
    // The sums are formed from registers for both outcomes, and the carrier
    // accepted in this cycle only selects one, which keeps the path from the
    // north ports short.
    wire queue_push = keep;
    wire queue_pop = wr_accept;
    wire [2:0] queue_count_next = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    wire [13:0] released_words = rec_release ? record_count[record_head] : 14'd0;
    wire [13:0] occupancy_held = occupancy - released_words;
    wire [13:0] occupancy_grown = occupancy_held + 14'd1;
    wire [13:0] occupancy_next = keep ? occupancy_grown : occupancy_held;
    wire ring_full_next = keep ? (occupancy_grown == RING_WORDS) : (occupancy_held == RING_WORDS);
    wire [2:0] records_used_next = records_used + {2'b00, allocate} - {2'b00, rec_release};
    wire [1:0] head_tag = queue_tags[2*queue_head +: 2];

    // Input stage clock
    // Besides si_valid and queued words, the gate stays open for a release,
    // for the event pulses to clear and for the first edge after reset.
    wire input_enable = si_valid
                      | (queue_count != 3'd0)
                      | rec_release
                      | framing_pulse
                      | symbol_in_pulse
                      | discard_pulse
                      | ~running;
    wire input_clk;

    ici_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (input_enable),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    // Framing and queue control
    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            symbol_open <= 1'b0;
            symbol_carriers <= 13'd0;
            queue_full <= 1'b0;
            ring_full <= 1'b0;
            records_full <= 1'b0;
            queue_count <= 3'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            input_macro <= 3'd0;
            input_row <= 11'd0;
            ring_macro <= 3'd0;
            ring_row <= 11'd0;
            occupancy <= 14'd0;
            framing_pulse <= 1'b0;
            symbol_in_pulse <= 1'b0;
            discard_pulse <= 1'b0;
        end else begin
            running <= 1'b1;
            framing_pulse <= framing_error;
            symbol_in_pulse <= allocate;
            discard_pulse <= discard;

            if (keep) begin
                symbol_open <= ~symbol_end;
                symbol_carriers <= si_start ? 13'd1 : symbol_carriers + 13'd1;
            end

            queue_count <= queue_count_next;
            queue_full <= (queue_count_next == 3'd4);
            occupancy <= occupancy_next;
            ring_full <= ring_full_next;
            records_full <= (records_used_next == 3'd4);

            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
                if (input_macro == 3'd4) begin
                    input_macro <= 3'd0;
                    input_row <= input_row + 11'd1;
                end else begin
                    input_macro <= input_macro + 3'd1;
                end
            end

            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
                if (ring_macro == 3'd4) begin
                    ring_macro <= 3'd0;
                    ring_row <= ring_row + 11'd1;
                end else begin
                    ring_macro <= ring_macro + 3'd1;
                end
            end
        end
    end

    // Queue entries
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_queue
            localparam [1:0] ENTRY = e;
            wire entry_clk;
            reg [63:0] entry_data;
            reg [1:0] entry_tag;

            ici_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (queue_push & (queue_tail == ENTRY)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= si_data;
                entry_tag <= keep_tag;
            end

            assign queue_words[64*e +: 64] = entry_data;
            assign queue_tags[2*e +: 2] = entry_tag;
        end
    endgenerate

    // Symbol records
    integer r;

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            records_used <= 3'd0;
            record_head <= 2'd0;
            record_tail <= 2'd0;
            record_ended <= 4'd0;
            for (r = 0; r < 4; r = r + 1) begin
                record_macro[r] <= 3'd0;
                record_row[r] <= 11'd0;
                record_iterations[r] <= 3'd0;
                record_fft[r] <= 2'd0;
                record_const[r] <= 2'd0;
                record_count[r] <= 14'd0;
            end
        end else begin
            records_used <= records_used_next;

            if (rec_release) begin
                record_head <= record_head + 2'd1;
            end

            if (queue_pop) begin
                record_count[head_tag] <= record_count[head_tag] + 14'd1;
            end

            if (keep & ~si_start & symbol_end) begin
                record_ended[open_record] <= 1'b1;
            end

            if (allocate) begin
                record_tail <= record_tail + 2'd1;
                record_macro[record_tail] <= input_macro;
                record_row[record_tail] <= input_row;
                record_iterations[record_tail] <= ctrl_iterations;
                record_fft[record_tail] <= ctrl_fft;
                record_const[record_tail] <= ctrl_const;
                record_count[record_tail] <= 14'd0;
                record_ended[record_tail] <= si_last;
                if (symbol_open) begin
                    record_ended[open_record] <= 1'b1;
                end
            end
        end
    end

    // Oldest record
    // Words of the oldest record come first in the queue, so the record is
    // complete in the ring once its end is seen and the queue head is not
    // one of its words.
    wire head_word_queued = (queue_count != 3'd0) & (head_tag == record_head);

    assign rec_valid = (records_used != 3'd0);
    assign rec_start_macro = record_macro[record_head];
    assign rec_start_row = record_row[record_head];
    assign rec_count = record_count[record_head];
    assign rec_closed = record_ended[record_head] & ~head_word_queued;
    assign rec_iterations = record_iterations[record_head];
    assign rec_fft = record_fft[record_head];
    assign rec_const = record_const[record_head];

    // Ring write port
    assign wr_valid = (queue_count != 3'd0);
    assign wr_macro = ring_macro;
    assign wr_row = ring_row;
    assign wr_data = queue_words[64*queue_head +: 64];

    // Events and status
    assign ev_framing = framing_pulse;
    // A framing error either cuts the symbol at its 8,192nd carrier, which
    // wraps the carrier count to 0, or ends it at a start carrier, which sets
    // the count to 1. In the pulse's cycle bit 0 of the count tells the two
    // apart, so the length event needs no register of its own.
    assign ev_length = framing_pulse & ~symbol_carriers[0];
    assign ev_symbol_in = symbol_in_pulse;
    assign ev_discard = discard_pulse;
    assign writer_busy = (records_used != 3'd0);

endmodule
