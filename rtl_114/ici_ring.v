// The ring holds 10,240 carrier words in five SRAMs, ring index i in macro
// i mod 5 at row i div 5. A macro takes at most one access every other cycle:
// the engine's read named at stage 0 or the writer's queue head, which waits
// while its macro is read now or was accessed in the last cycle. The word read
// is registered at its macro two edges after the access, merged by an AND-OR
// bus per side (macros 0 to 2 west, 3 and 4 east) and registered again at the
// engine as rd_data, five edges after the request.
module ici_ring (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         rd_valid,
    input  [2:0]  rd_macro,
    input  [10:0] rd_row,
    output [63:0] rd_data,
    input         wr_valid,
    input  [2:0]  wr_macro,
    input  [10:0] wr_row,
    input  [63:0] wr_data,
    output        wr_accept
);

    // Access requests for edge 1
    wire [4:0] read_hit;
    wire [4:0] write_hit;
    wire [4:0] load;
    wire [4:0] access;
    wire [4:0] write_target;
    wire [4:0] write_held = read_hit | access;

    // The queue head waits while its macro is read now or was accessed in the
    // last cycle, and the sequencer holds back a read of the macro written
    // now, so that no macro is clocked at two consecutive edges.
    assign wr_accept = wr_valid & ~|(write_held & write_target);

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_request
            localparam [2:0] MACRO = m;

            assign read_hit[m] = rd_valid & (rd_macro == MACRO);
            assign write_target[m] = (wr_macro == MACRO);
            assign write_hit[m] = wr_accept & write_target[m];
            assign load[m] = read_hit[m] | write_hit[m];
        end
    endgenerate

    // Trunk beyond the engine, one gate per half
    // A half's clock runs while any of its macros has a request or an access
    // in its pipeline, so every flag below gets the edge that clears it.
    wire [4:0] read_stage2;
    wire [4:0] read_stage3;
    wire [4:0] read_stage4;
    wire [4:0] ring_write;
    wire [4:0] macro_enable = load | access | read_stage2 | read_stage3 | read_stage4;
    wire west_clk;
    wire east_clk;

    ici_clock_gate u_gate_west (
        .clk         (clk),
        .enable      (|macro_enable[2:0]),
        .test_enable (scan_en),
        .gclk        (west_clk)
    );

    ici_clock_gate u_gate_east (
        .clk         (clk),
        .enable      (|macro_enable[4:3]),
        .test_enable (scan_en),
        .gclk        (east_clk)
    );

    // Clocks and access flags per macro
    // The SRAM clock gate hangs straight off the half trunk. The interface
    // registers sit one gate further down, behind the macro gate and their
    // own gate, so the SRAM clock arrives first and covers the macro's input
    // hold time. The read data register takes the word at the second edge
    // after the access, because the macro's clock-to-output is longer than
    // a cycle. The macro is never clocked at the edge in between, so its
    // outputs hold and the path is a two-cycle one.
    wire [4:0] half_clk = {east_clk, east_clk, west_clk, west_clk, west_clk};
    wire [4:0] sram_clk;
    wire [4:0] address_clk;
    wire [4:0] wdata_clk;
    wire [4:0] rdata_clk;

    generate
        for (m = 0; m < 5; m = m + 1) begin : g_macro
            wire macro_clk;
            reg  access_flag;
            reg  read_flag2;
            reg  read_flag3;
            reg  read_flag4;

            ici_clock_gate u_gate_sram (
                .clk         (half_clk[m]),
                .enable      (access[m]),
                .test_enable (scan_en),
                .gclk        (sram_clk[m])
            );

            ici_clock_gate u_gate_macro (
                .clk         (half_clk[m]),
                .enable      (macro_enable[m]),
                .test_enable (scan_en),
                .gclk        (macro_clk)
            );

            ici_clock_gate u_gate_address (
                .clk         (macro_clk),
                .enable      (load[m]),
                .test_enable (scan_en),
                .gclk        (address_clk[m])
            );

            ici_clock_gate u_gate_wdata (
                .clk         (macro_clk),
                .enable      (write_hit[m]),
                .test_enable (scan_en),
                .gclk        (wdata_clk[m])
            );

            ici_clock_gate u_gate_rdata (
                .clk         (macro_clk),
                .enable      (read_stage3[m]),
                .test_enable (scan_en),
                .gclk        (rdata_clk[m])
            );

            always @(posedge macro_clk or negedge rst_n) begin
                if (!rst_n) begin
                    access_flag <= 1'b0;
                    read_flag2 <= 1'b0;
                    read_flag3 <= 1'b0;
                    read_flag4 <= 1'b0;
                end else begin
                    access_flag <= load[m];
                    read_flag2 <= access_flag & ~ring_write[m];
                    read_flag3 <= read_flag2;
                    read_flag4 <= read_flag3;
                end
            end

            assign access[m] = access_flag;
            assign read_stage2[m] = read_flag2;
            assign read_stage3[m] = read_flag3;
            assign read_stage4[m] = read_flag4;

            // A macro is never clocked at two consecutive edges
            always @(posedge clk) begin
                if (rst_n)
                    assert (!(load[m] & access[m]));
            end
        end
    endgenerate

    // Ring 0 interface registers
    reg        ring0_write;
    reg [10:0] ring0_address;
    reg [63:0] ring0_wdata;
    reg [63:0] ring0_rdata;
    wire [63:0] ring0_dout;

    always @(posedge address_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            ring0_write <= 1'b0;
        end else begin
            ring0_write <= write_hit[0];
        end
    end

    always @(posedge address_clk[0]) begin
        ring0_address <= read_hit[0] ? rd_row : wr_row;
    end

    always @(posedge wdata_clk[0]) begin
        ring0_wdata <= wr_data;
    end

    always @(posedge rdata_clk[0]) begin
        ring0_rdata <= ring0_dout;
    end

    ici_sram_2048x64 u_ring0 (
        .clk    (sram_clk[0]),
        .enable (access[0]),
        .write  (ring0_write),
        .addr   (ring0_address),
        .wdata  (ring0_wdata),
        .rdata  (ring0_dout)
    );

    // Ring 1 interface registers
    reg        ring1_write;
    reg [10:0] ring1_address;
    reg [63:0] ring1_wdata;
    reg [63:0] ring1_rdata;
    wire [63:0] ring1_dout;

    always @(posedge address_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            ring1_write <= 1'b0;
        end else begin
            ring1_write <= write_hit[1];
        end
    end

    always @(posedge address_clk[1]) begin
        ring1_address <= read_hit[1] ? rd_row : wr_row;
    end

    always @(posedge wdata_clk[1]) begin
        ring1_wdata <= wr_data;
    end

    always @(posedge rdata_clk[1]) begin
        ring1_rdata <= ring1_dout;
    end

    ici_sram_2048x64 u_ring1 (
        .clk    (sram_clk[1]),
        .enable (access[1]),
        .write  (ring1_write),
        .addr   (ring1_address),
        .wdata  (ring1_wdata),
        .rdata  (ring1_dout)
    );

    // Ring 2 interface registers
    reg        ring2_write;
    reg [10:0] ring2_address;
    reg [63:0] ring2_wdata;
    reg [63:0] ring2_rdata;
    wire [63:0] ring2_dout;

    always @(posedge address_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            ring2_write <= 1'b0;
        end else begin
            ring2_write <= write_hit[2];
        end
    end

    always @(posedge address_clk[2]) begin
        ring2_address <= read_hit[2] ? rd_row : wr_row;
    end

    always @(posedge wdata_clk[2]) begin
        ring2_wdata <= wr_data;
    end

    always @(posedge rdata_clk[2]) begin
        ring2_rdata <= ring2_dout;
    end

    ici_sram_2048x64 u_ring2 (
        .clk    (sram_clk[2]),
        .enable (access[2]),
        .write  (ring2_write),
        .addr   (ring2_address),
        .wdata  (ring2_wdata),
        .rdata  (ring2_dout)
    );

    // Ring 3 interface registers
    reg        ring3_write;
    reg [10:0] ring3_address;
    reg [63:0] ring3_wdata;
    reg [63:0] ring3_rdata;
    wire [63:0] ring3_dout;

    always @(posedge address_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            ring3_write <= 1'b0;
        end else begin
            ring3_write <= write_hit[3];
        end
    end

    always @(posedge address_clk[3]) begin
        ring3_address <= read_hit[3] ? rd_row : wr_row;
    end

    always @(posedge wdata_clk[3]) begin
        ring3_wdata <= wr_data;
    end

    always @(posedge rdata_clk[3]) begin
        ring3_rdata <= ring3_dout;
    end

    ici_sram_2048x64 u_ring3 (
        .clk    (sram_clk[3]),
        .enable (access[3]),
        .write  (ring3_write),
        .addr   (ring3_address),
        .wdata  (ring3_wdata),
        .rdata  (ring3_dout)
    );

    // Ring 4 interface registers
    reg        ring4_write;
    reg [10:0] ring4_address;
    reg [63:0] ring4_wdata;
    reg [63:0] ring4_rdata;
    wire [63:0] ring4_dout;

    always @(posedge address_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            ring4_write <= 1'b0;
        end else begin
            ring4_write <= write_hit[4];
        end
    end

    always @(posedge address_clk[4]) begin
        ring4_address <= read_hit[4] ? rd_row : wr_row;
    end

    always @(posedge wdata_clk[4]) begin
        ring4_wdata <= wr_data;
    end

    always @(posedge rdata_clk[4]) begin
        ring4_rdata <= ring4_dout;
    end

    ici_sram_2048x64 u_ring4 (
        .clk    (sram_clk[4]),
        .enable (access[4]),
        .write  (ring4_write),
        .addr   (ring4_address),
        .wdata  (ring4_wdata),
        .rdata  (ring4_dout)
    );

    assign ring_write = {ring4_write, ring3_write, ring2_write, ring1_write, ring0_write};

    // Read merge per side
    wire [63:0] west_bus = ({64{read_stage4[0]}} & ring0_rdata)
                         | ({64{read_stage4[1]}} & ring1_rdata)
                         | ({64{read_stage4[2]}} & ring2_rdata);
    wire [63:0] east_bus = ({64{read_stage4[3]}} & ring3_rdata)
                         | ({64{read_stage4[4]}} & ring4_rdata);

    // Merged read register at the engine
    wire merge_clk;
    reg [63:0] read_data;

    ici_clock_gate u_gate_merge (
        .clk         (clk),
        .enable      (|read_stage4),
        .test_enable (scan_en),
        .gclk        (merge_clk)
    );

    always @(posedge merge_clk) begin
        read_data <= west_bus | east_bus;
    end

    assign rd_data = read_data;

endmodule
