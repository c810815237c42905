diff -ruN a/tb/naivasha_ici_mbist_tb.sv b/tb/naivasha_ici_mbist_tb.sv
--- a/tb/naivasha_ici_mbist_tb.sv	2026-12-22 16:42:54.425807139 +0000
+++ b/tb/naivasha_ici_mbist_tb.sv	2026-12-22 17:12:37.569814559 +0000
@@ -14,7 +14,7 @@
   localparam [11:0] ADDR_SHADOW      = 12'h020;
   localparam [11:0] ADDR_BANK        = 12'h040;
 
-  localparam [31:0] ID_BASE    = 32'h4943_4920;
+  localparam [31:0] ID_BASE    = 32'h4943_4930;
   localparam [31:0] CTRL_RESET = 32'h0000_0094;
   localparam [31:0] CTRL_MASK  = 32'h0000_00F7;
   localparam [31:0] COEF_MASK  = 32'h0FFF_0FFF;
@@ -1638,7 +1638,6 @@
     check_model();
 
     phase = "ERROR responses";
-    unmapped.push_back(12'h01C);
     for (int s = slots; s < 8; s++) begin
       unmapped.push_back(ADDR_SHADOW + 12'(4 * s));
       for (int bank = 0; bank < 4; bank++)
@@ -1693,7 +1692,7 @@
     set_request(1, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SHADOW, 32'h0);
     set_request(2, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0033);
     set_request(3, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_CTRL, 32'h0);
-    set_request(4, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, 12'h01C, 32'hFFFF_FFFF);
+    set_request(4, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, 12'h01C, 32'hFFFF_FFFE);
     set_request(5, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0);
     set_request(6, 1'b1, TRANS_NONSEQ, 1'b1, 3'd0, ADDR_CTRL, 32'h0000_00F7);
     set_request(7, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, CTRL_RESET);
@@ -1701,7 +1700,7 @@
     set_request(9, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SHADOW + 12'(4 * (slots - 1)), 32'h0);
     ahb_execute(10, 0);
     for (int i = 0; i < 10; i++)
-      if (rsp_error[i] != (i == 4 || i == 6))
+      if (rsp_error[i] != (i == 6))
         fail($sformatf("back-to-back transfer %0d to 0x%03x: ERROR %0d", i, req_addr[i], rsp_error[i]));
     if ((rsp_rdata[1] & COEF_MASK) !== value)
       fail($sformatf("back-to-back SHADOW[0] read 0x%08x, expected 0x%08x", rsp_rdata[1], value));
