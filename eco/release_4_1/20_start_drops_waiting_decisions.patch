diff -ruN a/rtl/ici_mbist.v b/rtl/ici_mbist.v
--- a/rtl/ici_mbist.v
+++ b/rtl/ici_mbist.v
@@ -1,6 +1,6 @@
 // Memory BIST controller. A start written to MBIST is taken only while the
-// block is idle and no SRAM was accessed in this cycle or the last one, and
-// then March C- runs over all six macros at once, first in the solid and then
+// block is idle and no ring SRAM was accessed in this cycle or the last one,
+// and then March C- runs over all six macros at once, first in the solid and then
 // in the checkerboard background. A request goes out every other cycle, from
 // the first cycle after the take, and each macro's interface registers load
 // it as a request of their own. A read is compared at the macro four cycles
@@ -28,7 +28,7 @@
     output        refused
 );
 
-    // SRAM access in the last cycle
+    // Ring SRAM access in the last cycle
     // This flop runs on the unit clock, since a start must also see the
     // accesses of the cycle before its own.
     reg sram_active_last;
diff -ruN a/rtl/ici_pass_sequencer.v b/rtl/ici_pass_sequencer.v
--- a/rtl/ici_pass_sequencer.v
+++ b/rtl/ici_pass_sequencer.v
@@ -57,7 +57,6 @@
     input         mbist_clear,
     input         mbist_end,
     output        mbist_fail,
-    output        sram_active,
     output        sequencer_idle
 );
 
@@ -350,7 +349,7 @@
             fifo_tail <= 1'b0;
         end else begin
             slot <= slot + 2'd1;
-            dec_access <= dec_access_next;
+            dec_access <= dec_access_next & ~mbist_clear;
             dec_read_stage1 <= dec_access & ~dec_write;
             dec_read_stage2 <= dec_read_stage1;
             dec_read_stage3 <= dec_read_stage2;
@@ -460,7 +459,6 @@
     end
 
     assign mbist_fail = dec_fail;
-    assign sram_active = dec_access_next | dec_access;
 
     ici_sram_2048x64 u_dec (
         .clk    (dec_clk),
diff -ruN a/rtl/ici_slicer.v b/rtl/ici_slicer.v
--- a/rtl/ici_slicer.v
+++ b/rtl/ici_slicer.v
@@ -21,6 +21,7 @@
     output [9:0]  dw_word,
     output [63:0] dw_data,
     input         dw_take,
+    input         mbist_clear,
     output        slicer_idle
 );
 
@@ -110,7 +111,7 @@
 
     ici_clock_gate u_second_gate (
         .clk         (clk),
-        .enable      (push | pop),
+        .enable      (push | pop | mbist_clear),
         .test_enable (scan_en),
         .gclk        (second_clock)
     );
@@ -199,10 +200,17 @@
     reg [9:0]  second_word;
     reg [63:0] second_data;
 
+    // A memory test's take drops the words that still wait for a write slot,
+    // as the root gate can leave the end-of-pass pair waiting. The test
+    // overwrites the decision SRAM and its end clears the sequencer, so no
+    // pass reads them.
     always @(posedge second_clock or negedge rst_n) begin
         if (!rst_n) begin
             head_full <= 1'b0;
             second_full <= 1'b0;
+        end else if (mbist_clear) begin
+            head_full <= 1'b0;
+            second_full <= 1'b0;
         end else if (pop) begin
             head_full <= second_full | push;
             second_full <= second_full & push;
@@ -240,8 +248,7 @@
     assign dw_copy = head_copy;
     assign dw_word = head_word;
     assign dw_data = head_data;
-    // No carrier at stage 13 and no word waiting for a write slot, for a
-    // memory test's start
-    assign slicer_idle = ~valid_13 & ~head_full & ~second_full;
+    // No carrier at stage 13, for a memory test's start
+    assign slicer_idle = ~valid_13;
 
 endmodule
diff -ruN a/rtl/naivasha_ici.v b/rtl/naivasha_ici.v
--- a/rtl/naivasha_ici.v
+++ b/rtl/naivasha_ici.v
@@ -155,7 +155,6 @@
     wire [4:0]  ring_fail;
     wire        dec_fail;
     wire        ring_sram_active;
-    wire        dec_sram_active;
     wire        writer_idle;
     wire        sequencer_idle;
     wire        slicer_idle;
@@ -241,7 +240,11 @@
     );
 
     // The start is taken only while nothing is in the block, no carrier
-    // comes in now and no SRAM is accessed now or was in the last cycle.
+    // comes in now and no ring SRAM is accessed now or was in the last cycle.
+    // A decision word that the closed root gate left waiting for its write
+    // slot is dropped at the take, and a decision write requested in the take
+    // cycle is cancelled. An access already registered clocks the decision
+    // SRAM at the take's edge, two edges ahead of the test's first.
     ici_mbist u_mbist (
         .clk           (clk_active),
         .rst_n         (compute_rst_n),
@@ -249,7 +252,7 @@
         .test_mode     (test_mode),
         .start         (mbist_start),
         .block_idle    (writer_idle & sequencer_idle & slicer_idle & ~out_busy & ~(si_valid & si_ready)),
-        .sram_active   (ring_sram_active | dec_sram_active),
+        .sram_active   (ring_sram_active),
         .mbist_request (mbist_request),
         .mbist_write   (mbist_write),
         .mbist_row     (mbist_row),
@@ -372,7 +375,6 @@
         .mbist_clear     (mbist_clear),
         .mbist_end       (mbist_end),
         .mbist_fail      (dec_fail),
-        .sram_active     (dec_sram_active),
         .sequencer_idle  (sequencer_idle)
     );
 
@@ -440,6 +442,7 @@
         .dw_word     (dw_word),
         .dw_data     (dw_data),
         .dw_take     (dw_take),
+        .mbist_clear (mbist_clear),
         .slicer_idle (slicer_idle)
     );
 
