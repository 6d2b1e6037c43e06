// ============================================================================
// bbmd_mv_in.v
// Vector port, order check and vector writes
// ============================================================================

module bbmd_mv_in (
    input  wire                     clk,
    input  wire                     hs_reset,
    input  wire                     core_reset,
    input  wire                     scan_en,

    input  wire [63:0]              mv_data,
    input  wire                     mv_valid,
    output wire                     mv_ready,

    input  wire                     bank_release,
    input  wire                     release_bank,
    output wire                     status_mv_order,

    output wire                     vec_valid,
    output wire                     vec_list,
    output wire                     vec_bank,
    output wire [5:0]               vec_index,
    output wire [29:0]              vec_data,
    output wire                     vec_last,
    input  wire                     vec_accept
);

    assign mv_ready        = 1'b0;
    assign status_mv_order = 1'b0;
    assign vec_valid       = 1'b0;
    assign vec_list        = 1'b0;
    assign vec_bank        = 1'b0;
    assign vec_index       = {6{1'b0}};
    assign vec_data        = {30{1'b0}};
    assign vec_last        = 1'b0;

endmodule
