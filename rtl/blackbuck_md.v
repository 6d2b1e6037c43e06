// ============================================================================
// blackbuck_md.v
// Top level of the Blackbuck-MD decision engine
// ============================================================================

module blackbuck_md #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [255:0] pred_data,
    input  wire [7:0]   pred_tag,
    input  wire         pred_valid,
    output wire         pred_ready,

    input  wire [63:0]  mv_data,
    input  wire         mv_valid,
    output wire         mv_ready,

    output wire [63:0]  dreq_data,
    output wire         dreq_valid,
    input  wire         dreq_ready,

    output wire [127:0] dec_data,
    output wire         dec_valid,
    input  wire         dec_ready,

    input  wire [135:0] col_data,
    input  wire         col_valid,
    output wire         col_ready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire [512:0] ref_in,
    output wire [512:0] ref_out,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ========================================================================
    // Core reset
    // ========================================================================

    wire rst_n_sync;

    bbmd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_n_sync)
    );

    reg hold0;
    reg hold1;
    reg hs_reset;
    reg core_reset;

    // Handshake registers enter reset one edge before the logic behind them
    // and leave it one edge after, so no transfer lands in logic under reset.
    always @(posedge clk) begin
        hold0      <= rst_n_sync;
        hold1      <= hold0;
        hs_reset   <= ~(hold0 & hold1);
        core_reset <= ~(hold0 | hold1);
    end

    // ========================================================================
    // APB resets
    // ========================================================================

    wire presetn_sync;
    wire core_reset_n_pclk;

    bbmd_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (presetn_sync)
    );

    // Asynchronous assertion catches a core reset pulse shorter than a pclk
    // period, which a plain synchronizer could miss.
    bbmd_reset_sync u_core_reset_pclk (
        .clk       (pclk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n_pclk)
    );

    // ========================================================================
    // Reference bus pass-through
    // ========================================================================

    wire [512:0] ref_mid;

    bbmd_ref_stage #(.WIDTH(513)) u_ref_west (
        .clk (clk),
        .d   (ref_in),
        .q   (ref_mid)
    );

    bbmd_ref_stage #(.WIDTH(513)) u_ref_east (
        .clk (clk),
        .d   (ref_mid),
        .q   (ref_out)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched by the flow, which replaces these ties.
    assign scan_out = 8'd0;

endmodule
