// SRAM accesses in the power window, a second top beside the RTL bench
`timescale 1ps/1ps

// The window follows the power check's own rule (tests/power_window.sv): one
// symbol period from the second start carrier in the workload and partial
// runs, and the idle cycles after the idle run's settling time. We cannot
// bind that module here, because it fills the SRAMs through the netlist's
// flat names, so its constants are repeated and must be kept in step.
// Any other test, such as the memory test, takes the window that its run
// prints as figures, given here as +sram_from_ns and +sram_to_ns from an
// earlier run of the same test. Both ends must fall on clk edges.
// Every rising A_CLK edge is counted by the enables that the kit's model sees
// at it (A_MEN A_WEN A_REN), so that the energy of each case can be taken
// from the Liberty's own conditions.

module sram_access_count;

  localparam int SYMBOL_PERIOD = 21120;
  localparam int IDLE_SETTLE = 2000;
  localparam int IDLE_CYCLES = 16000;
  localparam int MACROS = 6;

  string  test_name;
  bit     figure_window;
  real    from_ns;
  real    to_ns;
  longint figure_from_ps;
  longint figure_to_ps;
  longint from_ps;
  longint cycles;
  int     starts;
  int     after_reset;
  bit     open;
  bit     done;

  longint edges [MACROS][8];
  longint unknown [MACROS];

  string names [MACROS] = '{
    "u_ring.u_ring0.u_macro", "u_ring.u_ring1.u_macro", "u_ring.u_ring2.u_macro",
    "u_ring.u_ring3.u_macro", "u_ring.u_ring4.u_macro", "u_pass_sequencer.u_dec.u_macro"
  };

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "SRAM ACCESS: no +test=NAME given");
    figure_window = test_name != "workload" && test_name != "partial" && test_name != "idle";
    if (figure_window) begin
      if (!$value$plusargs("sram_from_ns=%f", from_ns) || !$value$plusargs("sram_to_ns=%f", to_ns))
        $fatal(1, "SRAM ACCESS: test %s needs +sram_from_ns and +sram_to_ns", test_name);
      figure_from_ps = longint'(from_ns * 1000.0);
      figure_to_ps = longint'(to_ns * 1000.0);
      if (figure_to_ps <= figure_from_ps)
        $fatal(1, "SRAM ACCESS: window %0d to %0d ps is empty", figure_from_ps, figure_to_ps);
    end
    starts = 0;
    after_reset = 0;
    open = 0;
    done = 0;
    foreach (edges[m, e])
      edges[m][e] = 0;
    foreach (unknown[m])
      unknown[m] = 0;
  end

  // Window
  always @(posedge naivasha_ici_tb.clk) begin
    if (!open && !done) begin
      if (figure_window) begin
        if ($time > figure_from_ps)
          $fatal(1, "SRAM ACCESS: no clk edge at %0d ps, the window's start", figure_from_ps);
        if ($time == figure_from_ps)
          begin_window();
      end else if (test_name == "idle") begin
        if (naivasha_ici_tb.rst_n === 1'b1)
          after_reset++;
        if (after_reset == IDLE_SETTLE)
          begin_window();
      end else if (naivasha_ici_tb.si_valid === 1'b1 && naivasha_ici_tb.si_ready === 1'b1
                   && naivasha_ici_tb.si_start === 1'b1) begin
        starts++;
        if (starts == 2)
          begin_window();
      end
    end else if (open) begin
      cycles++;
      if (figure_window) begin
        if ($time > figure_to_ps)
          $fatal(1, "SRAM ACCESS: no clk edge at %0d ps, the window's end", figure_to_ps);
        if ($time == figure_to_ps)
          end_window();
      end else if (cycles == (test_name == "idle" ? IDLE_CYCLES : SYMBOL_PERIOD))
        end_window();
    end
  end

  task automatic begin_window();
    from_ps = $time;
    cycles = 0;
    open = 1;
    $display("SRAM WINDOW %s from %0d ps", test_name, from_ps);
  endtask

  task automatic end_window();
    open = 0;
    done = 1;
    $display("SRAM WINDOW %s to %0d ps, %0d clk cycles", test_name, $time, cycles);
    foreach (names[m])
      $display("SRAM ACCESS %s %s reads %0d writes %0d edges 000:%0d 001:%0d 010:%0d 011:%0d 100:%0d 101:%0d 110:%0d 111:%0d unknown:%0d",
               test_name, names[m], edges[m][3'b101], edges[m][3'b110],
               edges[m][0], edges[m][1], edges[m][2], edges[m][3],
               edges[m][4], edges[m][5], edges[m][6], edges[m][7], unknown[m]);
  endtask

  task automatic count(int macro, logic men, logic wen, logic ren);
    if (!open)
      return;
    if ($isunknown({men, wen, ren}))
      unknown[macro]++;
    else
      edges[macro][{men, wen, ren}]++;
  endtask

  // Clock edges of every macro
`define SRAM_ACCESS_EDGE(INDEX, PATH) \
  always @(posedge naivasha_ici_tb.dut.PATH.A_CLK) \
    count(INDEX, naivasha_ici_tb.dut.PATH.A_MEN, naivasha_ici_tb.dut.PATH.A_WEN, naivasha_ici_tb.dut.PATH.A_REN);

  `SRAM_ACCESS_EDGE(0, u_ring.u_ring0.u_macro)
  `SRAM_ACCESS_EDGE(1, u_ring.u_ring1.u_macro)
  `SRAM_ACCESS_EDGE(2, u_ring.u_ring2.u_macro)
  `SRAM_ACCESS_EDGE(3, u_ring.u_ring3.u_macro)
  `SRAM_ACCESS_EDGE(4, u_ring.u_ring4.u_macro)
  `SRAM_ACCESS_EDGE(5, u_pass_sequencer.u_dec.u_macro)

  final
    if (!done)
      $display("SRAM WINDOW %s never closed", test_name);

endmodule
