diff -ruN a/tb/naivasha_ici_mbist_tb.sv b/tb/naivasha_ici_mbist_tb.sv
--- a/tb/naivasha_ici_mbist_tb.sv	2026-12-23 09:40:53.780174446 +0000
+++ b/tb/naivasha_ici_mbist_tb.sv	2026-12-23 09:41:19.665282807 +0000
@@ -68,6 +68,7 @@
   // Carrier spacing
   localparam int GAP_NONE  = 0;
   localparam int GAP_SHORT = 1;
+  localparam int GAP_PACED = 2;
 
   // Clocks
   real clk_period;
@@ -269,6 +270,12 @@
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
@@ -1001,6 +1008,8 @@
         gap = gap_after_length;
       else if (gap_mode == GAP_SHORT && $urandom_range(0, 3) == 0)
         gap = $urandom_range(1, 3);
+      else if (gap_mode == GAP_PACED && i >= pace_first && (i - pace_first) % pace_on == pace_on - 1)
+        gap = pace_off;
       if (i == last)
         gap = 0;
       repeat (gap) begin
@@ -2910,6 +2919,65 @@
     mbist_timed_check(0, 32'h0, "after the second start");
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
   // Tests chained in one run start each from a compute reset
   task automatic between_tests();
     phase = "compute reset between tests";
@@ -3009,6 +3077,12 @@
     test_finished = 1;
   end
 
+  initial begin
+    wait (test_started && test_number == 13);
+    test_paced_source();
+    test_finished = 1;
+  end
+
   function automatic void find_test(input string name, output int number, output longint limit);
     case (name)
       "smoke":         begin number = 0; limit = 150000; end
@@ -3024,6 +3098,7 @@
       "ring_full":     begin number = 10; limit = 120000; end
       "mbist":         begin number = 11; limit = 200000; end
       "mbist_faults":  begin number = 12; limit = 200000; end
+      "paced_source":  begin number = 13; limit = 150000; end
       default:         begin number = -1; limit = 0; end
     endcase
   endfunction
