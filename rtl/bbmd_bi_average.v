// ============================================================================
// bbmd_bi_average.v
// Bi-predictive average of two blocks, or one list
// ============================================================================

module bbmd_bi_average (
    input  wire [255:0] pred_l0,
    input  wire [255:0] pred_l1,
    input  wire         use_l0,
    input  wire         use_l1,
    output wire [255:0] pred
);

    genvar i;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_pixel
            wire [8:0] sum;

            assign sum = {1'b0, pred_l0[8*i+7:8*i]} + {1'b0, pred_l1[8*i+7:8*i]} + 9'd1;

            assign pred[8*i+7:8*i] = (use_l0 & use_l1) ? sum[8:1] :
                                     use_l0            ? pred_l0[8*i+7:8*i] :
                                                         pred_l1[8*i+7:8*i];
        end
    endgenerate

endmodule
