// Closing rules of the root and input stage clock gates, checked beside the top-level testbench
`timescale 1ns/1ps

module clock_gate_rules (
  input       clk,
  input       hclk,
  input       rst_n,
  input       hresetn,
  input       si_valid,
  input       si_ready,
  input       si_start,
  input       si_last,
  input       so_valid,
  input       so_ready,
  input        ahb_hsel,
  input [1:0]  ahb_htrans,
  input [11:0] ahb_haddr,
  input        ahb_hwrite,
  input [31:0] ahb_hwdata,
  input        ahb_hreadyout,
  input        ahb_hresp
);

  // Edges each gate may still pass
  localparam int ROOT_AFTER_STREAM   = 3;
  localparam int ROOT_AFTER_ACCESS   = 4;
  localparam int ROOT_AFTER_RESET    = 4;
  localparam int INPUT_AFTER_CARRIER = 8;
  localparam int INPUT_AFTER_RESET   = 3;
  localparam int SYMBOL_LIMIT        = 8192;

  // Memory BIST part (+gate_rules_mbist): a test taken at edge E0 ends at
  // E0 + 81,923, and the root gate's enable holds two edges after it.
  localparam int MBIST_TEST_EDGES    = 81923;
  localparam int ROOT_AFTER_TEST     = 2;
  localparam bit [11:0] MBIST_ADDR   = 12'h01C;
  bit mbist_part = 1'b0;
  initial mbist_part = $test$plusargs("gate_rules_mbist");

  // Set by clock_gate_monitor
  int root_gates_found = 0;
  int input_gates_found = 0;
  bit root_gate_pulse = 1'b0;
  bit input_gate_pulse = 1'b0;

  // Symbols and results held, from the framing rules
  bit     symbol_open = 1'b0;
  int     symbol_carriers = 0;
  longint kept_carriers = 0;
  longint results = 0;
  int     starts = 0;
  int     release_edges = 0;
  longint quiet_root_edges = 0;
  longint quiet_edges = 0;

  // Rising clk edges and what the gates saw at them
  bit      armed = 1'b0;
  int      reset_edges = 0;
  longint  edge_count = 0;
  bit      reset_at_edge = 1'b1;
  bit      access_at_edge = 1'b0;
  bit      quiet_at_edge = 1'b0;
  bit      si_valid_at_edge = 1'b0;
  longint  root_open_until = 0;
  longint  input_open_until = 0;

  // Register accesses on hclk
  bit      access_open = 1'b0;
  bit      access_end_pending = 1'b0;
  realtime access_end_time = 0.0;
  bit      start_phase = 1'b0;
  bit      start_cut = 1'b0;
  bit      start_error = 1'b0;

  // Memory tests, seen at the ports
  bit      start_at_edge = 1'b0;
  bit      take_possible = 1'b0;
  bit      test_by_write = 1'b0;
  longint  test_end_edge = 0;
  longint  input_test_edge = -1;
  int      tests_taken = 0;
  int      tests_ended = 0;

  function automatic longint later(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  task automatic fail(input string message);
    $display("[%0.3f ns] clock gate rules, clk edge %0d: %s", $realtime, edge_count, message);
    $fatal(1, "BENCH FAIL: clock gate rules: %s", message);
  endtask

  always @(posedge clk) begin
    edge_count++;
    reset_at_edge = !rst_n;
    si_valid_at_edge = si_valid;
    if (!rst_n) begin
      reset_edges++;
      symbol_open = 0;
      symbol_carriers = 0;
      kept_carriers = 0;
      results = 0;
      starts = 0;
      release_edges = 0;
      test_end_edge = 0;
      test_by_write = 0;
      root_open_until = edge_count + ROOT_AFTER_RESET;
      input_open_until = edge_count + INPUT_AFTER_RESET;
    end else begin
      if (so_valid && so_ready) begin
        results++;
        root_open_until = later(root_open_until, edge_count + ROOT_AFTER_STREAM);
      end
      if (si_valid)
        root_open_until = later(root_open_until, edge_count + ROOT_AFTER_STREAM);
      if (si_valid && si_ready) begin
        input_open_until = later(input_open_until, edge_count + INPUT_AFTER_CARRIER);
        if (si_start) begin
          starts++;
          kept_carriers++;
          symbol_carriers = 1;
          symbol_open = !si_last;
        end else if (symbol_open) begin
          kept_carriers++;
          symbol_carriers++;
          if (si_last || symbol_carriers == SYMBOL_LIMIT)
            symbol_open = 0;
        end
      end
    end
    quiet_at_edge = !symbol_open && results >= kept_carriers;

    // A start taken at the last edge has dropped si_ready by this one
    // Nothing else drops si_ready in a quiet block out of reset, whose queue, ring and records are empty.
    if (take_possible && !si_ready && rst_n) begin
      test_end_edge = edge_count - 1 + MBIST_TEST_EDGES;
      test_by_write = 1;
      tests_taken++;
    end
    if (test_end_edge != 0) begin
      if (si_ready || edge_count > test_end_edge) begin
        test_end_edge = 0;
      end else begin
        root_open_until = later(root_open_until, edge_count + ROOT_AFTER_TEST);
        if (edge_count == test_end_edge) begin
          input_test_edge = edge_count;
          tests_ended++;
        end
      end
    end
    start_at_edge = start_phase && access_open && ahb_hwdata[0];
    take_possible = mbist_part && start_at_edge && si_ready && rst_n && quiet_at_edge && !si_valid;

    // An access that ends at this very edge still counts as open. The first
    // clk edge after its end is the first of those the root gate may keep.
    access_at_edge = access_open || access_end_pending;
    if (access_end_pending && $realtime > access_end_time) begin
      access_end_pending = 0;
      root_open_until = later(root_open_until, edge_count + ROOT_AFTER_ACCESS - 1);

      // A test taken by a write answered with ERROR has no allowance
      if (start_error && test_by_write) begin
        test_end_edge = 0;
        tests_taken--;
      end
      start_error = 0;
      test_by_write = 0;
    end
  end

  // An access is open from its address phase to the hclk edge that ends its
  // data phase. A fabric reset holds it open, because a request cut by the
  // reset still crosses.
  always @(posedge hclk) begin
    // A write cut by a fabric reset gets no response of its own.
    if (!hresetn) begin
      access_open = 1;
      start_cut = 1;
    end else if (ahb_hreadyout) begin
      if (access_open) begin
        access_open = 0;
        access_end_pending = 1;
        access_end_time = $realtime;
        start_error = start_phase && !start_cut && ahb_hresp;
      end
      start_phase = 0;
      start_cut = 0;
      if (ahb_hsel && ahb_htrans[1]) begin
        access_open = 1;
        start_phase = ahb_hwrite && ahb_haddr == MBIST_ADDR;
      end
    end
  end

  // The monitors flag gate edges at the rising clk edge, judged here half a
  // cycle later. Nothing is judged before the reset has acted, because the
  // netlist runs start from random flop values.
  always @(negedge clk) begin
    if (!armed && reset_edges >= 2) begin
      armed = 1;
      if (root_gates_found != 1 || input_gates_found != 1)
        fail($sformatf("found %0d root gates and %0d input stage gates, expected one of each",
                       root_gates_found, input_gates_found));
    end
    if (armed && quiet_at_edge && !access_at_edge && !reset_at_edge) begin
      quiet_edges++;
      quiet_root_edges += root_gate_pulse;
    end
    if (armed && root_gate_pulse && quiet_at_edge && !access_at_edge && !reset_at_edge &&
        edge_count > root_open_until)
      fail($sformatf("root gate passed a clk edge %0d edges after the last one the rules allow",
                     edge_count - root_open_until));
    if (armed && input_gate_pulse && !reset_at_edge && !si_valid_at_edge && edge_count > input_open_until &&
        edge_count != input_test_edge) begin
      release_edges++;
      if (release_edges > starts)
        fail($sformatf("input stage clocked %0d times without si_valid or a recent carrier, for %0d symbols and %0d tests started",
                       release_edges, starts, tests_taken));
    end
    root_gate_pulse = 0;
    input_gate_pulse = 0;
  end

  final
    if (mbist_part)
      $display("clock gate rules: root gate open at %0d of %0d quiet clk edges, input stage clocked %0d times for %0d symbols, %0d memory tests taken and %0d ended",
               quiet_root_edges, quiet_edges, release_edges, starts, tests_taken, tests_ended);
    else
      $display("clock gate rules: root gate open at %0d of %0d quiet clk edges, input stage clocked %0d times for %0d symbols",
               quiet_root_edges, quiet_edges, release_edges, starts);

endmodule

// Bound into every sg13g2_slgcp_1, in the RTL and in every netlist, whose
// instance names keep u_gate_compute and u_gate_input
module clock_gate_monitor (
  input GCLK
);

  int role;

  function automatic bit path_has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  initial begin
    role = 0;
    if (path_has($sformatf("%m"), "u_gate_compute")) begin
      role = 1;
      naivasha_ici_tb.gate_rules.root_gates_found++;
    end else if (path_has($sformatf("%m"), "u_gate_input")) begin
      role = 2;
      naivasha_ici_tb.gate_rules.input_gates_found++;
    end
  end

  always @(posedge GCLK)
    if (role == 1)
      naivasha_ici_tb.gate_rules.root_gate_pulse = 1'b1;
    else if (role == 2)
      naivasha_ici_tb.gate_rules.input_gate_pulse = 1'b1;

endmodule

bind naivasha_ici_tb clock_gate_rules gate_rules (
  .clk           (clk),
  .hclk          (hclk),
  .rst_n         (rst_n),
  .hresetn       (hresetn),
  .si_valid      (si_valid),
  .si_ready      (si_ready),
  .si_start      (si_start),
  .si_last       (si_last),
  .so_valid      (so_valid),
  .so_ready      (so_ready),
  .ahb_hsel      (ahb_hsel),
  .ahb_htrans    (ahb_htrans),
  .ahb_haddr     (ahb_haddr),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp)
);

bind sg13g2_slgcp_1 clock_gate_monitor gate_monitor (.GCLK(GCLK));
