// The bridge answers AHB-Lite transfers on hclk and carries each served one to
// the register file on clk by a four-phase request and acknowledge. The fabric
// side decodes the address phase, raises the request with the address, write
// flag and write data in hold registers, and answers OKAY when the acknowledge
// comes back, or ERROR when the compute side refuses the request because it is
// or was in reset. The compute side turns each rising request into a one-cycle
// reg_valid and captures the read data before it raises the acknowledge.
module ici_ahb_bridge #(
    parameter Q = 2
) (
    input         hclk,
    input         hrst_n,

    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]  ahb_htrans,        // NONSEQ and SEQ are served alike
    /* verilator lint_on UNUSEDSIGNAL */
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output        ahb_hresp,

    input         clk,
    input         rst_n,

    output        reg_valid,
    output        reg_write,
    output [11:0] reg_addr,
    output [31:0] reg_wdata,
    input  [31:0] reg_rdata,
    output        reg_active,
    input         scan_en
);

    localparam SLOTS = 2 * Q;

    localparam [2:0] IDLE        = 3'd0;
    localparam [2:0] PENDING     = 3'd1;
    localparam [2:0] WAITING     = 3'd2;
    localparam [2:0] DONE        = 3'd3;
    localparam [2:0] ERROR_FIRST = 3'd4;
    localparam [2:0] ERROR_LAST  = 3'd5;

    // Fabric side (hclk)

    // Address phase decode
    wire       take = ahb_hsel && ahb_htrans[1] && ahb_hready;
    wire [5:0] word = ahb_haddr[7:2];
    wire [2:0] slot = word[2:0];

    wire slot_mapped = ({29'd0, slot} < SLOTS);
    wire in_page     = (ahb_haddr[11:8] == 4'd0);
    wire is_control  = (word[5:3] == 3'd0) && (slot != 3'd7);
    wire is_slot     = (word[5:3] >= 3'd1) && (word[5:3] <= 3'd5) && slot_mapped;
    wire served      = in_page && (is_control || is_slot) && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);

    // Compute side status
    wire acknowledge;
    wire refuse;
    wire acknowledge_seen;
    wire refuse_seen;

    ici_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk (hclk),
        .d   ({refuse, acknowledge}),
        .q   ({refuse_seen, acknowledge_seen})
    );

    wire status_clear = !acknowledge_seen && !refuse_seen;

    // Transfer state
    reg [2:0] state;
    reg       request;
    reg       first_data;
    reg       early_phase;

    wire responding = (state == IDLE) || (state == DONE) || (state == ERROR_LAST);
    wire raise      = (state == PENDING) && status_clear;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state      <= IDLE;
            request    <= 1'b0;
            first_data <= 1'b0;
        end else begin
            first_data <= 1'b0;

            case (state)
                IDLE, DONE, ERROR_LAST: begin
                    if (early_phase) begin
                        state <= ERROR_FIRST;
                    end else if (take && served) begin
                        state      <= PENDING;
                        first_data <= 1'b1;
                    end else if (take) begin
                        state <= ERROR_FIRST;
                    end else begin
                        state <= IDLE;
                    end
                end

                PENDING: begin
                    if (status_clear) begin
                        state   <= WAITING;
                        request <= 1'b1;
                    end
                end

                WAITING: begin
                    if (acknowledge_seen) begin
                        state   <= DONE;
                        request <= 1'b0;
                    end else if (refuse_seen) begin
                        state   <= ERROR_FIRST;
                        request <= 1'b0;
                    end
                end

                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Address phase taken during hrst_n
    // These flops have no reset so that they can record an address phase
    // while hrst_n is low. The record holds ahb_hreadyout low for the
    // phase's data cycle and one more, which covers the two edges by which
    // hrst_n trails hresetn, and the state above then answers it with ERROR.
    // The hold is limited to those two cycles because AHB wants HREADYOUT
    // high during reset: a phase caught at the edge where hresetn falls
    // belongs to a master that is itself being reset, and it is dropped once
    // the hold runs out. The same limit clears a set record at power-up.
    reg early_hold;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge hclk) begin
        early_phase <= !hrst_n && (take || (early_phase && early_hold && !ahb_hready));
        early_hold  <= !hrst_n && take;
    end
    /* verilator lint_on SYNCASYNCNET */

    // Transfer registers
    // None of these has a reset. The hold registers load only on a raise, so
    // a request cut short by hrst_n leaves them whole, and the compute side
    // may still serve and answer it within five clk cycles of that raise.
    // The reset synchronizer and the next address phase put the next raise
    // four hclk cycles later, and its answer is first sampled one cycle after
    // that, so nothing of the cut request mixes into the next one. This margin
    // holds while hclk stays below about 55 MHz.
    reg [5:0]  phase_word;
    reg        phase_write;
    reg [31:0] phase_wdata;
    reg [5:0]  hold_word;
    reg        hold_write;
    reg [31:0] hold_wdata;

    always @(posedge hclk) begin
        if (responding && take) begin
            phase_word  <= word;
            phase_write <= ahb_hwrite;
        end

        if (first_data && phase_write)
            phase_wdata <= ahb_hwdata;

        if (raise) begin
            hold_word  <= phase_word;
            hold_write <= phase_write;
            hold_wdata <= first_data ? ahb_hwdata : phase_wdata;
        end
    end

    // Response
    reg [31:0] read_data;

    assign ahb_hreadyout = responding && !early_phase;
    assign ahb_hresp     = (state == ERROR_FIRST) || (state == ERROR_LAST);
    assign ahb_hrdata    = ((state == DONE) && !hold_write) ? read_data : 32'd0;

    // Compute side (clk)

    wire request_sync;

    ici_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Handshake
    // request_seen resets high, so after rst_n a request is served only once
    // it has been seen low.
    reg request_seen;
    reg armed;
    reg valid;
    reg acknowledge_level;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen      <= 1'b1;
            armed             <= 1'b0;
            valid             <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            request_seen <= request_sync;
            valid        <= request_sync && !request_seen;

            if (!request_sync)
                armed <= 1'b1;

            if (valid)
                acknowledge_level <= 1'b1;
            else if (!request_sync)
                acknowledge_level <= 1'b0;
        end
    end

    assign acknowledge = acknowledge_level;

    // Refusal
    // This flop has no reset because it must answer a request while rst_n is
    // low, which needs clk to keep running during the reset. It is high for a
    // request that the compute side saw before it was armed again after a
    // reset, and it stays high until the fabric side drops that request.
    reg refuse_level;

    always @(posedge clk) begin
        refuse_level <= request_sync && !armed;
    end

    assign refuse = refuse_level;

    // Read data, stable from the acknowledge until the next served read
    wire read_data_clk;

    ici_clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (valid && !hold_write),
        .test_enable (scan_en),
        .gclk        (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= reg_rdata;
    end

    // The compute clock beyond the bridge may stop while no handshake is
    // under way, so a raised request opens it before reg_valid.
    assign reg_active = request_sync || valid || acknowledge_level;

    // Register file access, held by the fabric side while the request is up
    assign reg_valid = valid;
    assign reg_write = hold_write;
    assign reg_addr  = {4'd0, hold_word, 2'd0};
    assign reg_wdata = hold_wdata;

endmodule
