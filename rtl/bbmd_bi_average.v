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
            wire [7:0] pixel_l0;
            wire [7:0] pixel_l1;
            wire [7:0] average;

            assign pixel_l0 = pred_l0[8*i+7:8*i];
            assign pixel_l1 = pred_l1[8*i+7:8*i];

            // (a + b + 1) >> 1 without a ninth bit
            assign average = {1'b0, pixel_l0[7:1]} + {1'b0, pixel_l1[7:1]} + {7'd0, pixel_l0[0] | pixel_l1[0]};

            assign pred[8*i+7:8*i] = (use_l0 & use_l1) ? average :
                                     use_l0            ? pixel_l0 :
                                                         pixel_l1;
        end
    endgenerate

endmodule
