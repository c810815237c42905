// Cycles in which a carrier waits on a low si_ready, and how many of them
// the write queue is full in
module ready_low_count;
  longint waiting = 0;
  longint queue_full = 0;

  always @(posedge naivasha_ici_tb.clk)
    if (naivasha_ici_tb.rst_n && naivasha_ici_tb.si_valid && !naivasha_ici_tb.si_ready) begin
      waiting++;
      if (naivasha_ici_tb.dut.u_input_writer.queue_full)
        queue_full++;
    end

  final
    $display("READY LOW %0d cycles with a carrier waiting, %0d of them with the write queue full", waiting, queue_full);
endmodule

bind naivasha_ici_tb ready_low_count ready_low ();
