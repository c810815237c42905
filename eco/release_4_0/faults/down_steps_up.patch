deliberate test bug: the down elements M3 and M4 step the rows upward, as M1 and M2 do.

--- a/eco/release_4_0/ici_mbist.v
+++ b/eco/release_4_0/ici_mbist.v
@@ -81,7 +81,7 @@
     wire row_end = (count == 11'd2047);
     wire last_op = background & (element == 3'd5) & row_end;
     wire request = issuing & ~idle_cycle;
-    wire [10:0] row = down ? ~count : count;
+    wire [10:0] row = count;
 
     // Data "v" at row r: bit b is v in the solid background and
     // (b + r + v) mod 2 in the checkerboard, given for the even and the odd
