// Two-flop synchronizer for a level that crosses into clk
module ici_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] capture;
    reg [WIDTH-1:0] settled;

    always @(posedge clk) begin
        capture <= d;
        settled <= capture;
    end

    assign q = settled;

endmodule
