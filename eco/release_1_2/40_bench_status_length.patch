--- a/tb/naivasha_ici_tb.sv
+++ b/tb/naivasha_ici_tb.sv
@@ -14,7 +14,7 @@
   localparam [11:0] ADDR_SHADOW      = 12'h020;
   localparam [11:0] ADDR_BANK        = 12'h040;
 
-  localparam [31:0] ID_BASE    = 32'h4943_4910;
+  localparam [31:0] ID_BASE    = 32'h4943_4920;
   localparam [31:0] CTRL_RESET = 32'h0000_0094;
   localparam [31:0] CTRL_MASK  = 32'h0000_00F7;
   localparam [31:0] COEF_MASK  = 32'h0FFF_0FFF;
@@ -282,6 +282,16 @@
   realtime hclk_rise_time = 0.0;
   realtime hclk_rise_period = 0.0;
 
+  // Framing errors of the loaded case
+  int lost_start;
+  int cut_symbol;
+  int cut_first;
+  int cut_carrier;
+
+  // Clock edges for timed accesses
+  realtime clk_rise_time = 0.0;
+  realtime clk_rise_period = 0.0;
+
   // Test processes
   bit test_started = 1'b0;
   int test_number = -1;
@@ -1051,6 +1061,7 @@
       add_check(ADDR_SYMBOLS_OUT, 32'hFFFF, regs_mem[1][31:0], "SYMBOLS_OUT");
       add_check(ADDR_DISCARDED, 32'hFFFF, regs_mem[2][31:0], "DISCARDED");
       add_check(ADDR_STATUS, 32'h1, regs_mem[3][31:0], "STATUS.FRAMING");
+      add_check(ADDR_STATUS, 32'h4, first_cut_symbol() >= 0 ? 32'h4 : 32'h0, "STATUS.LENGTH");
     end
     run_checks();
   endtask
@@ -1212,8 +1223,153 @@
     finish_case(1);
   endtask
 
+  // Framing errors
+
+  // First cut symbol, or -1
+  function automatic int first_cut_symbol();
+    for (int k = 0; k < sym_count; k++)
+      if (symbol_length(k) >= SYMBOL_LIMIT && !in_mem[sym_first[k] + SYMBOL_LIMIT - 1][64])
+        return k;
+    return -1;
+  endfunction
+
+  // Lost last flag and first cut
+  task automatic find_framing_errors();
+    lost_start = -1;
+    for (int k = 1; k < sym_count && lost_start < 0; k++)
+      if (!in_mem[sym_last[k - 1]][64] && symbol_length(k - 1) < SYMBOL_LIMIT)
+        lost_start = sym_first[k];
+    cut_symbol = first_cut_symbol();
+    if (lost_start < 0 || cut_symbol < 0)
+      fail("case must lose a last flag and cut a symbol at its 8,192nd carrier");
+    if (cut_symbol >= out_symbols || out_end[cut_symbol] - out_first(cut_symbol) != SYMBOL_LIMIT)
+      fail("case must hold 8,192 results for its cut symbol");
+    cut_first = sym_first[cut_symbol];
+    cut_carrier = cut_first + SYMBOL_LIMIT - 1;
+  endtask
+
+  // Cut symbol again, with the case's results
+  task automatic expect_cut_symbol();
+    reset_receiver();
+    out_offset = out_first(cut_symbol);
+    exp_limit = SYMBOL_LIMIT;
+    live_compare = 1;
+  endtask
+
+  // clk edge times
+  always @(posedge clk) begin
+    clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  // One round of a sweep against a cut. The cut symbol is sent up to its
+  // 8,191st carrier, and a write of 1 to STATUS.LENGTH or a read of STATUS
+  // goes on the bus. The register file takes it at edge K, the fourth clk
+  // edge after the hclk edge that follows the address phase, and the
+  // 8,192nd carrier is timed so that the cut sets both bits offset cycles
+  // before K. A write leaves LENGTH set if K is no later than the set, and a
+  // read returns the value from before K.
+  task automatic cut_access_round(input bit write, input int offset, inout bit length);
+    realtime   address_time;
+    realtime   raise_time;
+    realtime   edge_before;
+    realtime   k_time;
+    realtime   launch_time;
+    longint    k_cycle;
+    longint    lead;
+    reg [31:0] data;
+    bit        placed;
+    int        tries;
+    string     access;
+
+    if (write)
+      access = "write of 1 to LENGTH";
+    else
+      access = "read of STATUS";
+    phase = $sformatf("%s %0d cycles after a cut", access, offset);
+    expect_cut_symbol();
+    stream_launch(cut_first, cut_carrier - 1, GAP_NONE);
+
+    // Both bits cleared, FRAMING first
+    ahb_write_ok(ADDR_STATUS, 32'h1);
+    ahb_expect(ADDR_STATUS, 32'h5, {29'd0, length, 2'b00}, "STATUS after writing 1 to FRAMING");
+    ahb_write_ok(ADDR_STATUS, 32'h4);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h0, "STATUS after writing 1 to LENGTH");
+    stream_join();
+
+    // An access whose request rises within 1 ns of a clk edge, or whose
+    // carrier would be due before its address phase, ends while no bit is
+    // set, and another one is tried.
+    placed = 0;
+    tries = 0;
+    k_cycle = -1;
+    data = 32'd0;
+    while (!placed) begin
+      tries++;
+      if (tries > 20)
+        fail("no clock phase left room to place the access against the cut");
+
+      // Request rises at A+1
+      repeat (6) @(posedge hclk);
+      ahb_lock();
+      set_request(0, 1'b1, TRANS_NONSEQ, write, 3'd2, ADDR_STATUS, 32'h4);
+      ahb_launch(1, 0);
+      wait (ahb_in_data);
+      address_time = $realtime;
+      raise_time = address_time + hclk_rise_period;
+      edge_before = clk_rise_time + clk_rise_period * $floor((raise_time - clk_rise_time) / clk_rise_period);
+      k_time = edge_before + 4.0 * clk_rise_period;
+      launch_time = k_time - (offset + 3) * clk_rise_period;
+      placed = raise_time - edge_before >= 1.0 && edge_before + clk_rise_period - raise_time >= 1.0 &&
+               launch_time >= address_time + 1.0;
+
+      // Carrier taken two edges after its launch
+      if (placed) begin
+        while ($realtime < k_time - 0.5) begin
+          @(posedge clk);
+          if ($realtime > launch_time - 0.5 && $realtime < launch_time + 0.5)
+            stream_launch(cut_carrier, cut_carrier, GAP_NONE);
+        end
+        k_cycle = clk_cycles;
+      end
+      ahb_join();
+      if (ahb_aborted || rsp_error[0])
+        fail($sformatf("%s did not end OKAY", access));
+      data = rsp_rdata[0];
+      ahb_unlock();
+    end
+    stream_join();
+    if (sent_count != cut_carrier + 1)
+      fail("the 8,192nd carrier was not sent");
+
+    // Outcome
+    lead = k_cycle - (carrier_cycle[cut_carrier] + 1);
+    if (write)
+      length = lead <= 0;
+    else begin
+      if ((data & 32'hFFFF_FFFD) !== (lead > 0 ? 32'h5 : 32'h0))
+        fail($sformatf("%s taken %0d cycles after the cut set its bits returned 0x%08x", access, lead, data));
+      length = 1;
+    end
+    ahb_expect(ADDR_STATUS, 32'h5, {29'd0, length, 2'b01},
+               $sformatf("STATUS after a %s taken %0d cycles after the cut", access, lead));
+    if (lead != longint'(offset))
+      fail($sformatf("%s taken %0d cycles after the cut, planned %0d", access, lead, offset));
+    $display("cut: %s taken %0d cycles after the cut set the bits, in %0d tries, then LENGTH %0d", access, lead,
+             tries, length);
+    wait_results(exp_limit, 40000);
+  endtask
+
+  // The case loses a last flag, then cuts a symbol at its 8,192nd carrier.
+  // A start on the 8,192nd carrier and a symbol of one carrier inside an
+  // open symbol follow, then the sweeps of clears and reads against cuts and
+  // a compute reset with LENGTH set.
   task automatic test_framing();
-    int short_symbol;
+    int        short_symbol;
+    reg [80:0] saved_start;
+    reg [80:0] saved_next;
+    bit        length;
+
     start_case("framing", SINK_MOSTLY, 1);
 
     // The 12-carrier symbol pauses for 100 cycles after its 11th carrier
@@ -1231,16 +1387,82 @@
     gap_after_length = 100;
     if (regs_mem[3][0] !== 1'b1)
       fail("framing case does not set STATUS.FRAMING");
+    find_framing_errors();
+    if (cut_carrier + 1 >= in_count)
+      fail("framing case holds no carrier after its cut");
 
+    // STATUS is read while the stream runs, so that the case keeps its timing.
     phase = "sending";
-    send_range(0, in_count - 1, GAP_NONE);
+    stream_launch(0, in_count - 1, GAP_NONE);
+    wait_sent(lost_start + 1);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h1, "STATUS after a lost last flag");
+    if (sent_count > cut_carrier)
+      fail("STATUS read after the lost last flag ended after the cut");
+    wait_sent(cut_carrier + 1);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h5, "STATUS after the cut at the 8,192nd carrier");
+    stream_join();
     finish_case(1);
 
-    phase = "clearing FRAMING";
+    phase = "clearing FRAMING and LENGTH";
     ahb_write_ok(ADDR_STATUS, 32'h0);
-    ahb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.FRAMING after writing 0");
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h5, "STATUS after writing 0");
+    ahb_write_ok(ADDR_STATUS, 32'h1);
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h4, "STATUS after writing 1 to FRAMING");
+    ahb_write_ok(ADDR_STATUS, 32'h4);
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing 1 to LENGTH");
+
+    // The bench's copy of the case gets a start flag on the 8,192nd carrier
+    // of the cut symbol and both flags on the carrier after it, for a symbol
+    // of 8,191 carriers and two of one. The case holds no results for them,
+    // so only their flags are checked.
+    phase = "start on the 8,192nd carrier";
+    sink_mode = SINK_READY;
+    reset_receiver();
+    live_compare = 0;
+    exp_limit = SYMBOL_LIMIT + 1;
+    saved_start = in_mem[cut_carrier];
+    saved_next = in_mem[cut_carrier + 1];
+    in_mem[cut_carrier][65] = 1'b1;
+    in_mem[cut_carrier + 1][65:64] = 2'b11;
+    send_range(cut_first, cut_carrier, GAP_NONE);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h1, "STATUS after a start on the 8,192nd carrier");
+    ahb_write_ok(ADDR_STATUS, 32'h1);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h0, "STATUS after writing 1 to FRAMING");
+
+    phase = "symbol of one carrier inside an open symbol";
+    send_range(cut_carrier + 1, cut_carrier + 1, GAP_NONE);
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h1, "STATUS after a symbol of one carrier inside an open symbol");
+    in_mem[cut_carrier] = saved_start;
+    in_mem[cut_carrier + 1] = saved_next;
+    wait_results(exp_limit, 40000);
+    repeat (200) @(posedge clk);
+    if (recv_count != exp_limit)
+      fail($sformatf("%0d results of the three symbols, expected %0d", recv_count, exp_limit));
+    // Flags of the three symbols
+    for (int i = 0; i < exp_limit; i++)
+      if (recv_mem[i][41:40] !== {i == 0 || i >= SYMBOL_LIMIT - 1, i >= SYMBOL_LIMIT - 2})
+        fail($sformatf("result %0d of the three symbols has start %0d and last %0d", i, recv_mem[i][41],
+                       recv_mem[i][40]));
     ahb_write_ok(ADDR_STATUS, 32'h1);
-    ahb_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after writing 1 to FRAMING");
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the three symbols");
+
+    // Clears, then reads
+    length = 0;
+    for (int offset = 2; offset >= -2; offset--)
+      cut_access_round(1'b1, offset, length);
+    for (int offset = -1; offset <= 1; offset++)
+      cut_access_round(1'b0, offset, length);
+
+    phase = "compute reset with LENGTH set";
+    repeat (200) @(posedge clk);
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h5, "STATUS before the compute reset");
+    @(posedge clk);
+    #(clk_period * 0.35);
+    rst_n = 1'b0;
+    repeat (6) @(posedge clk);
+    #(clk_period * 0.52);
+    release_compute_reset(ADDR_SYMBOLS_IN, 0);
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the compute reset");
   endtask
 
   // Two 8,192-carrier symbols sent back to back while so_ready is held low
@@ -1324,7 +1546,7 @@
   function automatic void add_model_checks();
     add_check(ADDR_ID, 32'hFFFF_FFFF, ID_BASE + q_value, "ID");
     add_check(ADDR_CTRL, 32'hFFFF_FFFF, model_ctrl, "CTRL");
-    add_check(ADDR_STATUS, 32'h3, 32'h0, "STATUS");
+    add_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS");
     add_check(ADDR_COMMIT, 32'h3, {30'd0, model_commit}, "COMMIT");
     add_check(ADDR_SYMBOLS_IN, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_IN");
     add_check(ADDR_SYMBOLS_OUT, 32'hFFFF_FFFF, 32'd0, "SYMBOLS_OUT");
@@ -1410,6 +1632,7 @@
     ahb_write_ok(ADDR_SYMBOLS_OUT, 32'hFFFF_FFFF);
     ahb_write_ok(ADDR_DISCARDED, 32'hFFFF_FFFF);
     ahb_write_ok(ADDR_STATUS, 32'h2);
+    ahb_write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
     for (int bank = 0; bank < 4; bank++)
       ahb_write_ok(ADDR_BANK + 12'(32 * bank), ~model_bank[8 * bank]);
     check_model();
@@ -1496,6 +1719,7 @@
     check_model();
 
     test_commit();
+    test_status_clear();
   endtask
 
   // A commit during symbol 0 gives one of its candidates, and symbol 1,
@@ -1575,6 +1799,36 @@
     finish_case(1);
   endtask
 
+  // A cut sets FRAMING and LENGTH, and each write to STATUS after it is
+  // checked against the model
+  task automatic test_status_clear();
+    reg [31:0] writes [0:4];
+    reg [31:0] status;
+
+    phase = "cut for the STATUS writes";
+    load_case("framing");
+    find_framing_errors();
+    load_banks(0);
+    sink_mode = SINK_READY;
+    ahb_expect(ADDR_STATUS, 32'h5, 32'h0, "STATUS before the cut");
+    expect_cut_symbol();
+    send_range(cut_first, cut_carrier, GAP_NONE);
+    wait_results(exp_limit, 40000);
+    repeat (200) @(posedge clk);
+
+    phase = "STATUS writes after a cut";
+    status = 32'h5;
+    ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, status, "STATUS after a cut at the 8,192nd carrier");
+
+    // Writes against the model
+    writes = '{32'h0, 32'h2, 32'hFFFF_FFFA, 32'h4, 32'h1};
+    foreach (writes[i]) begin
+      ahb_write_ok(ADDR_STATUS, writes[i]);
+      status = status & ~writes[i];
+      ahb_expect(ADDR_STATUS, 32'hFFFF_FFFF, status, $sformatf("STATUS after writing 0x%08x", writes[i]));
+    end
+  endtask
+
   // The hclk count at the second clk edge after rst_n rises, where the
   // compute domain leaves its reset
   always @(posedge rst_n) begin
