deliberate test bug: the checkerboard drops its row term, so bit b takes (b + v) mod 2 in every row.

--- a/eco/release_4_0/ici_mbist.v
+++ b/eco/release_4_0/ici_mbist.v
@@ -86,7 +86,7 @@
     // Data "v" at row r: bit b is v in the solid background and
     // (b + r + v) mod 2 in the checkerboard, given for the even and the odd
     // bits.
-    wire [1:0] pattern = {value ^ (background & ~row[0]), value ^ (background & row[0])};
+    wire [1:0] pattern = {value ^ background, value};
 
     integer s;
 
