--- a/tb/naivasha_ici_tb.sv
+++ b/tb/naivasha_ici_tb.sv
@@ -2153,7 +2153,12 @@
   initial begin
     reg [31:0] id;
 
-    rst_n = 1'b0;
+    // rst_n is high for the first 0.1 ns, so that it falls with an edge also
+    // in a two-state simulator that starts every register at a random value.
+    // Without the edge the reset synchronizers keep their random start until
+    // the first clk edge.
+    rst_n = 1'b1;
+    rst_n <= #0.1 1'b0;
     hresetn = 1'b0;
     si_valid = 1'b0;
     si_data = 64'd0;
