// Random-start runs: asynchronous resets act on their level from time zero
// The simulator applies an asynchronous reset only on its falling edge, while
// the flop in silicon is cleared by the low level. A synchronizer that starts
// low holds its reset net low from time zero without an edge, and flops behind
// a clock gate that stays shut keep their random values through the reset.
// So each synchronizer starts released and takes the level of its reset pin
// 0.05 ns later, before any clock edge, and its reset net falls with an edge
// whenever it goes low.
module reset_level_start (
    input clk,
    input rst_in_n,
    input rst_out_n
);

    reg fell;

    initial begin
        fell = 1'b0;
        force ici_reset_sync.stages = 2'b11;
        #0.05;
        if (rst_in_n !== 1'b1)
            force ici_reset_sync.stages = 2'b00;
        release ici_reset_sync.stages;
    end

    always @(negedge rst_out_n)
        fell = 1'b1;

    // Reset applied at the first clock edge
    initial begin
        @(posedge clk);
        if (rst_out_n === 1'b0 && !fell)
            $fatal(1, "reset low at the first clock edge without a falling edge");
    end

endmodule

bind ici_reset_sync reset_level_start u_level_start (.clk(clk), .rst_in_n(rst_in_n), .rst_out_n(rst_out_n));
