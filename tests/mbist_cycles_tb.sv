`timescale 1ns/1ps
// Memory BIST cycles: a start in an idle block, the cycles with si_ready low
// (81,923 by the spec), every access at the six macros' pins against March C-
// at edges E2, E4, ..., the MBIST status after the test, a start while a test
// runs, and with +fault a stuck bit of ring 2 that must set FAIL bit 6. Built
// with Verilator on the files of eco/release_4_0/design.json and the kit
// models, top module mbist_n_tb, run from the repository root.
module mbist_n_tb;
  reg clk = 0, hclk = 0, rst_n = 0, hresetn = 0;
  always #4.375 clk = ~clk;
  always #10.41665 hclk = ~hclk;
  reg hsel = 0, hwrite = 0; reg [11:0] haddr = 0; reg [1:0] htrans = 0; reg [31:0] hwdata = 0;
  wire hreadyout, hresp; wire [31:0] hrdata; wire si_ready, so_valid;
  wire [13:0] so_i, so_q; wire [11:0] so_csi; wire so_start, so_last; wire [8:0] scan_out;
  integer fault = 0;
  naivasha_ici dut (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .si_valid(1'b0), .si_ready(si_ready), .si_data(64'd0), .si_start(1'b0), .si_last(1'b0),
    .so_valid(so_valid), .so_ready(1'b1), .so_i(so_i), .so_q(so_q), .so_csi(so_csi), .so_start(so_start), .so_last(so_last),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(3'd2), .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout), .ahb_hreadyout(hreadyout), .ahb_hrdata(hrdata), .ahb_hresp(hresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  task ahb(input wr, input [11:0] a, input [31:0] d, output [31:0] q);
    @(posedge hclk); #1 hsel = 1; htrans = 2'b10; hwrite = wr; haddr = a;
    @(posedge hclk); while (!hreadyout) @(posedge hclk);
    #1 hsel = 0; htrans = 0; hwdata = d;
    @(posedge hclk); while (!hreadyout) @(posedge hclk);
    q = hrdata;
  endtask

  // Reference March C-: op k of 40,960 -> write, row, value
  function automatic void ref_op(input int k, output bit w, output int row, output bit v, output bit bg);
    int e, r, o, kk;
    bg = k >= 20480; kk = k % 20480;
    if (kk < 2048) begin e = 0; r = kk; o = 0; end
    else if (kk < 2048 + 4*4096) begin e = 1 + (kk - 2048) / 4096; r = ((kk - 2048) % 4096) / 2; o = (kk - 2048) % 2; end
    else begin e = 5; r = kk - 2048 - 4*4096; o = 0; end
    w = (e == 0) || (o == 1);
    row = (e == 3 || e == 4) ? 2047 - r : r;
    v = (e == 0) ? 0 : (e == 5) ? 0 : (o == 0 ? (e == 2 || e == 4) : !(e == 2 || e == 4));
  endfunction
  function automatic [63:0] word(input bit bg, input int row, input bit v);
    for (int b = 0; b < 64; b++) word[b] = bg ? ((b + row + v) % 2) : v;
  endfunction

  int edge_count = -1, ops [6], last_edge [6], errors = 0, low = 0;
  bit counting = 0;
  wire [5:0] en = {dut.u_pass_sequencer.u_dec.enable, dut.u_ring.u_ring4.enable, dut.u_ring.u_ring3.enable,
                   dut.u_ring.u_ring2.enable, dut.u_ring.u_ring1.enable, dut.u_ring.u_ring0.enable};
  wire [5:0] we = {dut.u_pass_sequencer.u_dec.write, dut.u_ring.u_ring4.write, dut.u_ring.u_ring3.write,
                   dut.u_ring.u_ring2.write, dut.u_ring.u_ring1.write, dut.u_ring.u_ring0.write};
  wire [10:0] ad [6];
  wire [63:0] wd [6];
  assign ad[0] = dut.u_ring.u_ring0.addr; assign wd[0] = dut.u_ring.u_ring0.wdata;
  assign ad[1] = dut.u_ring.u_ring1.addr; assign wd[1] = dut.u_ring.u_ring1.wdata;
  assign ad[2] = dut.u_ring.u_ring2.addr; assign wd[2] = dut.u_ring.u_ring2.wdata;
  assign ad[3] = dut.u_ring.u_ring3.addr; assign wd[3] = dut.u_ring.u_ring3.wdata;
  assign ad[4] = dut.u_ring.u_ring4.addr; assign wd[4] = dut.u_ring.u_ring4.wdata;
  assign ad[5] = dut.u_pass_sequencer.u_dec.addr; assign wd[5] = dut.u_pass_sequencer.u_dec.wdata;

  always @(posedge clk) begin
    if (counting) begin
      edge_count++;
      if (!si_ready) low++;
      for (int m = 0; m < 6; m++) if (en[m]) begin
        bit w, v, bg; int row;
        ref_op(ops[m], w, row, v, bg);
        if (edge_count != 2 * (ops[m] + 1) || w != we[m] || row != ad[m] || (w && wd[m] !== word(bg, row, v))) begin
          errors++;
          if (errors < 10) $display("macro %0d op %0d at edge E%0d: write %0d row %0d, expected E%0d write %0d row %0d",
                                    m, ops[m], edge_count, we[m], ad[m], 2 * (ops[m] + 1), w, row);
        end
        ops[m]++;
      end
    end
  end

  reg [31:0] q;
  initial begin
    if ($test$plusargs("fault")) fault = 1;
    #100 rst_n = 1; hresetn = 1;
    repeat (50) @(posedge clk);
    ahb(0, 12'h000, 0, q); $display("ID 0x%08x", q);
    ahb(0, 12'h01C, 0, q); $display("MBIST before 0x%08x", q);
    if (fault) force dut.u_ring.u_ring2.rdata[5] = 1'b0;
    // si_ready falls after E0; E0 is the edge that ends the write's cycle
    fork
      ahb(1, 12'h01C, 32'h1, q);
      begin @(negedge si_ready); counting = 1; edge_count = 0; end
    join
    wait (si_ready === 1'b1);
    @(posedge clk); counting = 0;
    ahb(0, 12'h01C, 0, q);
    $display("si_ready low for %0d cycles, E%0d seen last, MBIST 0x%08x, ops %0d %0d %0d %0d %0d %0d, %0d access errors",
             low, edge_count, q, ops[0], ops[1], ops[2], ops[3], ops[4], ops[5], errors);
    ahb(1, 12'h01C, 32'h1, q);  // a start while idle again is taken
    repeat (10) @(posedge clk);
    ahb(0, 12'h008, 0, q); $display("STATUS during a second test 0x%08x", q);
    ahb(1, 12'h01C, 32'h1, q);  // refused while running
    ahb(0, 12'h01C, 0, q); $display("MBIST after a start while running 0x%08x", q);
    $finish;
  end
endmodule
