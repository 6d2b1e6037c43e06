// ============================================================================
// bbmd_pred_in.v
// Prediction port, stream order, stores and lane dispatch
// ============================================================================

module bbmd_pred_in #(
    parameter LANES = 2,
    parameter TAG_BITS = 11
) (
    input  wire                     clk,
    input  wire                     hs_reset,
    input  wire                     core_reset,
    input  wire                     scan_en,

    input  wire [255:0]             pred_data,
    input  wire [7:0]               pred_tag,
    input  wire                     pred_valid,
    output wire                     pred_ready,

    input  wire                     next_b_slice,
    output wire                     orig_start,

    input  wire                     dreq_open,
    input  wire                     dreq_pred_l0,
    input  wire                     dreq_pred_l1,
    input  wire                     dreq_b_slice,

    input  wire                     bank_release,
    input  wire                     release_bank,
    output wire                     status_order,

    output wire                     cur0_ce,
    output wire                     cur0_we,
    output wire [5:0]               cur0_addr,
    output wire [255:0]             cur0_wdata,
    input  wire [255:0]             cur0_rdata,

    output wire                     cur1_ce,
    output wire                     cur1_we,
    output wire [5:0]               cur1_addr,
    output wire [255:0]             cur1_wdata,
    input  wire [255:0]             cur1_rdata,

    output wire                     l00_ce,
    output wire                     l00_we,
    output wire [5:0]               l00_addr,
    output wire [255:0]             l00_wdata,
    input  wire [255:0]             l00_rdata,

    output wire                     l01_ce,
    output wire                     l01_we,
    output wire [5:0]               l01_addr,
    output wire [255:0]             l01_wdata,
    input  wire [255:0]             l01_rdata,

    output wire [LANES-1:0]         lane_valid,
    output wire [128*LANES-1:0]     lane_orig,
    output wire [128*LANES-1:0]     lane_pred,
    output wire [TAG_BITS*LANES-1:0] lane_tag
);

    assign pred_ready   = 1'b0;
    assign orig_start   = 1'b0;
    assign status_order = 1'b0;
    assign cur0_ce      = 1'b0;
    assign cur0_we      = 1'b0;
    assign cur0_addr    = {6{1'b0}};
    assign cur0_wdata   = {256{1'b0}};
    assign cur1_ce      = 1'b0;
    assign cur1_we      = 1'b0;
    assign cur1_addr    = {6{1'b0}};
    assign cur1_wdata   = {256{1'b0}};
    assign l00_ce       = 1'b0;
    assign l00_we       = 1'b0;
    assign l00_addr     = {6{1'b0}};
    assign l00_wdata    = {256{1'b0}};
    assign l01_ce       = 1'b0;
    assign l01_we       = 1'b0;
    assign l01_addr     = {6{1'b0}};
    assign l01_wdata    = {256{1'b0}};
    assign lane_valid   = {LANES{1'b0}};
    assign lane_orig    = {(128*LANES){1'b0}};
    assign lane_pred    = {(128*LANES){1'b0}};
    assign lane_tag     = {(TAG_BITS*LANES){1'b0}};

endmodule
