// ============================================================================
// bbmd_mv_pred.v
// Motion vector predictor of one list
// ============================================================================

module bbmd_mv_pred (
    input  wire        a_avail,
    input  wire        a_used,
    input  wire [3:0]  a_ref,
    input  wire [13:0] a_x,
    input  wire [11:0] a_y,

    input  wire        b_avail,
    input  wire        b_used,
    input  wire [3:0]  b_ref,
    input  wire [13:0] b_x,
    input  wire [11:0] b_y,

    input  wire        c_avail,
    input  wire        c_used,
    input  wire [3:0]  c_ref,
    input  wire [13:0] c_x,
    input  wire [11:0] c_y,

    input  wire        d_avail,
    input  wire        d_used,
    input  wire [3:0]  d_ref,
    input  wire [13:0] d_x,
    input  wire [11:0] d_y,

    input  wire [3:0]  ref_idx,
    input  wire [2:0]  mode,

    output wire [13:0] mvp_x,
    output wire [11:0] mvp_y
);

    // ========================================================================
    // Neighbour C, or D in its place
    // ========================================================================

    wire        cd_avail = c_avail ? 1'b1  : d_avail;
    wire        cd_used  = c_avail ? c_used : d_used;
    wire [3:0]  cd_ref   = c_avail ? c_ref  : d_ref;
    wire [13:0] cd_x     = c_avail ? c_x    : d_x;
    wire [11:0] cd_y     = c_avail ? c_y    : d_y;

    // ========================================================================
    // Effective reference match and vectors
    // ========================================================================

    // A neighbour that is missing or does not use this list has refIdx -1
    // and vector 0, so it never matches a reference index of 0 to 15.
    wire a_valid = a_avail & a_used;
    wire b_valid = b_avail & b_used;
    wire c_valid = cd_avail & cd_used;

    wire a_match = a_valid & (a_ref  == ref_idx);
    wire b_match = b_valid & (b_ref  == ref_idx);
    wire c_match = c_valid & (cd_ref == ref_idx);

    wire signed [13:0] ax = a_valid ? a_x  : 14'd0;
    wire signed [13:0] bx = b_valid ? b_x  : 14'd0;
    wire signed [13:0] cx = c_valid ? cd_x : 14'd0;
    wire signed [11:0] ay = a_valid ? a_y  : 12'd0;
    wire signed [11:0] by = b_valid ? b_y  : 12'd0;
    wire signed [11:0] cy = c_valid ? cd_y : 12'd0;

    // ========================================================================
    // Median of three
    // ========================================================================

    // Three compares in parallel pick the middle value: A when it lies
    // between B and C, otherwise C or B by their own order.
    wire ab_x = ax < bx;
    wire ac_x = ax < cx;
    wire bc_x = bx < cx;
    wire ab_y = ay < by;
    wire ac_y = ay < cy;
    wire bc_y = by < cy;

    wire [13:0] med_x = (ab_x ^ ac_x) ? ax :
                        (ab_x ^ bc_x) ? cx :
                                        bx;
    wire [11:0] med_y = (ab_y ^ ac_y) ? ay :
                        (ab_y ^ bc_y) ? cy :
                                        by;

    // ========================================================================
    // Rule selection
    // ========================================================================

    // With B and C both missing and A present, B and C copy A, so the
    // median and the single-match rule both give A's vector.
    wire only_a = ~b_avail & ~cd_avail & a_avail;

    wire single_a = a_match & ~b_match & ~c_match;
    wire single_b = ~a_match & b_match & ~c_match;
    wire single_c = ~a_match & ~b_match & c_match;

    wire take_a = ((mode == 3'd2) & a_match) |
                  ((mode == 3'd3) & a_match);
    wire take_b = (mode == 3'd1) & b_match;
    wire take_c = (mode == 3'd4) & c_match;
    wire directional = take_a | take_b | take_c;

    wire pick_a = take_a | (~directional & (only_a | single_a));
    wire pick_b = take_b | (~directional & ~only_a & single_b);
    wire pick_c = take_c | (~directional & ~only_a & single_c);

    assign mvp_x = pick_a ? ax :
                   pick_b ? bx :
                   pick_c ? cx :
                            med_x;

    assign mvp_y = pick_a ? ay :
                   pick_b ? by :
                   pick_c ? cy :
                            med_y;

endmodule
