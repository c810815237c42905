// Result buffer of 32 entries in front of the south port. Every carrier of a
// last pass is written at the tail as it leaves the cancel datapath, and the
// head is offered to the demapper with so_valid until so_ready takes it. The
// sequencer keeps the matching credit count from out_pop, so the buffer never
// overflows.
module ici_output_stage (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         eq_valid,
    input         eq_first,
    input         eq_last,
    input         eq_final,
    input  [13:0] eq_i,
    input  [13:0] eq_q,
    input  [11:0] eq_csi,
    output        so_valid,
    input         so_ready,
    output [13:0] so_i,
    output [13:0] so_q,
    output [11:0] so_csi,
    output        so_start,
    output        so_last,
    output        out_pop,
    output        ev_symbol_out,
    output        out_busy
);

    localparam ENTRIES = 32;

    reg [4:0] head;
    reg [4:0] tail;
    reg [5:0] count;
    wire [42*ENTRIES-1:0] results;

    wire push = eq_valid & eq_final;
    wire pop = so_valid & so_ready;
    wire [41:0] head_result = results[42*head +: 42];

    // Buffer control clock
    wire control_clk;

    ici_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (out_busy),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 5'd0;
            tail <= 5'd0;
            count <= 6'd0;
        end else begin
            count <= count + {5'd0, push} - {5'd0, pop};
            if (push) begin
                tail <= tail + 5'd1;
            end
            if (pop) begin
                head <= head + 5'd1;
            end
        end
    end

    // Buffer entries
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            localparam [4:0] ENTRY = e;
            wire entry_clk;
            reg [41:0] entry_result;

            ici_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (push & (tail == ENTRY)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_result <= {eq_first, eq_last, eq_csi, eq_q, eq_i};
            end

            assign results[42*e +: 42] = entry_result;
        end
    endgenerate

    // South port
    assign so_valid = (count != 6'd0);
    assign so_i = so_valid ? head_result[13:0] : 14'd0;
    assign so_q = so_valid ? head_result[27:14] : 14'd0;
    assign so_csi = so_valid ? head_result[39:28] : 12'd0;
    assign so_last = so_valid & head_result[40];
    assign so_start = so_valid & head_result[41];

    assign out_pop = pop;
    assign ev_symbol_out = pop & head_result[40];
    assign out_busy = push | (count != 6'd0);

endmodule
