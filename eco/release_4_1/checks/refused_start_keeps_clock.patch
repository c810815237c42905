deliberate test bug: a refused memory test start keeps the root clock gate open, because compute_active also takes the sticky REFUSED flag, until the next start that is taken.

--- a/rtl/naivasha_ici.v
+++ b/rtl/naivasha_ici.v
@@ -169,7 +169,7 @@
     wire       reg_active;
     reg  [1:0] active_tail;
 
-    assign compute_active = si_valid | writer_busy | engine_busy | out_busy | reg_active | mbist_running | ~compute_rst_n;
+    assign compute_active = si_valid | writer_busy | engine_busy | out_busy | reg_active | mbist_running | mbist_refused | ~compute_rst_n;
 
     always @(posedge clk or negedge compute_rst_n) begin
         if (!compute_rst_n) begin
