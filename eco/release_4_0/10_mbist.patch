diff -ruN a/rtl/ici_ahb_bridge.v b/rtl/ici_ahb_bridge.v
--- a/rtl/ici_ahb_bridge.v	2026-12-22 16:39:33.828361363 +0000
+++ b/rtl/ici_ahb_bridge.v	2026-12-22 16:42:54.415544946 +0000
@@ -54,7 +54,7 @@
 
     wire slot_mapped = ({29'd0, slot} < SLOTS);
     wire in_page     = (ahb_haddr[11:8] == 4'd0);
-    wire is_control  = (word[5:3] == 3'd0) && (slot != 3'd7);
+    wire is_control  = (word[5:3] == 3'd0);
     wire is_slot     = (word[5:3] >= 3'd1) && (word[5:3] <= 3'd5) && slot_mapped;
     wire served      = in_page && (is_control || is_slot) && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
 
diff -ruN a/rtl/ici_input_writer.v b/rtl/ici_input_writer.v
--- a/rtl/ici_input_writer.v	2026-12-22 16:39:33.828830242 +0000
+++ b/rtl/ici_input_writer.v	2026-12-22 16:40:49.855688655 +0000
@@ -4,8 +4,9 @@
 // symbol records (start index, settings from CTRL, words accepted by the
 // ring, end seen) and show the oldest to the pass sequencer, which releases
 // it together with the symbol's ring words. si_ready is low while the queue
-// or the ring is full, while a start carrier finds no free record, and in
-// reset.
+// or the ring is full, while a start carrier finds no free record, while a
+// memory test runs, and in reset. The test's end edge clears the ring
+// pointers, the queue and the records as a reset does.
 module ici_input_writer (
     input         clk,
     input         rst_n,
@@ -36,7 +37,10 @@
     output        ev_length,
     output        ev_symbol_in,
     output        ev_discard,
-    output        writer_busy
+    output        writer_busy,
+    input         mbist_running,
+    input         mbist_end,
+    output        writer_idle
 );
 
     localparam [13:0] RING_WORDS = 14'd10240;
@@ -76,7 +80,7 @@
     // Handshake
     // si_start reaches si_ready through one gate so that a start carrier
     // waits for a free record while any other carrier goes on.
-    assign si_ready = running & ~queue_full & ~ring_full & ~(si_start & records_full);
+    assign si_ready = running & ~mbist_running & ~queue_full & ~ring_full & ~(si_start & records_full);
 
     wire accept = si_valid & si_ready;
     wire keep = accept & (si_start | symbol_open);
@@ -105,13 +109,15 @@
 
     // Input stage clock
     // Besides si_valid and queued words, the gate stays open for a release,
-    // for the event pulses to clear and for the first edge after reset.
+    // for the event pulses to clear, for the first edge after reset and for
+    // the end edge of a memory test.
     wire input_enable = si_valid
                       | (queue_count != 3'd0)
                       | rec_release
                       | framing_pulse
                       | symbol_in_pulse
                       | discard_pulse
+                      | mbist_end
                       | ~running;
     wire input_clk;
 
@@ -142,6 +148,23 @@
             framing_pulse <= 1'b0;
             symbol_in_pulse <= 1'b0;
             discard_pulse <= 1'b0;
+        end else if (mbist_end) begin
+            symbol_open <= 1'b0;
+            symbol_carriers <= 13'd0;
+            queue_full <= 1'b0;
+            ring_full <= 1'b0;
+            records_full <= 1'b0;
+            queue_count <= 3'd0;
+            queue_head <= 2'd0;
+            queue_tail <= 2'd0;
+            input_macro <= 3'd0;
+            input_row <= 11'd0;
+            ring_macro <= 3'd0;
+            ring_row <= 11'd0;
+            occupancy <= 14'd0;
+            framing_pulse <= 1'b0;
+            symbol_in_pulse <= 1'b0;
+            discard_pulse <= 1'b0;
         end else begin
             running <= 1'b1;
             framing_pulse <= framing_error;
@@ -224,6 +247,11 @@
                 record_const[r] <= 2'd0;
                 record_count[r] <= 14'd0;
             end
+        end else if (mbist_end) begin
+            records_used <= 3'd0;
+            record_head <= 2'd0;
+            record_tail <= 2'd0;
+            record_ended <= 4'd0;
         end else begin
             records_used <= records_used_next;
 
@@ -286,5 +314,7 @@
     assign ev_symbol_in = symbol_in_pulse;
     assign ev_discard = discard_pulse;
     assign writer_busy = (records_used != 3'd0);
+    // Between symbols, with an empty queue and no record, for a test's start
+    assign writer_idle = ~symbol_open & (queue_count == 3'd0) & (records_used == 3'd0);
 
 endmodule
diff -ruN a/rtl/ici_pass_sequencer.v b/rtl/ici_pass_sequencer.v
--- a/rtl/ici_pass_sequencer.v	2026-12-22 16:39:33.829135956 +0000
+++ b/rtl/ici_pass_sequencer.v	2026-12-22 16:40:23.525170642 +0000
@@ -5,7 +5,11 @@
 // same macro, and carry the pass tags to stage 5, where the previous pass's
 // decision byte is added from the decision SRAM. That SRAM takes a read slot,
 // an idle cycle, a write slot and another idle cycle in turn, and the last
-// pass only issues a result against an output credit.
+// pass only issues a result against an output credit. During a memory test
+// the controller's request takes the decision SRAM as it takes the ring
+// macros, a comparator beside the read data register keeps a sticky fail
+// flag, and the fetch buffer ignores the test's reads. The test's end edge
+// puts the sequencer back to its reset state.
 module ici_pass_sequencer #(
     parameter Q = 2
 ) (
@@ -43,7 +47,18 @@
     input  [63:0] dw_data,
     output        dw_take,
     input         out_pop,
-    output        engine_busy
+    output        engine_busy,
+    input         mbist_request,
+    input         mbist_write,
+    input  [10:0] mbist_row,
+    input  [1:0]  mbist_wdata,
+    input         mbist_check,
+    input  [1:0]  mbist_expect,
+    input         mbist_clear,
+    input         mbist_end,
+    output        mbist_fail,
+    output        sram_active,
+    output        sequencer_idle
 );
 
     localparam [13:0] WINDOW = Q;
@@ -145,8 +160,9 @@
                      & (previous_written[10:0] > fetch_word);
     wire read_request = (slot == 2'd0) & fetch_ready;
     wire write_request = (slot == 2'd2) & dw_valid;
-    wire dec_access_next = read_request | write_request;
-    wire fifo_push = dec_read_stage3;
+    wire test_write = mbist_request & mbist_write;
+    wire dec_access_next = read_request | write_request | mbist_request;
+    wire fifo_push = dec_read_stage3 & ~mbist_check;
     wire fifo_pop;
 
     assign dw_take = write_request;
@@ -171,6 +187,24 @@
             credits <= OUTPUT_ENTRIES;
             base_current <= 12'd0;
             base_previous <= 12'd0;
+        end else if (mbist_end) begin
+            active <= 1'b0;
+            released <= 1'b0;
+            release_pulse <= 1'b0;
+            symbol_iterations <= 3'd0;
+            symbol_fft <= 2'd0;
+            symbol_const <= 2'd0;
+            symbol_macro <= 3'd0;
+            symbol_row <= 11'd0;
+            length_known <= 1'b0;
+            length <= 14'd0;
+            pass <= 3'd0;
+            position <= 14'd0;
+            read_macro <= 3'd0;
+            read_row <= 11'd0;
+            credits <= OUTPUT_ENTRIES;
+            base_current <= 12'd0;
+            base_previous <= 12'd0;
         end else begin
             release_pulse <= release_now;
             credits <= credits - {5'd0, issue & credit_needed} + {5'd0, out_pop};
@@ -245,6 +279,22 @@
             stage0_fft <= 2'd0;
             stage0_byte <= 3'd0;
             stage0_pop <= 1'b0;
+        end else if (mbist_end) begin
+            stage0_valid <= 1'b0;
+            stage0_read <= 1'b0;
+            stage0_macro <= 3'd0;
+            stage0_row <= 11'd0;
+            stage0_first <= 1'b0;
+            stage0_zero <= 1'b0;
+            stage0_emit <= 1'b0;
+            stage0_last <= 1'b0;
+            stage0_cancel <= 1'b0;
+            stage0_final <= 1'b0;
+            stage0_parity <= 1'b0;
+            stage0_const <= 2'd0;
+            stage0_fft <= 2'd0;
+            stage0_byte <= 3'd0;
+            stage0_pop <= 1'b0;
         end else begin
             stage0_valid <= issue;
             stage0_read <= issue & ~zero;
@@ -286,6 +336,19 @@
             fifo_count <= 2'd0;
             fifo_head <= 1'b0;
             fifo_tail <= 1'b0;
+        end else if (mbist_end) begin
+            slot <= 2'd0;
+            takes <= 12'd0;
+            fetch_word <= 11'd0;
+            tokens <= 2'd0;
+            outstanding <= 2'd0;
+            dec_access <= 1'b0;
+            dec_read_stage1 <= 1'b0;
+            dec_read_stage2 <= 1'b0;
+            dec_read_stage3 <= 1'b0;
+            fifo_count <= 2'd0;
+            fifo_head <= 1'b0;
+            fifo_tail <= 1'b0;
         end else begin
             slot <= slot + 2'd1;
             dec_access <= dec_access_next;
@@ -344,7 +407,7 @@
 
     ici_clock_gate u_gate_dec_wdata (
         .clk         (clk),
-        .enable      (write_request),
+        .enable      (write_request | test_write),
         .test_enable (scan_en),
         .gclk        (dec_wdata_clk)
     );
@@ -360,22 +423,46 @@
         if (!rst_n) begin
             dec_write <= 1'b0;
         end else begin
-            dec_write <= write_request;
+            dec_write <= write_request | test_write;
         end
     end
 
     always @(posedge dec_address_clk) begin
-        dec_address <= write_request ? {dw_copy, dw_word} : {~pass[0], fetch_word[9:0]};
+        dec_address <= mbist_request ? mbist_row
+                     : write_request ? {dw_copy, dw_word} : {~pass[0], fetch_word[9:0]};
     end
 
     always @(posedge dec_wdata_clk) begin
-        dec_wdata <= dw_data;
+        dec_wdata <= mbist_request ? {32{mbist_wdata}} : dw_data;
     end
 
     always @(posedge dec_rdata_clk) begin
         dec_rdata <= dec_dout;
     end
 
+    // Test comparator, clocked to clear its flag as a test is taken and at
+    // each compare, which comes with dec_read_stage3 of a test read
+    wire dec_fail_clk;
+    reg  dec_fail;
+
+    ici_clock_gate u_gate_dec_fail (
+        .clk         (clk),
+        .enable      (mbist_clear | mbist_check),
+        .test_enable (scan_en),
+        .gclk        (dec_fail_clk)
+    );
+
+    always @(posedge dec_fail_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dec_fail <= 1'b0;
+        end else begin
+            dec_fail <= ~mbist_clear & (dec_fail | (|(dec_rdata ^ {32{mbist_expect}})));
+        end
+    end
+
+    assign mbist_fail = dec_fail;
+    assign sram_active = dec_access_next | dec_access;
+
     ici_sram_2048x64 u_dec (
         .clk    (dec_clk),
         .enable (dec_access),
@@ -448,7 +535,7 @@
 
     ici_clock_gate u_gate_engine (
         .clk         (clk),
-        .enable      (engine_enable),
+        .enable      (engine_enable | mbist_end),
         .test_enable (scan_en),
         .gclk        (engine_clk)
     );
@@ -490,6 +577,8 @@
             stage5_dec <= 8'd0;
             bank <= 2'd0;
             flight <= 9'd0;
+        end else if (mbist_end) begin
+            bank <= 2'd0;
         end else begin
             stage_valid <= {stage_valid[3:1], stage0_valid};
             stage_first <= {stage_first[3:1], stage0_first};
@@ -544,4 +633,13 @@
     // written, since a write slot comes only every fourth cycle.
     assign engine_busy = active | engine_enable;
 
+    // Nothing in the sequencer, the engine or the fetch buffer, for a test's
+    // start
+    assign sequencer_idle = ~engine_busy
+                          & ~release_pulse
+                          & ~dec_read_stage1
+                          & ~dec_read_stage2
+                          & ~dec_read_stage3
+                          & (fifo_count == 2'd0);
+
 endmodule
diff -ruN a/rtl/ici_regfile.v b/rtl/ici_regfile.v
--- a/rtl/ici_regfile.v	2026-12-22 16:39:33.829242195 +0000
+++ b/rtl/ici_regfile.v	2026-12-22 16:41:18.421681268 +0000
@@ -32,14 +32,18 @@
     input                  ev_symbol_out,
     input                  ev_discard,
 
-    input                  busy
+    input                  busy,
+
+    output                 mbist_start,
+    input  [8:0]           mbist_status      // fail[5:0], refused, done, running
 );
 
     localparam SLOTS     = 2 * Q;
     localparam SET_WIDTH = 24 * SLOTS;
 
-    // [7:4] is the version: 2 from release 1.2, which added STATUS.LENGTH
-    localparam [31:0] ID_VALUE = 32'h49434920 + Q;
+    // [7:4] is the version: 2 from release 1.2, which added STATUS.LENGTH,
+    // and 3 from release 4.0, which added MBIST
+    localparam [31:0] ID_VALUE = 32'h49434930 + Q;
 
     // Address decode
     wire [5:0] word = reg_addr[7:2];
@@ -54,6 +58,7 @@
     wire is_symbols_in  = page && (word == 6'd4);
     wire is_symbols_out = page && (word == 6'd5);
     wire is_discarded   = page && (word == 6'd6);
+    wire is_mbist       = page && (word == 6'd7);
     wire is_shadow      = page && (word[5:3] == 3'd1) && slot_mapped;
     wire is_bank        = page && (word[5:3] >= 3'd2) && (word[5:3] <= 3'd5) && slot_mapped;
 
@@ -82,6 +87,10 @@
     assign ctrl_fft        = fft_size;
     assign ctrl_const      = constellation;
 
+    // Memory test start, a write of 1 to MBIST.START; the controller keeps
+    // the status
+    assign mbist_start = write && is_mbist && reg_wdata[0];
+
     // Framing flag, where a new error beats a clear in the same cycle
     reg framing;
 
@@ -233,6 +242,8 @@
             reg_rdata = {16'd0, symbols_out};
         if (is_discarded)
             reg_rdata = {16'd0, discarded};
+        if (is_mbist)
+            reg_rdata = {22'd0, mbist_status, 1'b0};
         if (is_shadow || is_bank)
             reg_rdata = {4'd0, read_slot[23:12], 4'd0, read_slot[11:0]};
     end
diff -ruN a/rtl/ici_ring.v b/rtl/ici_ring.v
--- a/rtl/ici_ring.v	2026-12-22 16:39:33.829427222 +0000
+++ b/rtl/ici_ring.v	2026-12-22 16:39:58.523599801 +0000
@@ -4,7 +4,9 @@
 // while its macro is read now or was accessed in the last cycle. The word read
 // is registered at its macro two edges after the access, merged by an AND-OR
 // bus per side (macros 0 to 2 west, 3 and 4 east) and registered again at the
-// engine as rd_data, five edges after the request.
+// engine as rd_data, five edges after the request. During a memory test the
+// controller's request takes every macro at once, every other cycle, and a
+// comparator beside each read data register keeps a sticky fail flag.
 module ici_ring (
     input         clk,
     input         rst_n,
@@ -17,7 +19,16 @@
     input  [2:0]  wr_macro,
     input  [10:0] wr_row,
     input  [63:0] wr_data,
-    output        wr_accept
+    output        wr_accept,
+    input         mbist_request,
+    input         mbist_write,
+    input  [10:0] mbist_row,
+    input  [1:0]  mbist_wdata,
+    input         mbist_check,
+    input  [1:0]  mbist_expect,
+    input         mbist_clear,
+    output [4:0]  mbist_fail,
+    output        sram_active
 );
 
     // Access requests for edge 1
@@ -27,6 +38,7 @@
     wire [4:0] access;
     wire [4:0] write_target;
     wire [4:0] write_held = read_hit | access;
+    wire [4:0] test_write;
 
     // The queue head waits while its macro is read now or was accessed in the
     // last cycle, and the sequencer holds back a read of the macro written
@@ -41,7 +53,8 @@
             assign read_hit[m] = rd_valid & (rd_macro == MACRO);
             assign write_target[m] = (wr_macro == MACRO);
             assign write_hit[m] = wr_accept & write_target[m];
-            assign load[m] = read_hit[m] | write_hit[m];
+            assign test_write[m] = mbist_request & mbist_write;
+            assign load[m] = read_hit[m] | write_hit[m] | mbist_request;
         end
     endgenerate
 
@@ -83,6 +96,11 @@
     wire [4:0] address_clk;
     wire [4:0] wdata_clk;
     wire [4:0] rdata_clk;
+    wire [4:0] fail_clk;
+
+    // Test words, with the even bits and the odd bits given
+    wire [63:0] test_wdata = {32{mbist_wdata}};
+    wire [63:0] test_expect = {32{mbist_expect}};
 
     generate
         for (m = 0; m < 5; m = m + 1) begin : g_macro
@@ -115,7 +133,7 @@
 
             ici_clock_gate u_gate_wdata (
                 .clk         (macro_clk),
-                .enable      (write_hit[m]),
+                .enable      (write_hit[m] | test_write[m]),
                 .test_enable (scan_en),
                 .gclk        (wdata_clk[m])
             );
@@ -127,6 +145,15 @@
                 .gclk        (rdata_clk[m])
             );
 
+            // The fail flag is clocked to clear it as a test is taken and at
+            // each compare, which comes with read_stage4 of a test read.
+            ici_clock_gate u_gate_fail (
+                .clk         (clk),
+                .enable      (mbist_clear | mbist_check),
+                .test_enable (scan_en),
+                .gclk        (fail_clk[m])
+            );
+
             always @(posedge macro_clk or negedge rst_n) begin
                 if (!rst_n) begin
                     access_flag <= 1'b0;
@@ -159,28 +186,37 @@
     reg [10:0] ring0_address;
     reg [63:0] ring0_wdata;
     reg [63:0] ring0_rdata;
+    reg        ring0_fail;
     wire [63:0] ring0_dout;
 
     always @(posedge address_clk[0] or negedge rst_n) begin
         if (!rst_n) begin
             ring0_write <= 1'b0;
         end else begin
-            ring0_write <= write_hit[0];
+            ring0_write <= write_hit[0] | test_write[0];
         end
     end
 
     always @(posedge address_clk[0]) begin
-        ring0_address <= read_hit[0] ? rd_row : wr_row;
+        ring0_address <= mbist_request ? mbist_row : read_hit[0] ? rd_row : wr_row;
     end
 
     always @(posedge wdata_clk[0]) begin
-        ring0_wdata <= wr_data;
+        ring0_wdata <= mbist_request ? test_wdata : wr_data;
     end
 
     always @(posedge rdata_clk[0]) begin
         ring0_rdata <= ring0_dout;
     end
 
+    always @(posedge fail_clk[0] or negedge rst_n) begin
+        if (!rst_n) begin
+            ring0_fail <= 1'b0;
+        end else begin
+            ring0_fail <= ~mbist_clear & (ring0_fail | (|(ring0_rdata ^ test_expect)));
+        end
+    end
+
     ici_sram_2048x64 u_ring0 (
         .clk    (sram_clk[0]),
         .enable (access[0]),
@@ -195,28 +231,37 @@
     reg [10:0] ring1_address;
     reg [63:0] ring1_wdata;
     reg [63:0] ring1_rdata;
+    reg        ring1_fail;
     wire [63:0] ring1_dout;
 
     always @(posedge address_clk[1] or negedge rst_n) begin
         if (!rst_n) begin
             ring1_write <= 1'b0;
         end else begin
-            ring1_write <= write_hit[1];
+            ring1_write <= write_hit[1] | test_write[1];
         end
     end
 
     always @(posedge address_clk[1]) begin
-        ring1_address <= read_hit[1] ? rd_row : wr_row;
+        ring1_address <= mbist_request ? mbist_row : read_hit[1] ? rd_row : wr_row;
     end
 
     always @(posedge wdata_clk[1]) begin
-        ring1_wdata <= wr_data;
+        ring1_wdata <= mbist_request ? test_wdata : wr_data;
     end
 
     always @(posedge rdata_clk[1]) begin
         ring1_rdata <= ring1_dout;
     end
 
+    always @(posedge fail_clk[1] or negedge rst_n) begin
+        if (!rst_n) begin
+            ring1_fail <= 1'b0;
+        end else begin
+            ring1_fail <= ~mbist_clear & (ring1_fail | (|(ring1_rdata ^ test_expect)));
+        end
+    end
+
     ici_sram_2048x64 u_ring1 (
         .clk    (sram_clk[1]),
         .enable (access[1]),
@@ -231,28 +276,37 @@
     reg [10:0] ring2_address;
     reg [63:0] ring2_wdata;
     reg [63:0] ring2_rdata;
+    reg        ring2_fail;
     wire [63:0] ring2_dout;
 
     always @(posedge address_clk[2] or negedge rst_n) begin
         if (!rst_n) begin
             ring2_write <= 1'b0;
         end else begin
-            ring2_write <= write_hit[2];
+            ring2_write <= write_hit[2] | test_write[2];
         end
     end
 
     always @(posedge address_clk[2]) begin
-        ring2_address <= read_hit[2] ? rd_row : wr_row;
+        ring2_address <= mbist_request ? mbist_row : read_hit[2] ? rd_row : wr_row;
     end
 
     always @(posedge wdata_clk[2]) begin
-        ring2_wdata <= wr_data;
+        ring2_wdata <= mbist_request ? test_wdata : wr_data;
     end
 
     always @(posedge rdata_clk[2]) begin
         ring2_rdata <= ring2_dout;
     end
 
+    always @(posedge fail_clk[2] or negedge rst_n) begin
+        if (!rst_n) begin
+            ring2_fail <= 1'b0;
+        end else begin
+            ring2_fail <= ~mbist_clear & (ring2_fail | (|(ring2_rdata ^ test_expect)));
+        end
+    end
+
     ici_sram_2048x64 u_ring2 (
         .clk    (sram_clk[2]),
         .enable (access[2]),
@@ -267,28 +321,37 @@
     reg [10:0] ring3_address;
     reg [63:0] ring3_wdata;
     reg [63:0] ring3_rdata;
+    reg        ring3_fail;
     wire [63:0] ring3_dout;
 
     always @(posedge address_clk[3] or negedge rst_n) begin
         if (!rst_n) begin
             ring3_write <= 1'b0;
         end else begin
-            ring3_write <= write_hit[3];
+            ring3_write <= write_hit[3] | test_write[3];
         end
     end
 
     always @(posedge address_clk[3]) begin
-        ring3_address <= read_hit[3] ? rd_row : wr_row;
+        ring3_address <= mbist_request ? mbist_row : read_hit[3] ? rd_row : wr_row;
     end
 
     always @(posedge wdata_clk[3]) begin
-        ring3_wdata <= wr_data;
+        ring3_wdata <= mbist_request ? test_wdata : wr_data;
     end
 
     always @(posedge rdata_clk[3]) begin
         ring3_rdata <= ring3_dout;
     end
 
+    always @(posedge fail_clk[3] or negedge rst_n) begin
+        if (!rst_n) begin
+            ring3_fail <= 1'b0;
+        end else begin
+            ring3_fail <= ~mbist_clear & (ring3_fail | (|(ring3_rdata ^ test_expect)));
+        end
+    end
+
     ici_sram_2048x64 u_ring3 (
         .clk    (sram_clk[3]),
         .enable (access[3]),
@@ -303,28 +366,37 @@
     reg [10:0] ring4_address;
     reg [63:0] ring4_wdata;
     reg [63:0] ring4_rdata;
+    reg        ring4_fail;
     wire [63:0] ring4_dout;
 
     always @(posedge address_clk[4] or negedge rst_n) begin
         if (!rst_n) begin
             ring4_write <= 1'b0;
         end else begin
-            ring4_write <= write_hit[4];
+            ring4_write <= write_hit[4] | test_write[4];
         end
     end
 
     always @(posedge address_clk[4]) begin
-        ring4_address <= read_hit[4] ? rd_row : wr_row;
+        ring4_address <= mbist_request ? mbist_row : read_hit[4] ? rd_row : wr_row;
     end
 
     always @(posedge wdata_clk[4]) begin
-        ring4_wdata <= wr_data;
+        ring4_wdata <= mbist_request ? test_wdata : wr_data;
     end
 
     always @(posedge rdata_clk[4]) begin
         ring4_rdata <= ring4_dout;
     end
 
+    always @(posedge fail_clk[4] or negedge rst_n) begin
+        if (!rst_n) begin
+            ring4_fail <= 1'b0;
+        end else begin
+            ring4_fail <= ~mbist_clear & (ring4_fail | (|(ring4_rdata ^ test_expect)));
+        end
+    end
+
     ici_sram_2048x64 u_ring4 (
         .clk    (sram_clk[4]),
         .enable (access[4]),
@@ -335,6 +407,8 @@
     );
 
     assign ring_write = {ring4_write, ring3_write, ring2_write, ring1_write, ring0_write};
+    assign mbist_fail = {ring4_fail, ring3_fail, ring2_fail, ring1_fail, ring0_fail};
+    assign sram_active = |(load | access);
 
     // Read merge per side
     wire [63:0] west_bus = ({64{read_stage4[0]}} & ring0_rdata)
@@ -343,13 +417,13 @@
     wire [63:0] east_bus = ({64{read_stage4[3]}} & ring3_rdata)
                          | ({64{read_stage4[4]}} & ring4_rdata);
 
-    // Merged read register at the engine
+    // Merged read register at the engine, which a test read leaves alone
     wire merge_clk;
     reg [63:0] read_data;
 
     ici_clock_gate u_gate_merge (
         .clk         (clk),
-        .enable      (|read_stage4),
+        .enable      ((|read_stage4) & ~mbist_check),
         .test_enable (scan_en),
         .gclk        (merge_clk)
     );
diff -ruN a/rtl/ici_slicer.v b/rtl/ici_slicer.v
--- a/rtl/ici_slicer.v	2026-12-22 16:39:33.829524294 +0000
+++ b/rtl/ici_slicer.v	2026-12-22 16:41:18.421194405 +0000
@@ -20,7 +20,8 @@
     output        dw_copy,
     output [9:0]  dw_word,
     output [63:0] dw_data,
-    input         dw_take
+    input         dw_take,
+    output        slicer_idle
 );
 
     // T = 2*A*CSI with 18 fraction bits, left at 0 for QPSK whose only threshold is 0
@@ -239,5 +240,8 @@
     assign dw_copy = head_copy;
     assign dw_word = head_word;
     assign dw_data = head_data;
+    // No carrier at stage 13 and no word waiting for a write slot, for a
+    // memory test's start
+    assign slicer_idle = ~valid_13 & ~head_full & ~second_full;
 
 endmodule
diff -ruN a/rtl/naivasha_ici.v b/rtl/naivasha_ici.v
--- a/rtl/naivasha_ici.v	2026-12-22 16:39:33.829803988 +0000
+++ b/rtl/naivasha_ici.v	2026-12-22 16:45:19.776004909 +0000
@@ -137,17 +137,39 @@
     wire        dw_take;
     wire        out_pop;
 
+    // Memory test
+    wire        mbist_start;
+    wire        mbist_request;
+    wire        mbist_write;
+    wire [10:0] mbist_row;
+    wire [1:0]  mbist_wdata;
+    wire        mbist_check;
+    wire [1:0]  mbist_expect;
+    wire        mbist_clear;
+    wire        mbist_end;
+    wire        mbist_running;
+    wire        mbist_done;
+    wire        mbist_refused;
+    wire [4:0]  ring_fail;
+    wire        dec_fail;
+    wire        ring_sram_active;
+    wire        dec_sram_active;
+    wire        writer_idle;
+    wire        sequencer_idle;
+    wire        slicer_idle;
+
     // Compute clock root gate
     // Every unit but the bridge's request side runs on clk_active, which
     // stops while no carrier, result or register access is anywhere in the
     // block. The enable stays up for two cycles after the activity ends, so
-    // that event pulses registered on the last active edge are counted.
+    // that event pulses registered on the last active edge are counted. A
+    // memory test keeps it open up to the test's end edge.
     wire       clk_active;
     wire       compute_active;
     wire       reg_active;
     reg  [1:0] active_tail;
 
-    assign compute_active = si_valid | writer_busy | engine_busy | out_busy | reg_active | ~compute_rst_n;
+    assign compute_active = si_valid | writer_busy | engine_busy | out_busy | reg_active | mbist_running | ~compute_rst_n;
 
     always @(posedge clk or negedge compute_rst_n) begin
         if (!compute_rst_n) begin
@@ -211,7 +233,32 @@
         .ev_symbol_in    (ev_symbol_in),
         .ev_symbol_out   (ev_symbol_out),
         .ev_discard      (ev_discard),
-        .busy            (writer_busy | engine_busy | out_busy)
+        .busy            (writer_busy | engine_busy | out_busy | mbist_running),
+        .mbist_start     (mbist_start),
+        .mbist_status    ({dec_fail, ring_fail, mbist_refused, mbist_done, mbist_running})
+    );
+
+    // The start is taken only while nothing is in the block, no carrier
+    // comes in now and no SRAM is accessed now or was in the last cycle.
+    ici_mbist u_mbist (
+        .clk           (clk_active),
+        .rst_n         (compute_rst_n),
+        .scan_en       (scan_en),
+        .test_mode     (test_mode),
+        .start         (mbist_start),
+        .block_idle    (writer_idle & sequencer_idle & slicer_idle & ~out_busy & ~(si_valid & si_ready)),
+        .sram_active   (ring_sram_active | dec_sram_active),
+        .mbist_request (mbist_request),
+        .mbist_write   (mbist_write),
+        .mbist_row     (mbist_row),
+        .mbist_wdata   (mbist_wdata),
+        .mbist_check   (mbist_check),
+        .mbist_expect  (mbist_expect),
+        .mbist_clear   (mbist_clear),
+        .mbist_end     (mbist_end),
+        .running       (mbist_running),
+        .done          (mbist_done),
+        .refused       (mbist_refused)
     );
 
     ici_input_writer u_input_writer (
@@ -244,22 +291,34 @@
         .ev_length       (ev_length),
         .ev_symbol_in    (ev_symbol_in),
         .ev_discard      (ev_discard),
-        .writer_busy     (writer_busy)
+        .writer_busy     (writer_busy),
+        .mbist_running   (mbist_running),
+        .mbist_end       (mbist_end),
+        .writer_idle     (writer_idle)
     );
 
     ici_ring u_ring (
-        .clk       (clk_active),
-        .rst_n     (compute_rst_n),
-        .scan_en   (scan_en),
-        .rd_valid  (rd_valid),
-        .rd_macro  (rd_macro),
-        .rd_row    (rd_row),
-        .rd_data   (rd_data),
-        .wr_valid  (wr_valid),
-        .wr_macro  (wr_macro),
-        .wr_row    (wr_row),
-        .wr_data   (wr_data),
-        .wr_accept (wr_accept)
+        .clk           (clk_active),
+        .rst_n         (compute_rst_n),
+        .scan_en       (scan_en),
+        .rd_valid      (rd_valid),
+        .rd_macro      (rd_macro),
+        .rd_row        (rd_row),
+        .rd_data       (rd_data),
+        .wr_valid      (wr_valid),
+        .wr_macro      (wr_macro),
+        .wr_row        (wr_row),
+        .wr_data       (wr_data),
+        .wr_accept     (wr_accept),
+        .mbist_request (mbist_request),
+        .mbist_write   (mbist_write),
+        .mbist_row     (mbist_row),
+        .mbist_wdata   (mbist_wdata),
+        .mbist_check   (mbist_check),
+        .mbist_expect  (mbist_expect),
+        .mbist_clear   (mbist_clear),
+        .mbist_fail    (ring_fail),
+        .sram_active   (ring_sram_active)
     );
 
     ici_pass_sequencer #(
@@ -299,7 +358,18 @@
         .dw_data         (dw_data),
         .dw_take         (dw_take),
         .out_pop         (out_pop),
-        .engine_busy     (engine_busy)
+        .engine_busy     (engine_busy),
+        .mbist_request   (mbist_request),
+        .mbist_write     (mbist_write),
+        .mbist_row       (mbist_row),
+        .mbist_wdata     (mbist_wdata),
+        .mbist_check     (mbist_check),
+        .mbist_expect    (mbist_expect),
+        .mbist_clear     (mbist_clear),
+        .mbist_end       (mbist_end),
+        .mbist_fail      (dec_fail),
+        .sram_active     (dec_sram_active),
+        .sequencer_idle  (sequencer_idle)
     );
 
     ici_leakage_regen #(
@@ -349,23 +419,24 @@
     );
 
     ici_slicer u_slicer (
-        .clk       (clk_active),
-        .rst_n     (compute_rst_n),
-        .scan_en   (scan_en),
-        .eq_valid  (eq_valid),
-        .eq_first  (eq_first),
-        .eq_last   (eq_last),
-        .eq_final  (eq_final),
-        .eq_parity (eq_parity),
-        .eq_const  (eq_const),
-        .eq_i      (eq_i),
-        .eq_q      (eq_q),
-        .eq_csi    (eq_csi),
-        .dw_valid  (dw_valid),
-        .dw_copy   (dw_copy),
-        .dw_word   (dw_word),
-        .dw_data   (dw_data),
-        .dw_take   (dw_take)
+        .clk         (clk_active),
+        .rst_n       (compute_rst_n),
+        .scan_en     (scan_en),
+        .eq_valid    (eq_valid),
+        .eq_first    (eq_first),
+        .eq_last     (eq_last),
+        .eq_final    (eq_final),
+        .eq_parity   (eq_parity),
+        .eq_const    (eq_const),
+        .eq_i        (eq_i),
+        .eq_q        (eq_q),
+        .eq_csi      (eq_csi),
+        .dw_valid    (dw_valid),
+        .dw_copy     (dw_copy),
+        .dw_word     (dw_word),
+        .dw_data     (dw_data),
+        .dw_take     (dw_take),
+        .slicer_idle (slicer_idle)
     );
 
     ici_output_stage u_output_stage (
