// ============================================================================
// bbmd_stage_load.v
// Cost and vector load, partition sums of one macroblock
// ============================================================================

module bbmd_stage_load (
    input  wire          clk,
    input  wire          hs_reset,
    input  wire          core_reset,
    input  wire          scan_en,

    input  wire          shape_done,
    input  wire          shape_bank,
    input  wire          shape_b_slice,

    output wire          load_en,
    output wire          load_bank,
    output wire [6:0]    load_addr,
    input  wire [63:0]   load_l0_data,
    input  wire [63:0]   load_l1_data,
    input  wire [63:0]   load_bi_data,

    output wire          bank_release,
    output wire          release_bank,
    output wire          status_ref_mismatch,

    output wire          stage_valid,
    input  wire          stage_take,
    output wire [170:0]  stage_mb_satd,
    output wire [611:0]  stage_quad_satd,
    output wire [35:0]   stage_remove,
    output wire [2459:0] stage_vectors
);

    assign load_en             = 1'b0;
    assign load_bank           = 1'b0;
    assign load_addr           = 7'd0;
    assign bank_release        = 1'b0;
    assign release_bank        = 1'b0;
    assign status_ref_mismatch = 1'b0;
    assign stage_valid         = 1'b0;
    assign stage_mb_satd       = 171'd0;
    assign stage_quad_satd     = 612'd0;
    assign stage_remove        = 36'd0;
    assign stage_vectors       = 2460'd0;

endmodule
