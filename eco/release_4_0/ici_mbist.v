// Memory BIST controller. A start written to MBIST is taken only while the
// block is idle and no SRAM was accessed in this cycle or the last one, and
// then March C- runs over all six macros at once, first in the solid and then
// in the checkerboard background. A request goes out every other cycle, from
// the first cycle after the take, and each macro's interface registers load
// it as a request of their own. A read is compared at the macro four cycles
// after its request, from the expected bits that we send along with the
// compare strobe, and the test ends at the edge of the last compare, where
// the writer and the sequencer clear their pointers.
module ici_mbist (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         test_mode,
    input         start,
    input         block_idle,
    input         sram_active,
    output        mbist_request,
    output        mbist_write,
    output [10:0] mbist_row,
    output [1:0]  mbist_wdata,
    output        mbist_check,
    output [1:0]  mbist_expect,
    output        mbist_clear,
    output        mbist_end,
    output        running,
    output        done,
    output        refused
);

    // SRAM access in the last cycle
    // This flop runs on the unit clock, since a start must also see the
    // accesses of the cycle before its own.
    reg sram_active_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_active_last <= 1'b0;
        end else begin
            sram_active_last <= sram_active;
        end
    end

    // Start
    reg  test_running;
    wire take = start & block_idle & ~test_mode & ~test_running & ~sram_active & ~sram_active_last;
    wire refuse = start & ~take;

    // Controller clock
    // The gate opens for a start write, taken or refused, and for every
    // edge of a test, up to the one that ends it.
    wire mbist_clk;

    ici_clock_gate u_gate_mbist (
        .clk         (clk),
        .enable      (start | test_running),
        .test_enable (scan_en),
        .gclk        (mbist_clk)
    );

    // Operation state: background, element, the row count within the
    // element and the operation within the row. Elements 3 and 4 count the
    // rows down. Requests go out while `issuing` and `idle_cycle` is low.
    reg        issuing;
    reg        idle_cycle;
    reg        background;
    reg [2:0]  element;
    reg [10:0] count;
    reg        second;
    reg        test_done;
    reg        test_refused;
    reg [4:1]  check_stage;
    reg [4:1]  last_stage;
    reg [1:0]  expect_stage [1:4];

    wire two_ops = (element != 3'd0) & (element != 3'd5);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire read_one = (element == 3'd2) | (element == 3'd4);
    wire value = second ? ~read_one : read_one;
    wire write_op = (element == 3'd0) | second;
    wire row_end = (count == 11'd2047);
    wire last_op = background & (element == 3'd5) & row_end;
    wire request = issuing & ~idle_cycle;
    wire [10:0] row = down ? ~count : count;

    // Data "v" at row r: bit b is v in the solid background and
    // (b + r + v) mod 2 in the checkerboard, given for the even and the odd
    // bits.
    wire [1:0] pattern = {value ^ (background & ~row[0]), value ^ (background & row[0])};

    integer s;

    always @(posedge mbist_clk or negedge rst_n) begin
        if (!rst_n) begin
            test_running <= 1'b0;
            test_done <= 1'b0;
            test_refused <= 1'b0;
            issuing <= 1'b0;
            idle_cycle <= 1'b0;
            background <= 1'b0;
            element <= 3'd0;
            count <= 11'd0;
            second <= 1'b0;
            check_stage <= 4'd0;
            last_stage <= 4'd0;
            for (s = 1; s <= 4; s = s + 1) begin
                expect_stage[s] <= 2'd0;
            end
        end else begin
            check_stage <= {check_stage[3:1], request & ~write_op};
            last_stage <= {last_stage[3:1], request & last_op};
            expect_stage[1] <= pattern;
            for (s = 2; s <= 4; s = s + 1) begin
                expect_stage[s] <= expect_stage[s - 1];
            end

            if (refuse) begin
                test_refused <= 1'b1;
            end

            if (take) begin
                test_running <= 1'b1;
                test_done <= 1'b0;
                test_refused <= 1'b0;
                issuing <= 1'b1;
                idle_cycle <= 1'b0;
                background <= 1'b0;
                element <= 3'd0;
                count <= 11'd0;
                second <= 1'b0;
            end else if (issuing) begin
                idle_cycle <= ~idle_cycle;
            end

            if (request) begin
                if (two_ops & ~second) begin
                    second <= 1'b1;
                end else begin
                    second <= 1'b0;
                    count <= count + 11'd1;
                    if (row_end) begin
                        if (element == 3'd5) begin
                            element <= 3'd0;
                            background <= 1'b1;
                        end else begin
                            element <= element + 3'd1;
                        end
                    end
                    if (last_op) begin
                        issuing <= 1'b0;
                    end
                end
            end

            // The last read is compared at this edge
            if (last_stage[4]) begin
                test_running <= 1'b0;
                test_done <= 1'b1;
            end
        end
    end

    assign mbist_request = request;
    assign mbist_write = write_op;
    assign mbist_row = row;
    assign mbist_wdata = pattern;
    assign mbist_check = check_stage[4];
    assign mbist_expect = expect_stage[4];
    assign mbist_clear = take;
    assign mbist_end = last_stage[4];
    assign running = test_running;
    assign done = test_done;
    assign refused = test_refused;

endmodule
