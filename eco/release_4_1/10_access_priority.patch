diff -ruN a/rtl/ici_pass_sequencer.v b/rtl/ici_pass_sequencer.v
--- a/rtl/ici_pass_sequencer.v
+++ b/rtl/ici_pass_sequencer.v
@@ -1,8 +1,8 @@
 // Runs the passes of the oldest symbol record through the engine, issuing one
 // position a cycle: pass 0 trails the writer, and each later pass follows the
 // previous one directly but never gets ahead of its decision writes. For each
-// position we request the ring word, a cycle late if the writer takes the
-// same macro, and carry the pass tags to stage 5, where the previous pass's
+// position we request the ring word, which the ring's writer yields to, and
+// carry the pass tags to stage 5, where the previous pass's
 // decision byte is added from the decision SRAM. That SRAM takes a read slot,
 // an idle cycle, a write slot and another idle cycle in turn, and the last
 // pass only issues a result against an output credit. During a memory test
@@ -28,8 +28,8 @@
     output        rd_valid,
     output [2:0]  rd_macro,
     output [10:0] rd_row,
-    input         wr_accept,
-    input  [2:0]  wr_macro,
+    output        rd_next,
+    output [2:0]  rd_next_macro,
     output        pos_valid,
     output        pos_first,
     output        pos_zero,
@@ -129,15 +129,12 @@
     // Pass 0 may only issue a position once its ring word is written, or
     // once the symbol's length is known for the zero positions. A later pass
     // claims a fetched decision word at every eighth position, and the last
-    // pass takes an output credit for every carrier it completes. A ring read
-    // waits a cycle when the writer takes its macro now, because the macro
-    // must not be clocked again at the next edge.
+    // pass takes an output credit for every carrier it completes.
     wire word_present = cancel | length_known | (position < rec_count);
     wire decision_ready = ~word_start | (tokens != 2'd0);
     wire credit_needed = last_pass & emit;
     wire credit_ready = ~credit_needed | (credits != 6'd0);
-    wire macro_free = zero | ~wr_accept | (wr_macro != read_macro);
-    wire issue = active & word_present & decision_ready & credit_ready & macro_free;
+    wire issue = active & word_present & decision_ready & credit_ready;
 
     // The writer drops a released record at the edge after rec_release, so we
     // wait out the pulse before loading the next one.
@@ -316,6 +313,8 @@
         end
     end
 
+    assign rd_next = issue & ~zero;
+    assign rd_next_macro = read_macro;
     assign rd_valid = stage0_read;
     assign rd_macro = stage0_macro;
     assign rd_row = stage0_row;
diff -ruN a/rtl/ici_ring.v b/rtl/ici_ring.v
--- a/rtl/ici_ring.v
+++ b/rtl/ici_ring.v
@@ -1,7 +1,8 @@
 // The ring holds 10,240 carrier words in five SRAMs, ring index i in macro
 // i mod 5 at row i div 5. A macro takes at most one access every other cycle:
 // the engine's read named at stage 0 or the writer's queue head, which waits
-// while its macro is read now or was accessed in the last cycle. The word read
+// while its macro is read now, is named by the read issued now, or was
+// accessed in the last cycle. The word read
 // is registered at its macro two edges after the access, merged by an AND-OR
 // bus per side (macros 0 to 2 west, 3 and 4 east) and registered again at the
 // engine as rd_data, five edges after the request. During a memory test the
@@ -15,6 +16,8 @@
     input  [2:0]  rd_macro,
     input  [10:0] rd_row,
     output [63:0] rd_data,
+    input         rd_next,
+    input  [2:0]  rd_next_macro,
     input         wr_valid,
     input  [2:0]  wr_macro,
     input  [10:0] wr_row,
@@ -37,12 +40,15 @@
     wire [4:0] load;
     wire [4:0] access;
     wire [4:0] write_target;
-    wire [4:0] write_held = read_hit | access;
+    wire [4:0] read_next;
+    wire [4:0] write_held = read_hit | read_next | access;
     wire [4:0] test_write;
 
-    // The queue head waits while its macro is read now or was accessed in the
-    // last cycle, and the sequencer holds back a read of the macro written
-    // now, so that no macro is clocked at two consecutive edges.
+    // The queue head also yields to the read that the sequencer issues now,
+    // whose request reaches the macro at the next edge. Otherwise the two
+    // would take the macro at consecutive edges, and the read would have to
+    // wait. The writer then falls into step behind a later pass and slows it
+    // to the source's pace.
     assign wr_accept = wr_valid & ~|(write_held & write_target);
 
     genvar m;
@@ -51,6 +57,7 @@
             localparam [2:0] MACRO = m;
 
             assign read_hit[m] = rd_valid & (rd_macro == MACRO);
+            assign read_next[m] = rd_next & (rd_next_macro == MACRO);
             assign write_target[m] = (wr_macro == MACRO);
             assign write_hit[m] = wr_accept & write_target[m];
             assign test_write[m] = mbist_request & mbist_write;
diff -ruN a/rtl/naivasha_ici.v b/rtl/naivasha_ici.v
--- a/rtl/naivasha_ici.v
+++ b/rtl/naivasha_ici.v
@@ -99,6 +99,8 @@
     // Ring read port
     wire        rd_valid;
     wire [2:0]  rd_macro;
+    wire        rd_next;
+    wire [2:0]  rd_next_macro;
     wire [10:0] rd_row;
     wire [63:0] rd_data;
 
@@ -305,6 +307,8 @@
         .rd_macro      (rd_macro),
         .rd_row        (rd_row),
         .rd_data       (rd_data),
+        .rd_next       (rd_next),
+        .rd_next_macro (rd_next_macro),
         .wr_valid      (wr_valid),
         .wr_macro      (wr_macro),
         .wr_row        (wr_row),
@@ -339,8 +343,8 @@
         .rd_valid        (rd_valid),
         .rd_macro        (rd_macro),
         .rd_row          (rd_row),
-        .wr_accept       (wr_accept),
-        .wr_macro        (wr_macro),
+        .rd_next         (rd_next),
+        .rd_next_macro   (rd_next_macro),
         .pos_valid       (pos_valid),
         .pos_first       (pos_first),
         .pos_zero        (pos_zero),
