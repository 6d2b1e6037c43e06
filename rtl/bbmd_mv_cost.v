// ============================================================================
// bbmd_mv_cost.v
// Vector difference bits and lambda product
// ============================================================================

module bbmd_mv_cost (
    input  wire        clk,

    input  wire [13:0] mv_x,
    input  wire [11:0] mv_y,
    input  wire [13:0] mvp_x,
    input  wire [11:0] mvp_y,
    input  wire [7:0]  lambda,

    output reg  [5:0]  bits,
    output reg  [13:0] cost
);

    // ========================================================================
    // Magnitude of the difference
    // ========================================================================

    wire [14:0] mv_x_wide  = {mv_x[13], mv_x};
    wire [14:0] mvp_x_wide = {mvp_x[13], mvp_x};
    wire [12:0] mv_y_wide  = {mv_y[11], mv_y};
    wire [12:0] mvp_y_wide = {mvp_y[11], mvp_y};

    wire [14:0] diff_x     = mv_x_wide - mvp_x_wide;
    wire [13:0] diff_x_neg = mvp_x - mv_x;
    wire [12:0] diff_y     = mv_y_wide - mvp_y_wide;
    wire [11:0] diff_y_neg = mvp_y - mv_y;

    wire [13:0] mag_x = diff_x[14] ? diff_x_neg : diff_x[13:0];
    wire [11:0] mag_y = diff_y[12] ? diff_y_neg : diff_y[11:0];

    // ========================================================================
    // Code length
    // ========================================================================

    // A signed Exp-Golomb code of v is 2 * bitlength(|v|) + 1 bits long,
    // which is the usual 2 * floor(log2(k + 1)) + 1 with k the mapped value.
    function [3:0] bit_length;
        input [13:0] value;
        integer i;
        begin
            bit_length = 4'd0;
            for (i = 0; i < 14; i = i + 1)
                if (value[i])
                    bit_length = i[3:0] + 4'd1;
        end
    endfunction

    wire [3:0] length_x = bit_length(mag_x);
    wire [3:0] length_y = bit_length({2'b00, mag_y});

    wire [4:0] length_sum = {1'b0, length_x} + {1'b0, length_y};

    // ========================================================================
    // Registered bits, then lambda product
    // ========================================================================

    always @(posedge clk) begin
        bits <= {length_sum, 1'b0} + 6'd2;
        cost <= lambda * bits;
    end

endmodule
