// Reset synchronizer: asserted asynchronously, released on the second clk edge
module ici_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stages <= 2'b00;
        else
            stages <= {stages[0], 1'b1};
    end

    // Scan drives the reset pin directly, so test mode bypasses the stages.
    // An AND-OR rather than a mux keeps the output free of glitches, which is
    // the same function because rst_in_n low also clears stages[1].
    assign rst_out_n = stages[1] | (test_mode & rst_in_n);

endmodule
