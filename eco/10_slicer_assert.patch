--- a/rtl/ici_slicer.v
+++ b/rtl/ici_slicer.v
@@ -226,9 +226,12 @@
     // A word must never arrive at a full buffer. That holds with a write slot
     // every other cycle, as the sequencer offers. Slots only eight cycles apart
     // come no faster than words and never catch up on the extra word from the
-    // end of a pass, so the next pass can overflow the buffer.
+    // end of a pass, so the next pass can overflow the buffer. The check waits
+    // for rst_n because the buffer flags hold any value until the reset clears
+    // them.
     always @(posedge clk) begin
-        assert (!(push && second_full && !pop));
+        if (rst_n)
+            assert (!(push && second_full && !pop));
     end
 
     assign dw_valid = head_full;
