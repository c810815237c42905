deliberate test bug: the test ends after M4 of the checkerboard, without the final up(r0).

--- a/eco/release_4_0/ici_mbist.v
+++ b/eco/release_4_0/ici_mbist.v
@@ -79,7 +79,7 @@
     wire value = second ? ~read_one : read_one;
     wire write_op = (element == 3'd0) | second;
     wire row_end = (count == 11'd2047);
-    wire last_op = background & (element == 3'd5) & row_end;
+    wire last_op = background & (element == 3'd4) & row_end & second;
     wire request = issuing & ~idle_cycle;
     wire [10:0] row = down ? ~count : count;
 
