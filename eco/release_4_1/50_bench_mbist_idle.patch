diff -ruN a/tb/naivasha_ici_mbist_tb.sv b/tb/naivasha_ici_mbist_tb.sv
--- a/tb/naivasha_ici_mbist_tb.sv	2026-12-23 09:41:19.665282807 +0000
+++ b/tb/naivasha_ici_mbist_tb.sv	2026-12-23 09:41:19.666070785 +0000
@@ -2978,6 +2978,95 @@
     paced_round(1, 6, 1, symbols);
   endtask
 
+  // Symbol k of the loaded case, or its first length carriers, then a quiet
+  // stretch with every result taken and no register access, then a start
+  // written as the only access since the symbol. The block is idle, so the
+  // start must be taken: si_ready low from the edge after K for exactly N
+  // cycles, then MBIST reads DONE alone. At zero iterations each result
+  // depends on its own carrier only, so a prefix of a symbol keeps the
+  // case's results, with the last flag moved to the prefix's end.
+  task automatic idle_start_round(input int k, input int length, input int quiet, inout int symbols);
+    int        last_carrier;
+    int        last_result;
+    reg [80:0] saved_carrier;
+    reg [44:0] saved_result;
+    reg [31:0] data;
+    longint    after;
+
+    if (k < 0)
+      fail($sformatf("no symbol of %0d carriers in the case", length));
+    phase = $sformatf("start %0d cycles after a symbol of %0d carriers at %0d iterations", quiet, length,
+                      symbol_iterations(k));
+    if (length > symbol_length(k) || (length < symbol_length(k) && symbol_iterations(k) != 0))
+      fail($sformatf("no prefix of %0d carriers of symbol %0d keeps its results", length, k));
+    last_carrier = sym_first[k] + length - 1;
+    last_result = out_first(k) + length - 1;
+    saved_carrier = in_mem[last_carrier];
+    saved_result = out_mem[last_result];
+    in_mem[last_carrier][64] = 1'b1;
+    out_mem[last_result][40] = 1'b1;
+    expect_symbol(k);
+    exp_limit = length;
+    send_range(sym_first[k], last_carrier, GAP_NONE);
+    wait_results(exp_limit, 40000);
+    in_mem[last_carrier] = saved_carrier;
+    out_mem[last_result] = saved_result;
+    symbols++;
+
+    while (clk_cycles < recv_last_cycle[0] + quiet)
+      @(posedge clk);
+    if (ready_low || si_ready !== 1'b1 || so_valid !== 1'b0)
+      fail("block not idle before the start");
+    ready_spans_target = ready_spans + 1;
+    timed_launch(1'b1, ADDR_MBIST, 32'h1, 0);
+    timed_join();
+    mbist_start = timed_k;
+    after = mbist_start - recv_last_cycle[0];
+    if (!ready_low) begin
+      ahb_read_ok(ADDR_MBIST, data);
+      fail($sformatf("start with K %0d cycles after the last result not taken: si_ready high, MBIST reads 0x%08x",
+                     after, data));
+    end
+    if (ready_low_first != mbist_start + 1)
+      fail($sformatf("si_ready first low at clk cycle %0d, the start was taken at cycle %0d", ready_low_first,
+                     mbist_start));
+    mbist_wait_end();
+    $display("idle start: %0d carriers at %0d iterations, start taken %0d cycles after the last result, si_ready low for %0d cycles",
+             length, symbol_iterations(k), after, ready_low_count);
+    add_check(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_DONE, "MBIST after a start in the idle block");
+    add_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the test");
+    add_check(ADDR_SYMBOLS_IN, 32'hFFFF, symbols, "SYMBOLS_IN after the test");
+    add_check(ADDR_SYMBOLS_OUT, 32'hFFFF, symbols, "SYMBOLS_OUT after the test");
+    run_checks();
+  endtask
+
+  function automatic int symbol_with_length(input int length);
+    for (int k = 0; k < sym_count; k++)
+      if (symbol_length(k) == length)
+        return k;
+    return -1;
+  endfunction
+
+  // Four symbols at 0 to 3 iterations, each followed by a start in the
+  // idle block. The root gate can close while the decision word of a pass's
+  // last carrier still waits for its write slot. That happens at any slot
+  // phase when the pass ends one carrier into a word (273 and 65 carriers),
+  // so the first and third rounds end with a word waiting, and the other two
+  // with every word written.
+  task automatic test_mbist_idle();
+    int symbols;
+
+    symbols = 0;
+    start_case("partial", SINK_READY, 0);
+    idle_start_round(0, 273, 1090, symbols);
+    start_case("reset", SINK_READY, 0);
+    idle_start_round(symbol_with_length(288), 288, 450, symbols);
+    start_case("backpressure", SINK_READY, 0);
+    idle_start_round(symbol_with_length(65), 65, 800, symbols);
+    start_case("smoke", SINK_READY, 0);
+    idle_start_round(symbol_with_length(120), 120, 300, symbols);
+  endtask
+
   // Tests chained in one run start each from a compute reset
   task automatic between_tests();
     phase = "compute reset between tests";
@@ -3083,6 +3172,12 @@
     test_finished = 1;
   end
 
+  initial begin
+    wait (test_started && test_number == 14);
+    test_mbist_idle();
+    test_finished = 1;
+  end
+
   function automatic void find_test(input string name, output int number, output longint limit);
     case (name)
       "smoke":         begin number = 0; limit = 150000; end
@@ -3099,6 +3194,7 @@
       "mbist":         begin number = 11; limit = 200000; end
       "mbist_faults":  begin number = 12; limit = 200000; end
       "paced_source":  begin number = 13; limit = 150000; end
+      "mbist_idle":    begin number = 14; limit = 400000; end
       default:         begin number = -1; limit = 0; end
     endcase
   endfunction
