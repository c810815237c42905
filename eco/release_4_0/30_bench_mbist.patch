diff -ruN a/tb/naivasha_ici_mbist_tb.sv b/tb/naivasha_ici_mbist_tb.sv
--- a/tb/naivasha_ici_mbist_tb.sv	2026-12-22 20:04:50.143747293 +0000
+++ b/tb/naivasha_ici_mbist_tb.sv	2026-12-22 21:09:06.316482085 +0000
@@ -13,12 +13,19 @@
   localparam [11:0] ADDR_DISCARDED   = 12'h018;
   localparam [11:0] ADDR_SHADOW      = 12'h020;
   localparam [11:0] ADDR_BANK        = 12'h040;
+  localparam [11:0] ADDR_MBIST       = 12'h01C;
 
   localparam [31:0] ID_BASE    = 32'h4943_4930;
   localparam [31:0] CTRL_RESET = 32'h0000_0094;
   localparam [31:0] CTRL_MASK  = 32'h0000_00F7;
   localparam [31:0] COEF_MASK  = 32'h0FFF_0FFF;
 
+  // MBIST read fields
+  localparam [31:0] MBIST_RUNNING = 32'h0000_0002;
+  localparam [31:0] MBIST_DONE    = 32'h0000_0004;
+  localparam [31:0] MBIST_REFUSED = 32'h0000_0008;
+  localparam int    MBIST_FAIL_LSB = 4;
+
   localparam [1:0] TRANS_IDLE   = 2'b00;
   localparam [1:0] TRANS_NONSEQ = 2'b10;
 
@@ -37,6 +44,11 @@
   localparam int OKAY_WAITS_MIN = 5;
   localparam int OKAY_WAITS_MAX = 8;
 
+  // Memory test
+  localparam int MBIST_CYCLES = 81923;
+  localparam int MBIST_MACROS = 6;
+  localparam int MBIST_ROWS   = 2048;
+
   // Compute reset against the acknowledge of a read
   localparam int ACK_BEFORE = 0;
   localparam int ACK_UNSEEN = 1;
@@ -291,6 +303,34 @@
   // Clock edges for timed accesses
   realtime clk_rise_time = 0.0;
   realtime clk_rise_period = 0.0;
+  longint  clk_rise_cycle = 0;
+
+  // Timed single transfers
+  bit        timed_request = 1'b0;
+  bit        timed_write;
+  reg [11:0] timed_addr;
+  reg [31:0] timed_wdata;
+  longint    timed_low;
+  bit        timed_placed;
+  longint    timed_k;
+  bit        timed_error;
+  reg [31:0] timed_rdata;
+
+  // si_ready low spans
+  bit      ready_low = 1'b0;
+  longint  ready_low_first;
+  longint  ready_low_count;
+  realtime ready_low_first_time;
+  realtime ready_low_last_time;
+  int      ready_spans = 0;
+  int      ready_spans_target;
+  longint  release_clk_cycle;
+
+  // Memory test state
+  reg [31:0] model_mbist;
+  longint    mbist_start;
+  int        fault_op [0:MBIST_MACROS-1];
+  string     fault_kind [0:MBIST_MACROS-1];
 
   // Test processes
   bit test_started = 1'b0;
@@ -1009,6 +1049,7 @@
     add_check(ADDR_SYMBOLS_IN, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_IN reset value");
     add_check(ADDR_SYMBOLS_OUT, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_OUT reset value");
     add_check(ADDR_DISCARDED, 32'hFFFF_FFFF, 32'd0, "DISCARDED reset value");
+    add_check(ADDR_MBIST, 32'hFFFF_FFFF, 32'd0, "MBIST reset value");
     for (int s = 0; s < slots; s++)
       add_check(ADDR_SHADOW + 12'(4 * s), 32'hFFFF_FFFF, 32'd0, $sformatf("SHADOW[%0d] reset value", s));
     for (int bank = 0; bank < 4; bank++)
@@ -1260,6 +1301,7 @@
   always @(posedge clk) begin
     clk_rise_period = $realtime - clk_rise_time;
     clk_rise_time = $realtime;
+    clk_rise_cycle = clk_cycles;
   end
 
   // One round of a sweep against a cut. The cut symbol is sent up to its
@@ -1551,6 +1593,7 @@
     add_check(ADDR_SYMBOLS_IN, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_IN");
     add_check(ADDR_SYMBOLS_OUT, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_OUT");
     add_check(ADDR_DISCARDED, 32'hFFFF_FFFF, 32'd0, "DISCARDED");
+    add_check(ADDR_MBIST, 32'hFFFF_FFFF, model_mbist, "MBIST");
     for (int s = 0; s < slots; s++)
       add_check(ADDR_SHADOW + 12'(4 * s), COEF_MASK, model_shadow[s], $sformatf("SHADOW[%0d]", s));
     for (int bank = 0; bank < 4; bank++)
@@ -1573,6 +1616,7 @@
     check_reset_values();
     model_ctrl = CTRL_RESET;
     model_commit = 2'd0;
+    model_mbist = 32'd0;
     for (int i = 0; i < 8; i++)
       model_shadow[i] = 32'd0;
     for (int i = 0; i < 32; i++)
@@ -1657,15 +1701,35 @@
         ahb_expect_error(1'b1, ADDR_CTRL, 3'(size), 32'h0000_0033, "wrong size");
         ahb_expect_error(1'b1, ADDR_SHADOW, 3'(size), ~model_shadow[0], "wrong size");
         ahb_expect_error(1'b0, ADDR_ID, 3'(size), 32'h0, "wrong size");
+        ahb_expect_error(1'b1, ADDR_MBIST, 3'(size), 32'hFFFF_FFFF, "wrong size");
       end
     for (int offset = 1; offset < 4; offset++) begin
       ahb_expect_error(1'b1, ADDR_CTRL + 12'(offset), 3'd2, 32'h0000_0033, "unaligned");
       ahb_expect_error(1'b1, ADDR_SHADOW + 12'(offset), 3'd2, ~model_shadow[0], "unaligned");
       ahb_expect_error(1'b1, ADDR_COMMIT + 12'(offset), 3'd2, 32'h0000_0001, "unaligned");
       ahb_expect_error(1'b0, ADDR_ID + 12'(offset), 3'd2, 32'h0, "unaligned");
+      ahb_expect_error(1'b1, ADDR_MBIST + 12'(offset), 3'd2, 32'hFFFF_FFFF, "unaligned");
     end
     check_model();
 
+    // START is bit 0 alone
+    phase = "MBIST writes without START";
+    ahb_write_ok(ADDR_MBIST, 32'hFFFF_FFFE);
+    ahb_write_ok(ADDR_MBIST, 32'h0);
+    check_model();
+
+    phase = "start in test mode";
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    test_mode = 1'b1;
+    ahb_write_ok(ADDR_MBIST, 32'h1);
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_REFUSED, "MBIST after a start in test mode");
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    test_mode = 1'b0;
+    model_mbist = MBIST_REFUSED;
+    check_model();
+
     // IDLE transfers and a write to another slave, between real ones
     phase = "IDLE transfers";
     ahb_lock();
@@ -1692,12 +1756,13 @@
     set_request(1, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SHADOW, 32'h0);
     set_request(2, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0033);
     set_request(3, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_CTRL, 32'h0);
-    set_request(4, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, 12'h01C, 32'hFFFF_FFFE);
+    set_request(4, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, 12'h01C, 32'hFFFF_FFFF);
     set_request(5, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, 32'h0);
     set_request(6, 1'b1, TRANS_NONSEQ, 1'b1, 3'd0, ADDR_CTRL, 32'h0000_00F7);
     set_request(7, 1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, CTRL_RESET);
     set_request(8, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_CTRL, 32'h0);
     set_request(9, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SHADOW + 12'(4 * (slots - 1)), 32'h0);
+    ready_spans_target = ready_spans + 1;
     ahb_execute(10, 0);
     for (int i = 0; i < 10; i++)
       if (rsp_error[i] != (i == 6))
@@ -1715,10 +1780,34 @@
     ahb_unlock();
     model_shadow[0] = value;
     model_ctrl = CTRL_RESET;
+
+    // The write of all ones to MBIST starts a test in the idle block, and the
+    // transfers after it are served while the test runs. A commit during the
+    // test copies the bank as outside it.
+    phase = "memory test started by the back-to-back write";
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING, "MBIST while the test runs");
+    ahb_expect(ADDR_STATUS, 32'h7, 32'h2, "STATUS while the test runs");
+    for (int s = 0; s < slots; s++) begin
+      model_shadow[s] = $urandom & COEF_MASK;
+      ahb_write_ok(ADDR_SHADOW + 12'(4 * s), model_shadow[s]);
+      model_bank[16 + s] = model_shadow[s];
+    end
+    ahb_write_ok(ADDR_COMMIT, 32'd2);
+    model_commit = 2'd2;
+    if (!ready_low)
+      fail("the memory test ended before the commit");
+    wait (ready_spans == ready_spans_target);
+    if (ready_low_count != longint'(MBIST_CYCLES))
+      fail($sformatf("si_ready low for %0d cycles in the test, expected %0d", ready_low_count, MBIST_CYCLES));
+    model_mbist = MBIST_DONE;
     check_model();
 
     test_commit();
     test_status_clear();
+
+    phase = "second memory test";
+    ahb_write_ok(ADDR_MBIST, 32'h1);
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING, "MBIST after a start that follows a finished test");
   endtask
 
   // A commit during symbol 0 gives one of its candidates, and symbol 1,
@@ -1833,6 +1922,7 @@
   always @(posedge rst_n) begin
     repeat (2) @(posedge clk);
     release_edge = hclk_cycles;
+    release_clk_cycle = clk_cycles;
     compute_releases++;
   end
 
@@ -2229,6 +2319,7 @@
     live_compare = 1;
     send_range(0, in_count - 1, GAP_SHORT);
     finish_case(1);
+    compute_reset_in_test();
   endtask
 
   // Fabric resets while SHADOW writes are in flight and symbols stream. Round
@@ -2331,6 +2422,510 @@
     ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_BASE + q_value, "ID after the fabric resets");
     stream_join();
     finish_case(1);
+    fabric_reset_in_test();
+  endtask
+
+  // A compute reset ends a memory test at once and clears MBIST. A carrier
+  // without a start flag waits on the port through the reset. The domain
+  // leaves its reset at the second clk edge after rst_n rises and si_ready
+  // rises at the third, so the carrier must be taken, and discarded, at the
+  // fourth, as after a reset outside a test. A clean symbol then comes out
+  // bit-exact.
+  task automatic compute_reset_in_test();
+    int stray;
+
+    phase = "compute reset during a memory test";
+    stream_abort = 0;
+    ahb_write_ok(ADDR_MBIST, 32'h1);
+    if (!ready_low)
+      fail("si_ready still high after the memory test start");
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING, "MBIST during the test");
+    stray = sym_first[1] + 1;
+    if (in_mem[stray][65] || in_mem[stray][64])
+      fail("reset case has no carrier without flags after the start of symbol 1");
+    repeat ($urandom_range(2000, 60000)) @(posedge clk);
+    #(clk_period * 0.45);
+    rst_n = 1'b0;
+    stream_launch(stray, stray, GAP_NONE);
+    repeat (6) @(posedge clk);
+    #(clk_period * 0.33);
+    release_compute_reset(ADDR_MBIST, 1);
+    stream_join();
+    if (carrier_cycle[stray] != release_clk_cycle + 2)
+      fail($sformatf("carrier waiting through the reset taken at clk edge %0d after rst_n rose, expected 4",
+                     carrier_cycle[stray] - release_clk_cycle + 2));
+    $display("compute reset in the memory test: carrier taken at clk edge 4 after rst_n rose");
+    add_check(ADDR_DISCARDED, 32'hFFFF, 32'd1, "DISCARDED after the carrier taken at the release");
+    add_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the reset in the memory test");
+    run_checks();
+
+    phase = "clean symbol after the reset in the memory test";
+    ctrl_now = 8'(CTRL_RESET);
+    load_banks(0);
+    write_ctrl(in_mem[sym_first[1]][79:72]);
+    expect_symbol(1);
+    send_range(sym_first[1], sym_last[1], GAP_SHORT);
+    wait_results(exp_limit, 80000);
+    repeat (200) @(posedge clk);
+    check_single_symbol(32'd1, 32'd0, "the reset in the memory test");
+  endtask
+
+  // A fabric reset leaves a memory test running. A read of MBIST with its
+  // address phase at the third hclk edge after hresetn rises, the first
+  // after the fabric side's own reset, is served, and the test ends at EN.
+  task automatic fabric_reset_in_test();
+    longint present_cycle;
+
+    phase = "fabric reset during a memory test";
+    mbist_start_timed();
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING, "MBIST during the test");
+    repeat ($urandom_range(2000, 60000)) @(posedge clk);
+    ahb_lock();
+    @(posedge hclk);
+    #(hclk_period * 0.4);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    #(hclk_period * 0.45);
+    hresetn = 1'b1;
+    set_request(0, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_MBIST, 32'h0);
+    repeat (2) @(posedge hclk);
+    present_cycle = hclk_cycles;
+    #(DRIVE_DELAY);
+    ahb_present(0);
+    ahb_execute(1, 1);
+    if (ahb_aborted || !rsp_done[0])
+      fail("read after the fabric reset did not end");
+    if (rsp_taken[0] != present_cycle + 1)
+      fail($sformatf("address phase after the fabric reset taken %0d hclk edges late",
+                     rsp_taken[0] - present_cycle - 1));
+    if (rsp_error[0] || rsp_rdata[0] !== MBIST_RUNNING)
+      fail($sformatf("MBIST read in the first cycle after the fabric reset: %s, 0x%08x", response_name(rsp_error[0]),
+                     rsp_rdata[0]));
+    ahb_unlock();
+    $display("fabric reset in the memory test at E%0d: MBIST read in the first cycle after it ended OKAY after %0d wait states",
+             clk_cycles - mbist_start, rsp_waits[0]);
+
+    phase = "end of the memory test after a fabric reset";
+    while (clk_cycles < mbist_start + MBIST_CYCLES - 300)
+      @(posedge clk);
+    mbist_timed_check(mbist_start + MBIST_CYCLES + 1, 32'h0, "first read after the test");
+    mbist_wait_end();
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_DONE, "MBIST after the test");
+
+    // The case's symbols left the ring pointers and the queue away from
+    // their reset values, and the test must have put them back.
+    phase = "symbol after the memory test";
+    write_ctrl(in_mem[sym_first[1]][79:72]);
+    expect_symbol(1);
+    send_range(sym_first[1], sym_last[1], GAP_SHORT);
+    wait_results(exp_limit, 80000);
+    repeat (200) @(posedge clk);
+    add_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the symbol after the test");
+    add_check(ADDR_SYMBOLS_IN, 32'hFFFF, regs_mem[0][31:0] + 32'd1, "SYMBOLS_IN after the symbol after the test");
+    add_check(ADDR_SYMBOLS_OUT, 32'hFFFF, regs_mem[1][31:0] + 32'd1, "SYMBOLS_OUT after the symbol after the test");
+    add_check(ADDR_DISCARDED, 32'hFFFF, regs_mem[2][31:0], "DISCARDED after the symbol after the test");
+    add_check(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_DONE, "MBIST after the symbol after the test");
+    run_checks();
+  endtask
+
+
+  // Timed transfers
+  // A single transfer whose edge K is known before it starts. Launched at
+  // hclk edge X on a bus that has been quiet for six edges, it takes its
+  // address phase at X+2 and raises its request at X+3, and K is the fourth
+  // clk edge after the raise. It waits for an hclk edge that gives K at or
+  // after timed_low with the raise at least 1 ns from a clk edge, because a
+  // raise nearer an edge could take an edge more in silicon.
+
+  initial
+    forever begin
+      wait (timed_request);
+      run_timed_access();
+      timed_request = 1'b0;
+    end
+
+  task automatic run_timed_access();
+    realtime raise_time;
+    realtime edge_before;
+    realtime address_time;
+    longint  k_cycle;
+    bit      fits;
+    ahb_lock();
+    repeat (6) @(posedge hclk);
+    forever begin
+      @(posedge hclk);
+      raise_time = $realtime + 3.0 * hclk_rise_period;
+      edge_before = clk_rise_time + clk_period * $floor((raise_time - clk_rise_time) / clk_period);
+      k_cycle = clk_rise_cycle + longint'($rtoi((edge_before - clk_rise_time) / clk_period + 0.5)) + 4;
+      fits = raise_time - edge_before >= 1.0 && edge_before + clk_period - raise_time >= 1.0;
+      if (fits && k_cycle >= timed_low)
+        break;
+    end
+    address_time = $realtime + 2.0 * hclk_rise_period;
+    set_request(0, 1'b1, TRANS_NONSEQ, timed_write, 3'd2, timed_addr, timed_wdata);
+    timed_k = k_cycle;
+    ahb_launch(1, 0);
+    timed_placed = 1'b1;
+    wait (ahb_in_data);
+    if ($realtime < address_time - 0.5 || $realtime > address_time + 0.5)
+      fail($sformatf("timed transfer to 0x%03x took its address phase at %0.3f ns, planned for %0.3f ns",
+                     timed_addr, $realtime, address_time));
+    ahb_join();
+    if (ahb_aborted)
+      fail($sformatf("timed transfer to 0x%03x cut by a fabric reset", timed_addr));
+    timed_error = rsp_error[0];
+    timed_rdata = rsp_rdata[0];
+    ahb_unlock();
+  endtask
+
+  task automatic timed_launch(input bit write, input [11:0] addr, input [31:0] wdata, input longint low);
+    timed_write = write;
+    timed_addr = addr;
+    timed_wdata = wdata;
+    timed_low = low;
+    timed_placed = 1'b0;
+    timed_request = 1'b1;
+  endtask
+
+  task automatic timed_join();
+    wait (!timed_request);
+    if (timed_error)
+      fail($sformatf("timed %s of 0x%03x ended with ERROR", timed_write ? "write" : "read", timed_addr));
+  endtask
+
+  // si_ready low spans. A test started in an idle block holds si_ready low
+  // from its take edge E0 to its end at EN, so the edges that sample it low
+  // are E1 to EN, N of them.
+  always @(posedge clk)
+    if (si_ready === 1'b0) begin
+      if (!ready_low) begin
+        ready_low = 1'b1;
+        ready_low_first = clk_cycles;
+        ready_low_first_time = $realtime;
+        ready_low_count = 0;
+      end
+      ready_low_count++;
+      ready_low_last_time = $realtime;
+    end else if (ready_low) begin
+      ready_low = 1'b0;
+      ready_spans++;
+    end
+
+  // Memory tests
+
+  // Starts a test in the idle block with a timed write of START, whose K is
+  // E0, so si_ready must first read low at the edge after K
+  task automatic mbist_start_timed();
+    if (ready_low || si_ready !== 1'b1)
+      fail("si_ready low before the memory test start");
+    ready_spans_target = ready_spans + 1;
+    timed_launch(1'b1, ADDR_MBIST, 32'h1, 0);
+    timed_join();
+    mbist_start = timed_k;
+    if (!ready_low)
+      fail("si_ready still high after the memory test start");
+    if (ready_low_first != mbist_start + 1)
+      fail($sformatf("si_ready first low at clk cycle %0d, the start was taken at cycle %0d", ready_low_first,
+                     mbist_start));
+  endtask
+
+  // Waits for the end of the test and checks the cycles with si_ready low
+  task automatic mbist_wait_end();
+    wait (ready_spans == ready_spans_target);
+    if (ready_low_count != longint'(MBIST_CYCLES))
+      fail($sformatf("si_ready low for %0d cycles in the memory test, expected %0d", ready_low_count,
+                     MBIST_CYCLES));
+  endtask
+
+  // MBIST for a read taken at K in the test that started at mbist_start. A
+  // read taken at K sees a flop that changed at edge E only if K is after E.
+  // RUNNING falls and DONE rises at EN. The read of operation i is requested
+  // in cycle 2i+1, and the fail flop takes its compare at E(2i+5).
+  function automatic [31:0] mbist_word(input longint k, input [31:0] extra);
+    reg [31:0] word;
+    word = extra | (k > mbist_start + MBIST_CYCLES ? MBIST_DONE : MBIST_RUNNING);
+    for (int m = 0; m < MBIST_MACROS; m++)
+      if (fault_op[m] >= 0 && k > mbist_start + 2 * fault_op[m] + 5)
+        word[MBIST_FAIL_LSB + m] = 1'b1;
+    return word;
+  endfunction
+
+  task automatic mbist_timed_check(input longint low, input [31:0] extra, input string what);
+    reg [31:0] expected;
+    timed_launch(1'b0, ADDR_MBIST, 32'h0, low);
+    timed_join();
+    expected = mbist_word(timed_k, extra);
+    if (timed_rdata !== expected)
+      fail($sformatf("%s: MBIST taken at E%0d reads 0x%08x, expected 0x%08x", what, timed_k - mbist_start,
+                     timed_rdata, expected));
+    $display("%s: MBIST taken at E%0d reads 0x%08x", what, timed_k - mbist_start, timed_rdata);
+  endtask
+
+  task automatic quiet_compute_reset(input [11:0] addr);
+    repeat (4) @(posedge clk);
+    #(clk_period * 0.4);
+    rst_n = 1'b0;
+    repeat (5) @(posedge clk);
+    #(clk_period * 0.6);
+    release_compute_reset(addr, 0);
+  endtask
+
+  task automatic check_single_symbol(input [31:0] discarded, input [31:0] mbist, input string what);
+    add_check(ADDR_STATUS, 32'h7, 32'h0, {"STATUS after ", what});
+    add_check(ADDR_SYMBOLS_IN, 32'hFFFF, 32'd1, {"SYMBOLS_IN after ", what});
+    add_check(ADDR_SYMBOLS_OUT, 32'hFFFF, 32'd1, {"SYMBOLS_OUT after ", what});
+    add_check(ADDR_DISCARDED, 32'hFFFF, discarded, {"DISCARDED after ", what});
+    add_check(ADDR_MBIST, 32'hFFFF_FFFF, mbist, {"MBIST after ", what});
+    run_checks();
+  endtask
+
+  // The longest symbol of the loaded case whose results fit the output buffer
+  function automatic int buffered_symbol();
+    int best;
+    best = -1;
+    for (int k = 0; k < sym_count; k++)
+      if (symbol_length(k) <= OUTPUT_BUFFER && (best < 0 || symbol_length(k) > symbol_length(best)))
+        best = k;
+    return best;
+  endfunction
+
+  // A test in the idle block with a start while it runs, measured at the
+  // ports, then the first workload symbol, which must find the block as
+  // after a reset. Two more starts follow, each after a compute reset that
+  // clears REFUSED: one in the cycle a start carrier is accepted, and one
+  // while a symbol's results wait behind a low so_ready.
+  task automatic test_mbist();
+    longint end_cycle;
+    longint k;
+    longint span;
+    int     symbol;
+
+    sink_mode = SINK_READY;
+    scramble_idle = 0;
+    phase = "memory test in an idle block";
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST before the test");
+    mbist_start_timed();
+    end_cycle = mbist_start + MBIST_CYCLES;
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING, "MBIST after the start");
+    ahb_expect(ADDR_STATUS, 32'h7, 32'h2, "STATUS during the test");
+
+    phase = "start while a test runs";
+    while (clk_cycles < mbist_start + MBIST_CYCLES / 3)
+      @(posedge clk);
+    ahb_write_ok(ADDR_MBIST, 32'h1);
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_RUNNING | MBIST_REFUSED, "MBIST after a start while a test runs");
+
+    phase = "end of the memory test";
+    while (clk_cycles < end_cycle - 300)
+      @(posedge clk);
+    mbist_timed_check(end_cycle - 2, MBIST_REFUSED, "last read of the test");
+    wait (ready_spans == ready_spans_target);
+    $display("FIGURE mbist_cycles %0d", ready_low_count);
+    $display("FIGURE mbist_from_ns %0.3f", ready_low_first_time - clk_period);
+    $display("FIGURE mbist_to_ns %0.3f", ready_low_last_time);
+    mbist_wait_end();
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_DONE | MBIST_REFUSED, "MBIST after the test");
+    ahb_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the test");
+
+    phase = "symbol after the test";
+    start_case("workload", SINK_READY, 0);
+    expect_symbol(0);
+    write_ctrl(in_mem[sym_first[0]][79:72]);
+    @(posedge clk);
+    stall_edges = 0;
+    send_range(sym_first[0], sym_last[0], GAP_NONE);
+    if (stall_edges != 0)
+      fail($sformatf("si_ready low in %0d cycles while the symbol entered the ring after the test", stall_edges));
+    wait_results(exp_limit, 80000);
+    span = recv_last_cycle[0] - carrier_cycle[sym_last[0]];
+    if (span > longint'(symbol_iterations(0) * symbol_length(0) + 200))
+      fail($sformatf("last result %0d cycles after the last carrier, limit %0d", span,
+                     symbol_iterations(0) * symbol_length(0) + 200));
+    $display("symbol after the test: %0d carriers at %0d iterations, last result %0d cycles after the last carrier",
+             symbol_length(0), symbol_iterations(0), span);
+    repeat (200) @(posedge clk);
+    check_single_symbol(32'd0, MBIST_DONE | MBIST_REFUSED, "the symbol after the test");
+
+    phase = "start in the cycle a carrier is accepted";
+    quiet_compute_reset(ADDR_MBIST);
+    load_case("smoke");
+    require_clean_case("smoke");
+    symbol = 0;
+    while (symbol_length(symbol) <= OUTPUT_BUFFER)
+      symbol++;
+    ctrl_now = 8'(CTRL_RESET);
+    load_banks(0);
+    write_ctrl(in_mem[sym_first[symbol]][79:72]);
+    expect_symbol(symbol);
+    stall_edges = 0;
+    timed_launch(1'b1, ADDR_MBIST, 32'h1, 0);
+    wait (timed_placed);
+    k = timed_k;
+    @(posedge clk);
+    while (clk_cycles < k - 2)
+      @(posedge clk);
+    if (clk_cycles != k - 2)
+      fail("no time left to send the carrier against the start");
+    stream_launch(sym_first[symbol], sym_last[symbol], GAP_NONE);
+    timed_join();
+    stream_join();
+    if (carrier_cycle[sym_first[symbol]] != k)
+      fail($sformatf("start carrier accepted in clk cycle %0d, the start's K is %0d", carrier_cycle[sym_first[symbol]],
+                     k));
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_REFUSED, "MBIST after a start in the cycle a carrier was accepted");
+    wait_results(exp_limit, 40000);
+    repeat (200) @(posedge clk);
+    if (stall_edges != 0)
+      fail($sformatf("si_ready low in %0d cycles of the symbol", stall_edges));
+    check_single_symbol(32'd0, MBIST_REFUSED, "the symbol that met a start");
+
+    phase = "start while results wait for so_ready";
+    quiet_compute_reset(ADDR_MBIST);
+    symbol = buffered_symbol();
+    ctrl_now = 8'(CTRL_RESET);
+    load_banks(0);
+    write_ctrl(in_mem[sym_first[symbol]][79:72]);
+    expect_symbol(symbol);
+    sink_mode = SINK_HOLD;
+    repeat (2) @(posedge clk);
+    send_range(sym_first[symbol], sym_last[symbol], GAP_NONE);
+    repeat (3000) @(posedge clk);
+    if (so_valid !== 1'b1)
+      fail("no result waits 3,000 cycles after the symbol");
+    ahb_expect(ADDR_STATUS, 32'h7, 32'h2, "STATUS with results waiting");
+    ahb_write_ok(ADDR_MBIST, 32'h1);
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, MBIST_REFUSED, "MBIST after a start while results wait");
+    if (so_valid !== 1'b1 || si_ready !== 1'b1 || recv_count != 0)
+      fail("the refused start changed the streams");
+    sink_mode = SINK_READY;
+    wait_results(exp_limit, 40000);
+    repeat (200) @(posedge clk);
+    check_single_symbol(32'd0, MBIST_REFUSED, "the results that waited through a start");
+  endtask
+
+  // Faults named by +mbist_fault, the SRAM shell's own plusarg, at most one
+  // in each macro. Each fault is first seen by one read of the test, whose
+  // operation number is kept in fault_op.
+  task automatic read_fault_list();
+    string list;
+    string item;
+    string macro;
+    string kind;
+    int    start;
+    int    colon;
+    int    index;
+    if (!$value$plusargs("mbist_fault=%s", list))
+      fail("no +mbist_fault given");
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i < list.len() && list.getc(i) != ",")
+        continue;
+      item = list.substr(start, i - 1);
+      start = i + 1;
+      colon = -1;
+      for (int j = 0; j < item.len(); j++)
+        if (item.getc(j) == ":")
+          colon = j;
+      if (colon < 1)
+        fail($sformatf("+mbist_fault item '%s' names no macro", item));
+      macro = item.substr(0, colon - 1);
+      kind = item.substr(colon + 1, item.len() - 1);
+      index = -1;
+      if (macro == "dec")
+        index = MBIST_MACROS - 1;
+      else if (macro.len() == 5 && macro.substr(0, 3) == "ring" && macro.getc(4) >= "0" && macro.getc(4) <= "4")
+        index = macro.getc(4) - "0";
+      if (index < 0)
+        fail($sformatf("+mbist_fault item '%s' names no macro", item));
+      if (fault_op[index] >= 0)
+        fail($sformatf("+mbist_fault names two faults in %s", macro));
+      // Stuck-at faults sit on row 0 bit 5: M1 reads the row first (r0) and
+      // M2 next (r1). The coupling fault pulls row 2046 bit 1 low when row
+      // 2047 bit 1 falls, which shows only in M4, where row 2047 is written
+      // 0 just before row 2046 is read. The bridge ANDs bits 0 and 1 of row
+      // 0, which the checkerboard's M1 sees first.
+      case (kind)
+        "sa1":    fault_op[index] = MBIST_ROWS;
+        "sa0":    fault_op[index] = 3 * MBIST_ROWS;
+        "cf":     fault_op[index] = 7 * MBIST_ROWS + 2;
+        "bridge": fault_op[index] = 11 * MBIST_ROWS;
+        default:  fail($sformatf("+mbist_fault item '%s' names no fault class", item));
+      endcase
+      fault_kind[index] = kind;
+    end
+  endtask
+
+  // Reads fall in turn just before and just after each detection edge, and
+  // each is checked whole, so every FAIL bit must rise exactly at its own
+  // macro's detection and no other bit with it. With +mbist_restart the test
+  // runs to its end, and a second start must clear DONE and FAIL.
+  task automatic test_mbist_faults();
+    longint detect [0:MBIST_MACROS-1];
+    longint next;
+    longint last;
+    longint from;
+
+    read_fault_list();
+    sink_mode = SINK_READY;
+    scramble_idle = 0;
+    phase = "memory test with faults";
+    ahb_expect(ADDR_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST before the test");
+    mbist_start_timed();
+    for (int m = 0; m < MBIST_MACROS; m++) begin
+      detect[m] = fault_op[m] >= 0 ? mbist_start + 2 * fault_op[m] + 5 : -1;
+      if (fault_op[m] >= 0)
+        $display("fault %s in macro %0d: FAIL bit %0d due at E%0d", fault_kind[m], m, MBIST_FAIL_LSB + m,
+                 detect[m] - mbist_start);
+    end
+
+    from = 0;
+    forever begin
+      next = -1;
+      last = -1;
+      for (int m = 0; m < MBIST_MACROS; m++) begin
+        if (detect[m] >= from && (next < 0 || detect[m] < next))
+          next = detect[m];
+        if (detect[m] > last)
+          last = detect[m];
+      end
+      if (last < 0)
+        fail("+mbist_fault names no fault");
+      if (next < 0)
+        break;
+      mbist_timed_check(next - 40, 32'h0, "before a detection");
+      mbist_timed_check(next + 1, 32'h0, "after a detection");
+      from = next + 1;
+    end
+
+    if (!$test$plusargs("mbist_restart"))
+      return;
+    phase = "end of the memory test with faults";
+    while (clk_cycles < mbist_start + MBIST_CYCLES - 300)
+      @(posedge clk);
+    mbist_timed_check(mbist_start + MBIST_CYCLES + 1, 32'h0, "after the end");
+    mbist_wait_end();
+
+    phase = "second memory test with faults";
+    mbist_start_timed();
+    mbist_timed_check(0, 32'h0, "after the second start");
+  endtask
+
+  // Tests chained in one run start each from a compute reset
+  task automatic between_tests();
+    phase = "compute reset between tests";
+    quiet_compute_reset(ADDR_CTRL);
+    check_waits = 1;
+    stream_abort = 0;
+    sent_count = 0;
+    stall_edges = 0;
+    ctrl_now = 8'(CTRL_RESET);
+    gap_after_index = -1;
+    gap_after_length = 0;
+    reset_asserted = 0;
+    resets_swept = 0;
+    live_compare = 0;
+    sink_mode = SINK_READY;
+    reset_receiver();
   endtask
 
   // Each test runs in a process of its own, which keeps every compiled
@@ -2402,9 +2997,45 @@
     test_finished = 1;
   end
 
+  initial begin
+    wait (test_started && test_number == 11);
+    test_mbist();
+    test_finished = 1;
+  end
+
+  initial begin
+    wait (test_started && test_number == 12);
+    test_mbist_faults();
+    test_finished = 1;
+  end
+
+  function automatic void find_test(input string name, output int number, output longint limit);
+    case (name)
+      "smoke":         begin number = 0; limit = 150000; end
+      "workload":      begin number = 1; limit = 110000; end
+      "partial":       begin number = 2; limit = 110000; end
+      "idle":          begin number = 3; limit = 30000; end
+      "latency8k":     begin number = 4; limit = 60000; end
+      "backpressure":  begin number = 5; limit = 300000; end
+      "framing":       begin number = 6; limit = 250000; end
+      "registers":     begin number = 7; limit = 250000; end
+      "compute_reset": begin number = 8; limit = 250000; end
+      "fabric_reset":  begin number = 9; limit = 210000; end
+      "ring_full":     begin number = 10; limit = 120000; end
+      "mbist":         begin number = 11; limit = 200000; end
+      "mbist_faults":  begin number = 12; limit = 200000; end
+      default:         begin number = -1; limit = 0; end
+    endcase
+  endfunction
+
   // Main sequence
   initial begin
     reg [31:0] id;
+    string     names [$];
+    int        numbers [$];
+    int        start;
+    int        number;
+    longint    limit;
 
     // rst_n is high for the first 0.1 ns, so that it falls with an edge also
     // in a two-state simulator that starts every register at a random value.
@@ -2471,26 +3102,30 @@
     resets_swept = 0;
     q_value = 3;
     slots = 6;
+    for (int m = 0; m < MBIST_MACROS; m++)
+      fault_op[m] = -1;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     if (test_name == "")
       fail("no +test=NAME given");
 
-    case (test_name)
-      "smoke":         begin test_number = 0; watchdog_cycles = 150000; end
-      "workload":      begin test_number = 1; watchdog_cycles = 110000; end
-      "partial":       begin test_number = 2; watchdog_cycles = 110000; end
-      "idle":          begin test_number = 3; watchdog_cycles = 30000; end
-      "latency8k":     begin test_number = 4; watchdog_cycles = 60000; end
-      "backpressure":  begin test_number = 5; watchdog_cycles = 300000; end
-      "framing":       begin test_number = 6; watchdog_cycles = 250000; end
-      "registers":     begin test_number = 7; watchdog_cycles = 150000; end
-      "compute_reset": begin test_number = 8; watchdog_cycles = 150000; end
-      "fabric_reset":  begin test_number = 9; watchdog_cycles = 60000; end
-      "ring_full":     begin test_number = 10; watchdog_cycles = 120000; end
-      default:         fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Tests chained with + run in turn, with a compute reset between them
+    start = 0;
+    watchdog_cycles = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == "+") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+        find_test(names[names.size() - 1], number, limit);
+        if (number < 0)
+          fail($sformatf("unknown test %s", names[names.size() - 1]));
+        foreach (numbers[j])
+          if (numbers[j] == number)
+            fail($sformatf("test %s named twice", names[names.size() - 1]));
+        numbers.push_back(number);
+        watchdog_cycles += limit;
+      end
     read_q();
 
     // Both resets, released apart and off the clock edges
@@ -2511,8 +3146,15 @@
     if (id[3:0] != 4'(q_value))
       fail($sformatf("ID[3:0] reads %0d, the cases are for Q = %0d", id[3:0], q_value));
 
-    test_started = 1;
-    wait (test_finished);
+    foreach (numbers[i]) begin
+      if (i > 0)
+        between_tests();
+      test_number = numbers[i];
+      test_finished = 0;
+      test_started = 1;
+      wait (test_finished);
+      test_started = 0;
+    end
 
     $display("%s: %0d results checked in %0d clk cycles", test_name, recv_count, clk_cycles);
     $display("BENCH PASS");
