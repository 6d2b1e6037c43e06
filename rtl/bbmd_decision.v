// ============================================================================
// bbmd_decision.v
// Partition, sub-shape and list decision of a macroblock
// ============================================================================

module bbmd_decision (
    input  wire          clk,
    input  wire          hs_reset,
    input  wire          core_reset,
    input  wire          scan_en,

    input  wire          dctx_valid,
    input  wire [7:0]    dctx_lambda,
    input  wire          dctx_b_slice,
    input  wire          dctx_set,
    input  wire [15:0]   dctx_index,
    input  wire          dctx_first,
    input  wire          dctx_avail_left,
    input  wire          dctx_avail_above,
    input  wire          dctx_avail_above_right,
    input  wire          dctx_avail_above_left,
    input  wire [247:0]  dctx_left,
    input  wire [247:0]  dctx_above,
    input  wire [61:0]   dctx_above_right,
    input  wire [61:0]   dctx_above_left,
    input  wire [247:0]  dctx_direct,
    input  wire [3:0]    dctx_range_fail,

    input  wire          dcost_valid,
    input  wire [3:0]    dcost_block,
    input  wire [15:0]   dcost,

    input  wire          stage_valid,
    output wire          stage_take,
    input  wire [170:0]  stage_mb_satd,
    input  wire [611:0]  stage_quad_satd,
    input  wire [35:0]   stage_remove,
    input  wire [2459:0] stage_vectors,

    output wire          wb_valid,
    output wire [991:0]  wb_motion,

    output wire          result_valid,
    output wire [89:0]   result_header,
    input  wire          result_taken
);

    assign stage_take    = 1'b0;
    assign wb_valid      = 1'b0;
    assign wb_motion     = 992'd0;
    assign result_valid  = 1'b0;
    assign result_header = 90'd0;

endmodule
