// ============================================================================
// bbmd_apb_bridge.v
// APB slave in pclk, request crossing into clk
// ============================================================================

module bbmd_apb_bridge (
    input  wire        pclk,
    input  wire        bridge_rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // Accesses are whole words, so the byte offset is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    // No register holds more than 17 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         req,
    output reg  [9:0]  req_addr,
    output reg         req_write,
    output reg  [16:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata
);

    // ========================================================================
    // Port registers
    // ========================================================================

    reg        psel_q;
    reg        penable_q;
    reg        pwrite_q;
    reg [9:0]  paddr_q;
    reg [16:0] pwdata_q;

    always @(posedge pclk) begin
        psel_q    <= apb_psel;
        penable_q <= apb_penable;
        pwrite_q  <= apb_pwrite;
        paddr_q   <= apb_paddr[11:2];
        pwdata_q  <= apb_pwdata[16:0];
    end

    // ========================================================================
    // Reset stages
    // ========================================================================

    // Both synchronizers assert at once, between pclk edges. The control
    // flops take their resets from one plain stage each, so that every one of
    // them sees a reset edge at the same clock edge.
    reg bridge_rst_n_stage;
    reg core_rst_n_stage;

    always @(posedge pclk) begin
        bridge_rst_n_stage <= bridge_rst_n;
        core_rst_n_stage   <= core_rst_n;
    end

    // ========================================================================
    // Acknowledgement crossing
    // ========================================================================

    wire ack_sync;

    bbmd_sync u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    // ========================================================================
    // Transfer control
    // ========================================================================

    localparam IDLE      = 2'd0;
    localparam WAIT_FREE = 2'd1;
    localparam BUSY      = 2'd2;

    reg [1:0] state;
    reg       finished;

    wire bridge_reset = ~bridge_rst_n_stage;
    wire core_down    = ~core_rst_n_stage;

    // A setup phase always opens a transfer. An access phase opens one only
    // when it was not answered already, so the access phase that the port
    // registers still show after apb_pready is not served twice.
    wire start = psel_q & (~penable_q | ~finished);

    wire launch = ~core_down & ~ack_sync &
                  (((state == IDLE) & start) | (state == WAIT_FREE));

    wire fail = core_down & (((state == IDLE) & start) |
                             (state == WAIT_FREE) |
                             (state == BUSY));

    wire done = ~core_down & (state == BUSY) & ack_sync;

    always @(posedge pclk) begin
        if (bridge_reset) begin
            state    <= IDLE;
            req      <= 1'b0;
            finished <= 1'b0;
        end else begin
            if (launch) begin
                state <= BUSY;
                req   <= 1'b1;
            end else if (fail | done) begin
                state <= IDLE;
                req   <= 1'b0;
            end else if ((state == IDLE) & start) begin
                state <= WAIT_FREE;
            end

            if (fail | done) begin
                finished <= 1'b1;
            end else if (~psel_q | ~penable_q) begin
                finished <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Response registers
    // ========================================================================

    always @(posedge pclk) begin
        if (bridge_reset) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready  <= fail | done;
            apb_pslverr <= fail;
        end
    end

    always @(posedge pclk) begin
        apb_prdata <= (done & ~bridge_reset) ? ack_rdata : 32'd0;
    end

    // ========================================================================
    // Request hold registers
    // ========================================================================

    // Loaded only as the request rises and stable until the next one, so the
    // core can sample them once it sees the synchronized request.
    wire hold_clk;

    bbmd_clock_gate u_hold_gate (
        .clk       (pclk),
        .enable    (launch & ~bridge_reset),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        req_addr  <= paddr_q;
        req_write <= pwrite_q;
        req_wdata <= pwdata_q;
    end

endmodule
