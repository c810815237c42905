// Random-start runs: both reset synchronizers start released, so that their
// outputs fall with the reset pins and every asynchronous reset sees an edge.
// The simulator applies an asynchronous reset only on an edge, while silicon
// applies it at the level.
module reset_sync_edge;

    initial begin
        force naivasha_ici_tb.dut.u_reset_sync_clk.stages = 2'b11;
        force naivasha_ici_tb.dut.u_reset_sync_hclk.stages = 2'b11;
        #0.05;
        release naivasha_ici_tb.dut.u_reset_sync_clk.stages;
        release naivasha_ici_tb.dut.u_reset_sync_hclk.stages;
    end

endmodule

bind naivasha_ici_tb reset_sync_edge u_reset_sync_edge ();
