// Steady-state power window beside the top-level bench, a second top
`timescale 1ps/1ps

module power_window;

  localparam int SYMBOL_PERIOD = 21120;
  localparam int IDLE_SETTLE = 2000;
  localparam int IDLE_CYCLES = 16000;

  string  test_name;
  longint expected_from;
  bit     ending;
  longint from_ps;
  longint cycles;
  int     starts;
  int     after_reset;
  bit     open;
  bit     done;

  // SRAM start state
  // The kit's SRAM model starts its array and its read register at X, where
  // silicon holds random bits, so a macro not yet read drives X into the
  // window. Both are filled with random values at time 0 unless
  // +sram_start=unknown is given. The paths are the flat netlist's escaped
  // instance names, so this works on the netlists only.
  string sram_start;

`define POWER_SRAM_RANDOM(MACRO) \
    for (int word = 0; word < 2048; word++) \
      naivasha_ici_tb.dut.MACRO .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$urandom, $urandom}; \
    naivasha_ici_tb.dut.MACRO .i_SRAM_1P_behavioral_bm_bist.dr_r = {$urandom, $urandom};

  initial begin
    if (!$value$plusargs("sram_start=%s", sram_start))
      sram_start = "random";
    if (sram_start == "random") begin
      `POWER_SRAM_RANDOM(\u_ring.u_ring0.u_macro )
      `POWER_SRAM_RANDOM(\u_ring.u_ring1.u_macro )
      `POWER_SRAM_RANDOM(\u_ring.u_ring2.u_macro )
      `POWER_SRAM_RANDOM(\u_ring.u_ring3.u_macro )
      `POWER_SRAM_RANDOM(\u_ring.u_ring4.u_macro )
      `POWER_SRAM_RANDOM(\u_pass_sequencer.u_dec.u_macro )
    end else if (sram_start != "unknown")
      $fatal(1, "POWER WINDOW: +sram_start=%s is neither random nor unknown", sram_start);
    $display("POWER WINDOW SRAM start %s", sram_start);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "POWER WINDOW: no +test=NAME given");
    if (test_name != "workload" && test_name != "partial" && test_name != "idle")
      $fatal(1, "POWER WINDOW: no window for test %s", test_name);
    ending = $value$plusargs("window_from=%d", expected_from);
    starts = 0;
    after_reset = 0;
    open = 0;
    done = 0;
  end

  // The window of a workload run is the symbol period that begins with the
  // start carrier of symbol 1, so symbol 0 has left the engine and the ring
  // holds one symbol at a time. The idle run waits for the register reads
  // that open the idle test to finish.
  always @(posedge naivasha_ici_tb.clk) begin
    if (!open && !done) begin
      if (test_name == "idle") begin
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
      if (cycles == (test_name == "idle" ? IDLE_CYCLES : SYMBOL_PERIOD))
        end_window();
    end
  end

  task automatic begin_window();
    from_ps = $time;
    cycles = 0;
    open = 1;
    $display("POWER WINDOW %s from %0d ps", test_name, from_ps);
    if (ending && from_ps != expected_from)
      $fatal(1, "POWER WINDOW: opened at %0d ps, not at %0d ps as in the first run", from_ps, expected_from);
  endtask

  task automatic end_window();
    open = 0;
    done = 1;
    $display("POWER WINDOW %s to %0d ps, %0d clk cycles", test_name, $time, cycles);
    if (ending)
      $finish;
  endtask

  // A run that ends before its window closes has no figure to give.
  final
    if (!done)
      $display("POWER WINDOW %s never closed", test_name);

endmodule
