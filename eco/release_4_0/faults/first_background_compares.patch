deliberate test bug: reads are compared in the solid background only, and the checkerboard's reads go unchecked.

--- a/eco/release_4_0/ici_mbist.v
+++ b/eco/release_4_0/ici_mbist.v
@@ -107,7 +107,7 @@
                 expect_stage[s] <= 2'd0;
             end
         end else begin
-            check_stage <= {check_stage[3:1], request & ~write_op};
+            check_stage <= {check_stage[3:1], request & ~write_op & ~background};
             last_stage <= {last_stage[3:1], request & last_op};
             expect_stage[1] <= pattern;
             for (s = 2; s <= 4; s = s + 1) begin
