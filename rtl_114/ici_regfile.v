// The register file holds the control settings, the status and event counters,
// the shadow coefficient set and one committed coefficient bank per FFT size.
// An access arrives from the AHB bridge as a one-cycle reg_valid with a stable
// address, and reg_rdata is the combinational value of the addressed register.
// The shadow slots and the banks sit behind their own clock gates, so they are
// clocked only in the cycle that writes them (a shadow write or a COMMIT).
module ici_regfile #(
    parameter Q = 2
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  reg_valid,
    input                  reg_write,
    input  [11:0]          reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]          reg_wdata,        // bits 31:28 and 15:12 belong to no field
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0]      reg_rdata,

    output [2:0]           ctrl_iterations,
    output [1:0]           ctrl_fft,
    output [1:0]           ctrl_const,

    input  [1:0]           coef_bank,
    output [24*2*Q-1:0]    coef_set,

    input                  ev_framing,
    input                  ev_length,
    input                  ev_symbol_in,
    input                  ev_symbol_out,
    input                  ev_discard,

    input                  busy
);

    localparam SLOTS     = 2 * Q;
    localparam SET_WIDTH = 24 * SLOTS;

    // [7:4] is the version: 2 from release 1.2, which added STATUS.LENGTH
    localparam [31:0] ID_VALUE = 32'h49434920 + Q;

    // Address decode
    wire [5:0] word = reg_addr[7:2];
    wire       page = (reg_addr[11:8] == 4'd0) && (reg_addr[1:0] == 2'd0);
    wire [2:0] slot = word[2:0];
    wire       slot_mapped = ({29'd0, slot} < SLOTS);

    wire is_id          = page && (word == 6'd0);
    wire is_ctrl        = page && (word == 6'd1);
    wire is_status      = page && (word == 6'd2);
    wire is_commit      = page && (word == 6'd3);
    wire is_symbols_in  = page && (word == 6'd4);
    wire is_symbols_out = page && (word == 6'd5);
    wire is_discarded   = page && (word == 6'd6);
    wire is_shadow      = page && (word[5:3] == 3'd1) && slot_mapped;
    wire is_bank        = page && (word[5:3] >= 3'd2) && (word[5:3] <= 3'd5) && slot_mapped;

    wire [1:0] bank_index = word[4:3] - 2'd2;

    wire write = reg_valid && reg_write;

    // Control
    reg [2:0] iterations;
    reg [1:0] fft_size;
    reg [1:0] constellation;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iterations    <= 3'd4;
            fft_size      <= 2'd1;
            constellation <= 2'd2;
        end else if (write && is_ctrl) begin
            iterations    <= reg_wdata[2:0];
            fft_size      <= reg_wdata[5:4];
            constellation <= reg_wdata[7:6];
        end
    end

    assign ctrl_iterations = iterations;
    assign ctrl_fft        = fft_size;
    assign ctrl_const      = constellation;

    // Framing flag, where a new error beats a clear in the same cycle
    reg framing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            framing <= 1'b0;
        else if (ev_framing)
            framing <= 1'b1;
        else if (write && is_status && reg_wdata[0])
            framing <= 1'b0;
    end

    // Length flag: a symbol cut at its 8,192nd carrier. ev_length comes with
    // ev_framing, and a new cut beats a clear in the same cycle.
    reg length;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            length <= 1'b0;
        else if (ev_length)
            length <= 1'b1;
        else if (write && is_status && reg_wdata[2])
            length <= 1'b0;
    end

    // Event counters
    reg [15:0] symbols_in;
    reg [15:0] symbols_out;
    reg [15:0] discarded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbols_in <= 16'd0;
        else if (ev_symbol_in)
            symbols_in <= symbols_in + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbols_out <= 16'd0;
        else if (ev_symbol_out)
            symbols_out <= symbols_out + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            discarded <= 16'd0;
        else if (ev_discard && (discarded != 16'hFFFF))
            discarded <= discarded + 16'd1;
    end

    // Last committed bank
    reg [1:0] commit_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            commit_bank <= 2'd0;
        else if (write && is_commit)
            commit_bank <= reg_wdata[1:0];
    end

    // Shadow set, one gated slot per coefficient
    // Every gate below also opens while rst_n is low. Silicon does not need
    // this, but a simulator that applies an asynchronous reset only on an
    // edge would otherwise leave these flops at their start value when rst_n
    // is low from time zero and never falls.
    wire [SET_WIDTH-1:0] shadow_set;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : shadow
            wire       slot_clock;
            reg [23:0] value;

            ici_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write && is_shadow && (slot == s)) || !rst_n),
                .test_enable (scan_en),
                .gclk        (slot_clock)
            );

            always @(posedge slot_clock or negedge rst_n) begin
                if (!rst_n)
                    value <= 24'd0;
                else
                    value <= {reg_wdata[27:16], reg_wdata[11:0]};
            end

            assign shadow_set[24*s +: 24] = value;
        end
    endgenerate

    // Committed banks, each copied whole from the shadow set on its COMMIT
    wire [SET_WIDTH-1:0] bank_set [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire                 bank_clock;
            reg  [SET_WIDTH-1:0] value;

            ici_clock_gate u_gate (
                .clk         (clk),
                .enable      ((write && is_commit && (reg_wdata[1:0] == b)) || !rst_n),
                .test_enable (scan_en),
                .gclk        (bank_clock)
            );

            always @(posedge bank_clock or negedge rst_n) begin
                if (!rst_n)
                    value <= {SET_WIDTH{1'b0}};
                else
                    value <= shadow_set;
            end

            assign bank_set[b] = value;
        end
    endgenerate

    assign coef_set = bank_set[coef_bank];

    // Read mux
    wire [SET_WIDTH-1:0] read_set = is_shadow ? shadow_set : bank_set[bank_index];

    reg [23:0] read_slot;
    integer    k;

    always @(*) begin
        read_slot = 24'd0;
        for (k = 0; k < SLOTS; k = k + 1) begin
            if ({29'd0, slot} == k)
                read_slot = read_set[24*k +: 24];
        end
    end

    always @(*) begin
        reg_rdata = 32'd0;
        if (is_id)
            reg_rdata = ID_VALUE;
        if (is_ctrl)
            reg_rdata = {24'd0, constellation, fft_size, 1'b0, iterations};
        if (is_status)
            reg_rdata = {29'd0, length, busy, framing};
        if (is_commit)
            reg_rdata = {30'd0, commit_bank};
        if (is_symbols_in)
            reg_rdata = {16'd0, symbols_in};
        if (is_symbols_out)
            reg_rdata = {16'd0, symbols_out};
        if (is_discarded)
            reg_rdata = {16'd0, discarded};
        if (is_shadow || is_bank)
            reg_rdata = {4'd0, read_slot[23:12], 4'd0, read_slot[11:0]};
    end

endmodule
