// ============================================================================
// bbmd_dec_out.v
// Decision beats on the south port
// ============================================================================

module bbmd_dec_out (
    input  wire         clk,
    input  wire         hs_reset,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         result_valid,
    input  wire [89:0]  result_header,
    input  wire [991:0] result_motion,
    output wire         result_taken,

    output wire [127:0] dec_data,
    output wire         dec_valid,
    input  wire         dec_ready,

    output wire         dec_done,
    output wire         dec_set
);

    assign result_taken = 1'b0;
    assign dec_data     = 128'd0;
    assign dec_valid    = 1'b0;
    assign dec_done     = 1'b0;
    assign dec_set      = 1'b0;

endmodule
