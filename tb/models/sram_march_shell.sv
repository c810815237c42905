// Simulation shell of the 2048x64 SRAM: the kit's functional model with a March C- checkerboard and injected faults
// A cell to the simulator, as the kit's wrapper is, so that a netlist's
// activity stops at its pins.
`celldefine
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [10:0] A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [10:0] A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ROWS = 2048;
    localparam int OPS_PER_BACKGROUND = 10 * ROWS;
    localparam int OPS_PER_TEST = 2 * OPS_PER_BACKGROUND;
    localparam real TOLERANCE_NS = 0.01;

    localparam int SA0 = 0;
    localparam int SA1 = 1;
    localparam int CF = 2;
    localparam int BRIDGE = 3;
    localparam int KINDS = 4;

    localparam int IDLE = 0;
    localparam int CANDIDATE = 1;
    localparam int ACTIVE = 2;

    wire [63:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(64),
        .P_ADDR_WIDTH(11)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // Port select as the core sees it
    wire        clk_mux  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
    wire        men_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
    wire        wen_mux  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
    wire        ren_mux  = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
    wire [10:0] addr_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
    wire [63:0] din_mux  = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
    wire [63:0] bm_mux   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

    // Read-side forcing
    // The forced bits are taken at the edge that loads the core's read
    // register and held with it, so the faulty word stays on A_DOUT as long
    // as the core's word does. Without a fault A_DOUT is the core's output.
    bit          fault_any;
    logic [63:0] force_low;
    logic [63:0] force_high;

    assign A_DOUT = fault_any ? ((core_dout & ~force_low) | force_high) : core_dout;

    // Configuration
    string macro;
    bit    check_enabled;
    real   period_ns;
    int    required_tests;
    bit    fault[KINDS];

    function automatic bit name_char(string text, int index);
        byte c;
        if (index < 0 || index >= text.len())
            return 0;
        c = text.getc(index);
        return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_";
    endfunction

    // Last ring or decision instance named in the path, escaped or not
    function automatic string macro_from_path(string path);
        string found = "";
        for (int i = 0; i < path.len(); i++) begin
            if (name_char(path, i - 1))
                continue;
            if (i + 6 < path.len() && path.substr(i, i + 5) == "u_ring"
                    && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "4" && !name_char(path, i + 7))
                found = {"ring", path.substr(i + 6, i + 6)};
            if (i + 4 < path.len() && path.substr(i, i + 4) == "u_dec" && !name_char(path, i + 5))
                found = "dec";
        end
        return found;
    endfunction

    function automatic int kind_index(string name);
        case (name)
            "sa0":    return SA0;
            "sa1":    return SA1;
            "cf":     return CF;
            "bridge": return BRIDGE;
            default:  return -1;
        endcase
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            SA0:     return "sa0";
            SA1:     return "sa1";
            CF:      return "cf";
            default: return "bridge";
        endcase
    endfunction

    task automatic parse_faults(string list);
        int    start = 0;
        int    colon;
        string item;
        string target;
        int    kind;
        for (int i = 0; i <= list.len(); i++) begin
            if (i < list.len() && list.getc(i) != ",")
                continue;
            item = list.substr(start, i - 1);
            start = i + 1;
            colon = -1;
            for (int j = 0; j < item.len(); j++)
                if (item.getc(j) == ":")
                    colon = j;
            target = colon > 0 ? item.substr(0, colon - 1) : "";
            kind = colon > 0 ? kind_index(item.substr(colon + 1, item.len() - 1)) : -1;
            if (kind < 0 || macro_from_path({"u_", target}) != target)
                $error("MBIST SHELL %s: +mbist_fault item '%s' is not <ring0..ring4|dec>:<sa0|sa1|cf|bridge>", macro, item);
            else if (target == macro) begin
                fault[kind] = 1;
                fault_any = 1;
                $display("MBIST SHELL %s: fault %s injected", macro, kind_name(kind));
            end
        end
    endtask

    initial begin
        string list;
        macro = macro_from_path($sformatf("%m"));
        if (macro == "")
            macro = $sformatf("%m");
        check_enabled = $test$plusargs("mbist_check");
        if (!$value$plusargs("mbist_complete=%d", required_tests))
            required_tests = 0;
        if (check_enabled && !$value$plusargs("period_ns=%f", period_ns)) begin
            $error("MBIST SHELL %s: +mbist_check needs +period_ns", macro);
            check_enabled = 0;
        end
        if ($value$plusargs("mbist_fault=%s", list))
            parse_faults(list);
    end

    // Reference March C-
    // M0 up(w0) M1 up(r0,w1) M2 up(r1,w0) M3 down(r0,w1) M4 down(r1,w0)
    // M5 up(r0), first in the solid background, then in the checkerboard.
    typedef struct {
        int element;
        bit checkerboard;
        bit write;
        int row;
        bit value;
    } march_op_t;

    function automatic march_op_t reference_op(int index);
        march_op_t op;
        int offset = index % OPS_PER_BACKGROUND;
        int step;
        op.checkerboard = index >= OPS_PER_BACKGROUND;
        if (offset < ROWS) begin
            op.element = 0;
            op.write = 1;
            op.row = offset;
            op.value = 0;
        end else if (offset >= 9 * ROWS) begin
            op.element = 5;
            op.write = 0;
            op.row = offset - 9 * ROWS;
            op.value = 0;
        end else begin
            step = offset - ROWS;
            op.element = 1 + step / (2 * ROWS);
            step = step % (2 * ROWS);
            op.row = op.element >= 3 ? ROWS - 1 - step / 2 : step / 2;
            op.write = step % 2;
            op.value = (op.element == 1 || op.element == 3) ? op.write : !op.write;
        end
        return op;
    endfunction

    function automatic logic [63:0] pattern(bit checkerboard, int row, bit value);
        if (!checkerboard)
            return {64{value}};
        return ((row + value) % 2) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
    endfunction

    function automatic string background_name(bit checkerboard);
        return checkerboard ? string'("checkerboard") : string'("solid");
    endfunction

    function automatic string op_text(march_op_t op);
        return $sformatf("M%0d %s%0d row %0d in the %s background", op.element, op.write ? "w" : "r",
                         op.value, op.row, background_name(op.checkerboard));
    endfunction

    // Fault state
    // The cell values that a fault depends on are followed from the writes
    // at the pins, never read from the core's array.
    logic [1:0]  bridge_cells;
    logic        aggressor_cell;
    bit          victim_low;
    logic [63:0] kind_mask[KINDS];
    logic [63:0] kind_value[KINDS];

    // Test tracking
    int  state = IDLE;
    int  matched;
    int  op_index;
    int  access_serial;
    real last_access_ns;
    int  completed_tests;
    int  aborted_tests;
    bit  seen[KINDS];

    task automatic watch(int serial);
        fork
            begin
                #(4.0 * period_ns + TOLERANCE_NS);
                if (serial == access_serial && state == ACTIVE) begin
                    aborted_tests++;
                    state = IDLE;
                    $display("MBIST SHELL %s: test aborted at %0t after op %0d (%s)", macro, $realtime,
                             op_index - 1, op_text(reference_op(op_index - 1)));
                end
            end
        join_none
    endtask

    function automatic bit zero_row_write(bit write, int row, logic [63:0] data, logic [63:0] mask, int target);
        return write && row == target && data === 64'd0 && mask === {64{1'b1}};
    endfunction

    task automatic note_fault_reads(march_op_t op, logic [63:0] expected);
        for (int kind = 0; kind < KINDS; kind++) begin
            if (!fault[kind] || seen[kind] || ((kind_value[kind] ^ expected) & kind_mask[kind]) == 64'd0)
                continue;
            seen[kind] = 1;
            $display("MBIST SHELL %s: fault %s first detected by M%0d in the %s background (op %0d, r%0d row %0d)",
                     macro, kind_name(kind), op.element, background_name(op.checkerboard), op_index,
                     op.value, op.row);
            if (kind == CF && op.element != 3 && op.element != 4)
                $error("MBIST SHELL %s: fault cf first detected outside the down elements (M%0d)", macro, op.element);
            if (kind == BRIDGE && !op.checkerboard)
                $error("MBIST SHELL %s: fault bridge first detected in the solid background", macro);
        end
    endtask

    task automatic check_access(bit write, int row, logic [63:0] data, logic [63:0] mask);
        real       now = $realtime;
        real       gap = now - last_access_ns;
        bit        on_time = gap > 2.0 * period_ns - TOLERANCE_NS && gap < 2.0 * period_ns + TOLERANCE_NS;
        bit        taken = 0;
        march_op_t op;
        logic [63:0] expected;

        if (state == ACTIVE) begin
            op = reference_op(op_index);
            expected = pattern(op.checkerboard, op.row, op.value);
            taken = 1;
            access_serial++;
            if (!on_time) begin
                $error("MBIST SHELL %s: op %0d (%s) came %0.3f clock periods after the previous access, not 2",
                       macro, op_index, op_text(op), gap / period_ns);
                state = IDLE;
            end else if (write != op.write || row != op.row || (write && (data !== expected || mask !== {64{1'b1}}))) begin
                $error("MBIST SHELL %s: op %0d expected %s (data %h), got %s row %0d (data %h mask %h)",
                       macro, op_index, op_text(op), expected, write ? string'("write") : string'("read"), row, data, mask);
                state = IDLE;
            end else begin
                if (!write)
                    note_fault_reads(op, expected);
                op_index++;
                last_access_ns = now;
                if (op_index == OPS_PER_TEST) begin
                    completed_tests++;
                    state = IDLE;
                    $display("MBIST SHELL %s: test %0d complete at %0t", macro, completed_tests, $realtime);
                    for (int kind = 0; kind < KINDS; kind++)
                        if (fault[kind] && !seen[kind])
                            $error("MBIST SHELL %s: fault %s not detected by a complete March C-", macro, kind_name(kind));
                end else
                    watch(access_serial);
            end
        end

        if (state == CANDIDATE) begin
            if (on_time && zero_row_write(write, row, data, mask, matched)) begin
                taken = 1;
                matched++;
                last_access_ns = now;
                if (matched == 3) begin
                    state = ACTIVE;
                    op_index = 3;
                    for (int kind = 0; kind < KINDS; kind++)
                        seen[kind] = 0;
                    $display("MBIST SHELL %s: test recognized, started at %0t", macro, now - 4.0 * period_ns);
                    watch(access_serial);
                end
            end else
                state = IDLE;
        end

        if (state == IDLE && !taken && zero_row_write(write, row, data, mask, 0)) begin
            state = CANDIDATE;
            matched = 1;
            last_access_ns = now;
        end
    endtask

    // Access at the core's clock edge
    always @(posedge clk_mux) begin : access
        bit          write;
        bit          read;
        int          row;
        logic [63:0] low;
        logic [63:0] high;
        logic        cell0;
        logic        cell1;

        write = men_mux == 1'b1 && wen_mux == 1'b1;
        read = men_mux == 1'b1 && ren_mux == 1'b1;
        row = addr_mux;

        // One port, so an access is a read or a write, never both
        assert (!(men_mux === 1'b1 && wen_mux === 1'b1 && ren_mux === 1'b1))
            else $fatal(1, "MBIST SHELL %s: read and write enables both high at %0t", macro, $realtime);
        for (int kind = 0; kind < KINDS; kind++) begin
            kind_mask[kind] = 64'd0;
            kind_value[kind] = 64'd0;
        end

        // Cell state behind the faults
        if (write && fault[BRIDGE] && row == 0) begin
            cell0 = bm_mux[0] ? din_mux[0] : bridge_cells[0];
            cell1 = bm_mux[1] ? din_mux[1] : bridge_cells[1];
            bridge_cells = {2{cell0 & cell1}};
        end
        if (write && fault[CF] && row == ROWS - 1 && bm_mux[1]) begin
            if (aggressor_cell === 1'b1 && din_mux[1] === 1'b0)
                victim_low = 1;
            aggressor_cell = din_mux[1];
        end
        if (write && fault[CF] && row == ROWS - 2 && bm_mux[1])
            victim_low = 0;

        // Bits forced on this read
        if (read) begin
            if (row == 0) begin
                kind_mask[SA0][5] = 1'b1;
                kind_mask[SA1][5] = 1'b1;
                kind_value[SA1][5] = 1'b1;
                kind_mask[BRIDGE][1:0] = 2'b11;
                kind_value[BRIDGE][1:0] = bridge_cells;
            end
            if (row == ROWS - 2 && victim_low)
                kind_mask[CF][1] = 1'b1;
            low = 64'd0;
            high = 64'd0;
            for (int kind = 0; kind < KINDS; kind++)
                if (fault[kind]) begin
                    low = low | (kind_mask[kind] & ~kind_value[kind]);
                    high = high | (kind_mask[kind] & kind_value[kind]);
                end
            force_low <= low;
            force_high <= high;
        end

        if (check_enabled && (write || read))
            check_access(write, row, din_mux, bm_mux);
    end

    final begin
        if (check_enabled && state == ACTIVE) begin
            aborted_tests++;
            $display("MBIST SHELL %s: test still running at the end, after op %0d", macro, op_index - 1);
        end
        if (check_enabled)
            $display("MBIST SHELL %s: %0d tests complete, %0d aborted", macro, completed_tests, aborted_tests);
        if (completed_tests < required_tests)
            $error("MBIST SHELL %s: %0d tests complete, %0d required", macro, completed_tests, required_tests);
    end

endmodule
`endcelldefine
