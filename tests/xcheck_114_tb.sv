// Control outputs of the netlist after each reset, from an all-X start, and a
// clock edge at every flop once the gates are held open
//
// Shown failing on a bad input: a copy of the netlist in which the RESET_B pin
// of u_output_stage.count[0] was tied to 1'b1. so_valid then stayed unknown
// after every compute reset, also in the run that starts with the compute
// reset, which passes on the real netlist.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 8.75;
  localparam real HCLK_PERIOD = 20.8333;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  AHB_SETTLE = 5;
  localparam int  WAIT_LIMIT = 40;
  localparam int  REPORT_LIMIT = 5;
  localparam int  SWEEP_CYCLES = 4;
  localparam string SPARE_PATTERN = "spare_*";

  reg clk;
  reg hclk;
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end
  initial begin
    hclk = 1'b0;
    #3.71;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  reg         rst_n;
  reg         hresetn;
  reg         ahb_hsel;
  reg  [11:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  reg         scan_en;
  wire        si_ready;
  wire        so_valid;
  wire [13:0] so_i;
  wire [13:0] so_q;
  wire [11:0] so_csi;
  wire        so_start;
  wire        so_last;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire [8:0]  scan_out;

  // One slave on the bus, as in the top-level bench
  naivasha_ici dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .si_valid      (1'b0),
    .si_ready      (si_ready),
    .si_data       (64'd0),
    .si_start      (1'b0),
    .si_last       (1'b0),
    .so_valid      (so_valid),
    .so_ready      (1'b1),
    .so_i          (so_i),
    .so_q          (so_q),
    .so_csi        (so_csi),
    .so_start      (so_start),
    .so_last       (so_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Judging starts when a domain's reset has first acted: the compute
  // outputs from the first falling clk edge inside the compute reset, the
  // AHB outputs three hclk cycles after the first fabric reset has ended,
  // which is two edges after hresetn rises. The address-phase record flop
  // has no reset and may give one spurious ERROR after the first fabric
  // reset, which is over by then.
  bit compute_judged;
  bit fabric_judged;
  int fabric_edges;
  bit fabric_released;
  int compute_checks;
  int fabric_checks;
  int unknowns;
  realtime last_unknown;
  bit sweeping;
  // The outputs stay unjudged once the sweep has begun, since the shift
  // moves flops without reset into the state registers.
  bit swept;

  always @(negedge clk) begin
    if (rst_n === 1'b0)
      compute_judged = 1;
    if (compute_judged && !swept) begin
      compute_checks++;
      if ((^{si_ready, so_valid, so_start, so_last}) === 1'bx) begin
        unknowns++;
        last_unknown = $realtime;
        if (unknowns <= REPORT_LIMIT)
          $display("[%0.3f ns] unknown compute output: si_ready %b so_valid %b so_start %b so_last %b",
                   $realtime, si_ready, so_valid, so_start, so_last);
      end
    end
  end

  bit fabric_reset_seen;
  always @(negedge hresetn)
    fabric_reset_seen = 1;
  always @(posedge hresetn)
    if (fabric_reset_seen)
      fabric_released = 1;

  always @(posedge hclk)
    if (fabric_released && !fabric_judged) begin
      fabric_edges++;
      if (fabric_edges >= AHB_SETTLE)
        fabric_judged = 1;
    end

  always @(negedge hclk) begin
    if (fabric_judged && !swept) begin
      fabric_checks++;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknowns++;
        last_unknown = $realtime;
        if (unknowns <= REPORT_LIMIT)
          $display("[%0.3f ns] unknown AHB output: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout,
                   ahb_hresp);
      end
    end
  end

  task automatic compute_reset(input int cycles);
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD * 0.6);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HCLK_PERIOD * 0.6);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  task automatic both_resets(input int cycles);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HCLK_PERIOD * 0.6);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // One read of ID, which must end in either response
  task automatic read_id();
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT)
        $fatal(1, "XCHECK FAIL: the read of ID did not end within %0d hclk cycles", WAIT_LIMIT);
      @(posedge hclk);
    end
    $display("[%0.3f ns] read of ID ended with %s after %0d wait states", $realtime, ahb_hresp ? "ERROR" : "OKAY", waits);
    repeat (4) @(posedge hclk);
  endtask

  // Clock sweep
  // scan_en opens every clock gate through its SCE pin, so the clock pin of
  // every flop must then rise from 0 to 1. The outputs are no longer judged, as
  // the flops shift. Unused spare flops are left out by name. They hang on
  // clk_active held in reset by their own tie and drive nothing, so no
  // output can see them. Spare flops in use come as +used_spares=NAME,NAME
  // and are judged as any other flop.
  event judge_flops;
  int flops_clocked;
  int flops_unclocked;
  int spare_flops;
  string first_unclocked;

  string used_spares;

  function automatic bit is_unused_spare(string name);
    string prefix = SPARE_PATTERN;
    string list = {",", used_spares, ","};
    string item = {",", name, ","};
    prefix = prefix.substr(0, prefix.len() - 2);
    if (name.len() < prefix.len() || name.substr(0, prefix.len() - 1) != prefix)
      return 0;
    for (int i = 0; i + item.len() <= list.len(); i++)
      if (list.substr(i, i + item.len() - 1) == item)
        return 0;
    return 1;
  endfunction

  function automatic void count_flop(string path, int rises);
    string top = "xcheck_tb.dut.";
    string watch = ".clock_watch";
    string name = path.substr(top.len(), path.len() - watch.len() - 1);
    if (is_unused_spare(name))
      spare_flops++;
    else if (rises == 0) begin
      flops_unclocked++;
      if (flops_unclocked == 1)
        first_unclocked = name;
      if (flops_unclocked <= REPORT_LIMIT)
        $display("flop %s: no rising clock edge in the sweep", name);
    end else
      flops_clocked++;
  endfunction

  task automatic clock_sweep();
    @(negedge hclk);
    sweeping = 1;
    swept = 1;
    scan_en = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge hclk);
    @(negedge hclk);
    sweeping = 0;
    scan_en = 1'b0;
    -> judge_flops;
    #(DRIVE_DELAY);
  endtask

  string first;

  initial begin
    compute_judged = 0;
    fabric_judged = 0;
    fabric_edges = 0;
    fabric_released = 0;
    fabric_reset_seen = 0;
    compute_checks = 0;
    fabric_checks = 0;
    unknowns = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b00;
    scan_en = 1'b0;
    sweeping = 0;
    swept = 0;
    flops_clocked = 0;
    flops_unclocked = 0;
    spare_flops = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (!$value$plusargs("first=%s", first))
      first = "";
    if (!$value$plusargs("used_spares=%s", used_spares))
      used_spares = "";

    // The reset named first acts alone on the X state, or both together.
    case (first)
      "compute": begin
        compute_reset(6);
        fabric_reset(3);
        both_resets(4);
      end
      "fabric": begin
        fabric_reset(3);
        compute_reset(6);
        both_resets(4);
      end
      "both": begin
        both_resets(4);
        compute_reset(6);
        fabric_reset(3);
      end
      default:
        $fatal(1, "XCHECK FAIL: +first=compute, fabric or both");
    endcase
    read_id();
    compute_reset(6);
    read_id();
    fabric_reset(3);
    read_id();
    clock_sweep();

    $display("%s first: %0d compute and %0d AHB samples judged, %0d unknown", first, compute_checks,
             fabric_checks, unknowns);
    if (unknowns != 0)
      $display("%s first: the last unknown sample was at %0.3f ns", first, last_unknown);
    $display("%s first: %0d flops clocked in the sweep, %0d unused spare flops left out (%s, in use: %s)", first,
             flops_clocked, spare_flops, SPARE_PATTERN, used_spares == "" ? "none" : used_spares);
    if (!compute_judged || !fabric_judged || compute_checks == 0 || fabric_checks == 0)
      $fatal(1, "XCHECK FAIL: a domain was never judged");
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL");
    if (flops_clocked == 0)
      $fatal(1, "XCHECK FAIL: no flop was seen in the sweep");
    if (flops_unclocked != 0)
      $fatal(1, "XCHECK FAIL: %0d flops saw no rising clock edge in the sweep, such as %s", flops_unclocked,
             first_unclocked);
    $display("XCHECK PASS");
    $finish;
  end

endmodule

// Clock pin of one flop while the sweep runs
module flop_clock_watch (input CLK);

  int rises = 0;
  reg previous = 1'bx;

  // An edge from or to X does not count.
  always @(CLK) begin
    if (xcheck_tb.sweeping && previous === 1'b0 && CLK === 1'b1)
      rises++;
    previous = CLK;
  end

  always @(xcheck_tb.judge_flops)
    xcheck_tb.count_flop($sformatf("%m"), rises);

endmodule

// Every flop cell of the kit
bind sg13g2_dfrbp_1 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_dfrbp_2 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_dfrbpq_1 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_dfrbpq_2 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_sdfbbp_1 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_sdfrbp_1 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_sdfrbp_2 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_sdfrbpq_1 flop_clock_watch clock_watch (.CLK(CLK));
bind sg13g2_sdfrbpq_2 flop_clock_watch clock_watch (.CLK(CLK));
