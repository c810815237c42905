diff -ruN a/tb/naivasha_ici_114_tb.sv b/tb/naivasha_ici_114_tb.sv
--- a/tb/naivasha_ici_114_tb.sv	2026-12-23 09:41:19.718139067 +0000
+++ b/tb/naivasha_ici_114_tb.sv	2026-12-23 09:41:19.721513866 +0000
@@ -56,6 +56,7 @@
   // Carrier spacing
   localparam int GAP_NONE  = 0;
   localparam int GAP_SHORT = 1;
+  localparam int GAP_PACED = 2;
 
   // Clocks
   real clk_period;
@@ -257,6 +258,12 @@
   int stream_gap_mode;
   int sent_target;
 
+  // Paced source: from carrier pace_first on, pace_off idle cycles follow
+  // every pace_on carriers
+  int pace_on;
+  int pace_off;
+  int pace_first;
+
   // Register check table
   reg [11:0] check_addr  [0:63];
   reg [31:0] check_mask  [0:63];
@@ -961,6 +968,8 @@
         gap = gap_after_length;
       else if (gap_mode == GAP_SHORT && $urandom_range(0, 3) == 0)
         gap = $urandom_range(1, 3);
+      else if (gap_mode == GAP_PACED && i >= pace_first && (i - pace_first) % pace_on == pace_on - 1)
+        gap = pace_off;
       if (i == last)
         gap = 0;
       repeat (gap) begin
@@ -2334,6 +2343,92 @@
     finish_case(1);
   endtask
 
+  // Symbol 0 of the workload case enters a free engine at one carrier a
+  // cycle, and the symbols after it follow at once from a source that sends
+  // on carriers and then holds si_valid low for off cycles. Each carrier of
+  // the followers is written to the ring while the later passes of symbol 0
+  // read it, and symbol 0 must still leave within I x N + 200 cycles of its
+  // last carrier.
+  task automatic paced_round(input int on, input int off, input int followers, inout int symbols);
+    longint span;
+    longint bound;
+
+    phase = $sformatf("symbol 0 ahead of %0d symbols paced %0d on, %0d off", followers, on, off);
+    reset_receiver();
+    out_offset = 0;
+    exp_limit = out_end[followers];
+    live_compare = 1;
+    pace_on = on;
+    pace_off = off;
+    pace_first = sym_first[1];
+    stall_edges = 0;
+    stream_launch(sym_first[0], sym_last[followers], GAP_PACED);
+    wait_results(out_end[0], 80000);
+    if (carrier_cycle[sym_last[0]] - carrier_cycle[sym_first[0]] != longint'(symbol_length(0)) - 1)
+      fail($sformatf("symbol 0 took %0d cycles to enter the free engine, expected %0d",
+                     carrier_cycle[sym_last[0]] - carrier_cycle[sym_first[0]] + 1, symbol_length(0)));
+    span = recv_last_cycle[0] - carrier_cycle[sym_last[0]];
+    bound = longint'(symbol_iterations(0) * symbol_length(0) + 200);
+    $display("paced source %0d on, %0d off: symbol 0 of %0d carriers at %0d iterations, last result %0d cycles after its last carrier, limit %0d",
+             on, off, symbol_length(0), symbol_iterations(0), span, bound);
+    if (span > bound)
+      fail($sformatf("symbol 0 left %0d cycles after its last carrier with a source %0d on and %0d off behind it, limit %0d",
+                     span, on, off, bound));
+
+    phase = $sformatf("%0d symbols paced %0d on, %0d off", followers, on, off);
+    stream_join();
+    wait_results(exp_limit, 80000);
+    $display("paced source %0d on, %0d off: si_ready low in %0d cycles with a carrier offered", on, off, stall_edges);
+    symbols += followers + 1;
+    repeat (200) @(posedge clk);
+    add_check(ADDR_STATUS, 32'h3, 32'h0, "STATUS after the paced symbols");
+    add_check(ADDR_SYMBOLS_IN, 32'hFFFF, symbols, "SYMBOLS_IN after the paced symbols");
+    add_check(ADDR_SYMBOLS_OUT, 32'hFFFF, symbols, "SYMBOLS_OUT after the paced symbols");
+    run_checks();
+  endtask
+
+  // Every other cycle behind symbol 0 with the rest of the case, then three
+  // carriers in four and one in seven behind it with symbol 1 alone
+  task automatic test_paced_source();
+    int symbols;
+
+    start_case("workload", SINK_READY, 0);
+    require_clean_case("workload");
+    if (sym_count != 4 || symbol_iterations(0) == 0)
+      fail("workload case must hold four symbols with cancellation");
+    symbols = 0;
+    paced_round(1, 1, 3, symbols);
+    paced_round(3, 1, 1, symbols);
+    paced_round(1, 6, 1, symbols);
+  endtask
+
+  task automatic quiet_compute_reset(input [11:0] addr);
+    repeat (4) @(posedge clk);
+    #(clk_period * 0.4);
+    rst_n = 1'b0;
+    repeat (5) @(posedge clk);
+    #(clk_period * 0.6);
+    release_compute_reset(addr, 0);
+  endtask
+
+  // Tests chained in one run start each from a compute reset
+  task automatic between_tests();
+    phase = "compute reset between tests";
+    quiet_compute_reset(ADDR_CTRL);
+    check_waits = 1;
+    stream_abort = 0;
+    sent_count = 0;
+    stall_edges = 0;
+    ctrl_now = 8'(CTRL_RESET);
+    gap_after_index = -1;
+    gap_after_length = 0;
+    reset_asserted = 0;
+    resets_swept = 0;
+    live_compare = 0;
+    sink_mode = SINK_READY;
+    reset_receiver();
+  endtask
+
   // Each test runs in a process of its own, which keeps every compiled
   // process small.
 
@@ -2403,9 +2498,38 @@
     test_finished = 1;
   end
 
+  initial begin
+    wait (test_started && test_number == 11);
+    test_paced_source();
+    test_finished = 1;
+  end
+
+  function automatic void find_test(input string name, output int number, output longint limit);
+    case (name)
+      "smoke":         begin number = 0; limit = 150000; end
+      "workload":      begin number = 1; limit = 110000; end
+      "partial":       begin number = 2; limit = 110000; end
+      "idle":          begin number = 3; limit = 30000; end
+      "latency8k":     begin number = 4; limit = 60000; end
+      "backpressure":  begin number = 5; limit = 300000; end
+      "framing":       begin number = 6; limit = 250000; end
+      "registers":     begin number = 7; limit = 150000; end
+      "compute_reset": begin number = 8; limit = 150000; end
+      "fabric_reset":  begin number = 9; limit = 60000; end
+      "ring_full":     begin number = 10; limit = 120000; end
+      "paced_source":  begin number = 11; limit = 150000; end
+      default:         begin number = -1; limit = 0; end
+    endcase
+  endfunction
+
   // Main sequence
   initial begin
     reg [31:0] id;
+    string     names [$];
+    int        numbers [$];
+    int        start;
+    int        number;
+    longint    limit;
 
     // rst_n is high for the first 0.1 ns, so that it falls with an edge also
     // in a two-state simulator that starts every register at a random value.
@@ -2478,20 +2602,22 @@
     if (test_name == "")
       fail("no +test=NAME given");
 
-    case (test_name)
-      "smoke":         begin test_number = 0; watchdog_cycles = 150000; end
-      "workload":      begin test_number = 1; watchdog_cycles = 110000; end
-      "partial":       begin test_number = 2; watchdog_cycles = 110000; end
-      "idle":          begin test_number = 3; watchdog_cycles = 30000; end
-      "latency8k":     begin test_number = 4; watchdog_cycles = 60000; end
-      "backpressure":  begin test_number = 5; watchdog_cycles = 300000; end
-      "framing":       begin test_number = 6; watchdog_cycles = 250000; end
-      "registers":     begin test_number = 7; watchdog_cycles = 150000; end
-      "compute_reset": begin test_number = 8; watchdog_cycles = 150000; end
-      "fabric_reset":  begin test_number = 9; watchdog_cycles = 60000; end
-      "ring_full":     begin test_number = 10; watchdog_cycles = 120000; end
-      default:         fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Tests chained with + run in turn, with a compute reset between them
+    start = 0;
+    watchdog_cycles = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == "+") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+        find_test(names[names.size() - 1], number, limit);
+        if (number < 0)
+          fail($sformatf("unknown test %s", names[names.size() - 1]));
+        foreach (numbers[j])
+          if (numbers[j] == number)
+            fail($sformatf("test %s named twice", names[names.size() - 1]));
+        numbers.push_back(number);
+        watchdog_cycles += limit;
+      end
     read_q();
 
     // Both resets, released apart and off the clock edges
@@ -2512,8 +2638,15 @@
     if (id[3:0] != 4'(q_value))
       fail($sformatf("ID[3:0] reads %0d, the cases are for Q = %0d", id[3:0], q_value));
 
-    test_started = 1;
-    wait (test_finished);
+    foreach (numbers[i]) begin
+      if (i > 0)
+        between_tests();
+      test_number = numbers[i];
+      test_finished = 0;
+      test_started = 1;
+      wait (test_finished);
+      test_started = 0;
+    end
 
     $display("%s: %0d results checked in %0d clk cycles", test_name, recv_count, clk_cycles);
     $display("BENCH PASS");
