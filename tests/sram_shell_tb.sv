// Unit testbench of the SRAM simulation shell, six macros driven as the memory BIST drives them

module sram_shell_slot (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [10:0] addr,
    input  [63:0] din,
    input  [63:0] bm,
    output [63:0] dout
);

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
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

module sram_shell_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ROWS = 2048;
    localparam int MACROS = 6;
    localparam int MISSED_OP = 5000;
    localparam int ABORT_AFTER_OP = 8000;

    real   period_ns;
    string sequence_name;
    string fault_list;
    string names[MACROS] = '{"ring0", "ring1", "ring2", "ring3", "ring4", "dec"};

    // Free clock and clock gate
    logic clk = 1'b0;
    logic gate_request = 1'b0;
    logic gate_open = 1'b0;

    always @(clk or gate_request)
        if (!clk)
            gate_open = gate_request;

    wire macro_clk = clk & gate_open;

    // Interface registers
    logic        men = 1'b0;
    logic        wen = 1'b0;
    logic        ren = 1'b0;
    logic [10:0] addr = 11'd0;
    logic [63:0] din = 64'd0;
    logic [63:0] bm = {64{1'b1}};
    wire  [63:0] dout[MACROS];

    // Macros under the design's instance names
    if (1) begin : u_ring
        sram_shell_slot u_ring0 (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[0]));
        sram_shell_slot u_ring1 (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[1]));
        sram_shell_slot u_ring2 (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[2]));
    end

    // Flat netlist names
    sram_shell_slot \u_ring.u_ring3.u_macro (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[3]));
    sram_shell_slot \u_ring.u_ring4.u_macro (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[4]));
    sram_shell_slot \u_pass_sequencer.u_dec.u_macro (.clk(macro_clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout[5]));

    // Comparator state
    bit          pending_read;
    logic [63:0] pending_word;
    string       pending_place;
    bit          failed[MACROS];
    int          reads_compared;
    longint      accesses;

    function automatic logic [63:0] data_word(bit checkerboard, int row, bit value, bit row_term);
        logic [63:0] word;
        for (int b = 0; b < 64; b++)
            word[b] = checkerboard ? (b + (row_term ? row : 0) + value) % 2 : value;
        return word;
    endfunction

    // Word read at the previous edge, compared as the BIST's comparator does
    task automatic compare_pending();
        if (!pending_read)
            return;
        reads_compared++;
        for (int m = 0; m < MACROS; m++)
            if (dout[m] !== pending_word && !failed[m]) begin
                failed[m] = 1;
                $display("SHELL TB %s: first miscompare by %s, read %h, expected %h", names[m], pending_place,
                         dout[m], pending_word);
            end
        pending_read = 0;
    endtask

    // One access: loaded at an edge, clocked into the macros at the next
    task automatic access(bit write, int row, logic [63:0] word, string place, bit clocked = 1);
        @(posedge clk);
        compare_pending();
        men <= 1'b1;
        wen <= write;
        ren <= !write;
        addr <= row[10:0];
        din <= write ? word : 64'd0;
        gate_request <= clocked;
        pending_read = !write && clocked;
        pending_word = word;
        pending_place = place;
        accesses++;
        @(posedge clk);
        gate_request <= 1'b0;
    endtask

    task automatic idle(int cycles);
        @(posedge clk);
        compare_pending();
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
        repeat (cycles - 1) @(posedge clk);
    endtask

    // March C- with the broken variants
    task automatic march(int last_op = -1);
        int  op = 0;
        bit  down;
        int  row;
        bit  row_term = sequence_name != "checker_no_row";
        string place;
        for (int background = 0; background < 2; background++)
            for (int element = 0; element < 6; element++) begin
                if (element == 5 && background == 1 && sequence_name == "no_final_r0")
                    continue;
                down = (element == 3 || element == 4) && sequence_name != "down_up";
                place = $sformatf("M%0d in the %s background", element, background ? string'("checkerboard") : string'("solid"));
                for (int i = 0; i < ROWS; i++) begin
                    row = down ? ROWS - 1 - i : i;
                    if (element == 0) begin
                        access(1, row, data_word(background, row, 0, row_term), place);
                        op++;
                    end else begin
                        bit value = element == 2 || element == 4;
                        if (last_op >= 0 && op > last_op)
                            return;
                        access(0, row, data_word(background, row, value, row_term), place,
                               !(sequence_name == "missed_edge" && op == MISSED_OP));
                        op++;
                        if (element != 5) begin
                            access(1, row, data_word(background, row, !value, row_term), place);
                            op++;
                        end
                    end
                    if (last_op >= 0 && op > last_op)
                        return;
                end
            end
    endtask

    // Random accesses for the comparison with the kit's wrapper
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    logic [63:0]     signature = 64'd0;

    function automatic logic [63:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    task automatic random_accesses(int count);
        logic [63:0] draw;

        // Known rows and read register first, so a four-state run compares too
        for (int row = 0; row < 16; row++)
            access(1, row, next_random(), "preload");
        access(0, 0, 64'd0, "preload");
        pending_read = 0;

        for (int i = 0; i < count; i++) begin
            draw = next_random();
            @(posedge clk);
            for (int m = 0; m < MACROS; m++)
                signature = {signature[62:0], signature[63]} ^ dout[m] ^ 64'(m);
            men <= draw[0] | draw[1];
            wen <= draw[2];
            // The shell stops on a read and a write at the same edge
            ren <= (draw[3] | draw[4]) & ~draw[2];
            addr <= {7'd0, draw[11:8]};
            din <= next_random();
            bm <= draw[5] ? {64{1'b1}} : next_random();
            gate_request <= draw[6] | draw[7];
        end
        @(posedge clk);
        gate_request <= 1'b0;
    endtask

    initial begin
        bit expected[MACROS];
        bit verdict;
        if (!$value$plusargs("period_ns=%f", period_ns))
            $fatal(1, "SHELL TB: no +period_ns given");
        if (!$value$plusargs("sequence=%s", sequence_name))
            sequence_name = "clean";
        if (!$value$plusargs("mbist_fault=%s", fault_list))
            fault_list = "";
        fork
            forever #(period_ns / 2.0) clk = ~clk;
        join_none

        idle(4);
        case (sequence_name)
            "clean", "no_final_r0": begin
                march();
                idle(10);
                march();
            end
            "abort": begin
                march(ABORT_AFTER_OP);
                idle(20);
                march();
            end
            "down_up", "checker_no_row", "missed_edge":
                march();
            "random":
                random_accesses(200000);
            default:
                $fatal(1, "SHELL TB: unknown +sequence=%s", sequence_name);
        endcase
        idle(10);

        if (sequence_name == "random") begin
            $display("SHELL TB random read signature %h", signature);
            $finish;
        end

        // Verdict against the faults asked for
        verdict = 1;
        for (int m = 0; m < MACROS; m++) begin
            expected[m] = 0;
            for (int i = 0; i + names[m].len() < fault_list.len(); i++)
                if (fault_list.substr(i, i + names[m].len()) == {names[m], ":"} && (i == 0 || fault_list.getc(i - 1) == ","))
                    expected[m] = 1;
            if (failed[m] != expected[m]) begin
                verdict = 0;
                $display("SHELL TB %s: %s, expected %s", names[m], failed[m] ? "miscompare" : "no miscompare",
                         expected[m] ? "a miscompare" : "none");
            end
        end
        $display("SHELL TB %0d accesses, %0d reads compared, sequence %s", accesses, reads_compared, sequence_name);
        if (verdict)
            $display("SHELL TB PASS");
        else
            $error("SHELL TB FAIL");
        $finish;
    end

endmodule
