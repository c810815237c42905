// Scan shift of every chain of the stitched netlist, in four states
//
// Shown failing on a bad input: a copy of the netlist in which the SCE pin of
// the 301st flop from scan_out in chain 4 was tied to 1'b0. That flop takes
// its functional input instead of the chain, and chain 4 showed 521 wrong
// bits.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 16;
  localparam int REPORT_LIMIT = 5;

  // Both clocks run together at the shift period.
  reg clk;
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  reg  [8:0] scan_in;
  wire [8:0] scan_out;
  wire       si_ready;
  wire       so_valid;
  wire [13:0] so_i;
  wire [13:0] so_q;
  wire [11:0] so_csi;
  wire       so_start;
  wire       so_last;
  wire       ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire       ahb_hresp;

  naivasha_ici dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .si_valid      (1'b0),
    .si_ready      (si_ready),
    .si_data       (64'd0),
    .si_start      (1'b0),
    .si_last       (1'b0),
    .so_valid      (so_valid),
    .so_ready      (1'b0),
    .so_i          (so_i),
    .so_q          (so_q),
    .so_csi        (so_csi),
    .so_start      (so_start),
    .so_last       (so_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int segment;
  int shifts;
  int checked [CHAINS];
  int errors [CHAINS];

  // Pattern: alternating bits, then a single one in zeros, then a
  // pseudo-random run, each segment longer than the longest chain. The
  // chains get the alternating bits in opposite phases.
  bit bits [CHAINS][];

  task automatic make_pattern(input int chain);
    reg [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 977);
    bits[chain] = new[shifts];
    for (int step = 0; step < shifts; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (step < segment)
        bits[chain][step] = 1'((step + chain) % 2);
      else if (step < 2 * segment)
        bits[chain][step] = step == segment + chain;
      else
        bits[chain][step] = lfsr[0];
    end
  endtask

  initial begin
    bit failed;
    reg expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d (+chain%0d=N)", c, c);
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d (+invert%0d=0 or 1)", c, c);
      checked[c] = 0;
      errors[c] = 0;
    end
    longest = 0;
    foreach (length[c])
      longest = length[c] > longest ? length[c] : longest;
    segment = longest + MARGIN;
    shifts = 3 * segment;
    for (int c = 0; c < CHAINS; c++)
      make_pattern(c);

    // Step n starts after n rising edges. The output of chain c then holds
    // the bit shifted in at step n - length[c].
    scan_in = 9'd0;
    for (int n = 0; n < shifts + longest; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && n - length[c] < shifts) begin
          expected = bits[c][n - length[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= REPORT_LIMIT)
              $display("chain %0d, shift %0d: scan_out is %b, expected %b", c, n, scan_out[c], expected);
          end
        end
        scan_in[c] = n < shifts ? bits[c][n] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong or unknown", c, length[c], checked[c], errors[c]);
      failed |= errors[c] != 0;
    end
    if (failed)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
