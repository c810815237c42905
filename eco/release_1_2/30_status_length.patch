--- a/rtl/ici_input_writer.v
+++ b/rtl/ici_input_writer.v
@@ -33,6 +33,7 @@
     output [1:0]  rec_const,
     input         rec_release,
     output        ev_framing,
+    output        ev_length,
     output        ev_symbol_in,
     output        ev_discard,
     output        writer_busy
@@ -277,6 +278,11 @@
 
     // Events and status
     assign ev_framing = framing_pulse;
+    // A framing error either cuts the symbol at its 8,192nd carrier, which
+    // wraps the carrier count to 0, or ends it at a start carrier, which sets
+    // the count to 1. In the pulse's cycle bit 0 of the count tells the two
+    // apart, so the length event needs no register of its own.
+    assign ev_length = framing_pulse & ~symbol_carriers[0];
     assign ev_symbol_in = symbol_in_pulse;
     assign ev_discard = discard_pulse;
     assign writer_busy = (records_used != 3'd0);
--- a/rtl/ici_regfile.v
+++ b/rtl/ici_regfile.v
@@ -27,6 +27,7 @@
     output [24*2*Q-1:0]    coef_set,
 
     input                  ev_framing,
+    input                  ev_length,
     input                  ev_symbol_in,
     input                  ev_symbol_out,
     input                  ev_discard,
@@ -37,7 +38,8 @@
     localparam SLOTS     = 2 * Q;
     localparam SET_WIDTH = 24 * SLOTS;
 
-    localparam [31:0] ID_VALUE = 32'h49434910 + Q;
+    // [7:4] is the version: 2 from release 1.2, which added STATUS.LENGTH
+    localparam [31:0] ID_VALUE = 32'h49434920 + Q;
 
     // Address decode
     wire [5:0] word = reg_addr[7:2];
@@ -92,6 +94,19 @@
             framing <= 1'b0;
     end
 
+    // Length flag: a symbol cut at its 8,192nd carrier. ev_length comes with
+    // ev_framing, and a new cut beats a clear in the same cycle.
+    reg length;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            length <= 1'b0;
+        else if (ev_length)
+            length <= 1'b1;
+        else if (write && is_status && reg_wdata[2])
+            length <= 1'b0;
+    end
+
     // Event counters
     reg [15:0] symbols_in;
     reg [15:0] symbols_out;
@@ -209,7 +224,7 @@
         if (is_ctrl)
             reg_rdata = {24'd0, constellation, fft_size, 1'b0, iterations};
         if (is_status)
-            reg_rdata = {30'd0, busy, framing};
+            reg_rdata = {29'd0, length, busy, framing};
         if (is_commit)
             reg_rdata = {30'd0, commit_bank};
         if (is_symbols_in)
--- a/rtl/naivasha_ici.v
+++ b/rtl/naivasha_ici.v
@@ -70,6 +70,7 @@
     wire [1:0]       coef_bank;
     wire [24*2*Q-1:0] coef_set;
     wire             ev_framing;
+    wire             ev_length;
     wire             ev_symbol_in;
     wire             ev_symbol_out;
     wire             ev_discard;
@@ -206,6 +207,7 @@
         .coef_bank       (coef_bank),
         .coef_set        (coef_set),
         .ev_framing      (ev_framing),
+        .ev_length       (ev_length),
         .ev_symbol_in    (ev_symbol_in),
         .ev_symbol_out   (ev_symbol_out),
         .ev_discard      (ev_discard),
@@ -239,6 +241,7 @@
         .rec_const       (rec_const),
         .rec_release     (rec_release),
         .ev_framing      (ev_framing),
+        .ev_length       (ev_length),
         .ev_symbol_in    (ev_symbol_in),
         .ev_discard      (ev_discard),
         .writer_busy     (writer_busy)
