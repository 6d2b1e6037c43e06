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
    // Difference
    // ========================================================================

    wire [14:0] diff_x = {mv_x[13], mv_x} - {mvp_x[13], mvp_x};
    wire [12:0] diff_y = {mv_y[11], mv_y} - {mvp_y[11], mvp_y};

    // ========================================================================
    // Code length
    // ========================================================================

    // A signed Exp-Golomb code of v is 2 * bitlength(|v|) + 1 bits long.
    // For negative v the inverted value ~v = |v| - 1 is used instead of a
    // negation, and one is added back when |v| is a power of two, which is
    // when ~v has no zero below its leading one.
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

    function [3:0] magnitude_length;
        input [13:0] value;
        input        negative;
        reg   [13:0] folded;
        begin
            folded = negative ? ~value : value;
            magnitude_length = bit_length(folded) +
                               {3'd0, negative & ((folded & (folded + 14'd1)) == 14'd0)};
        end
    endfunction

    wire [3:0] length_x = magnitude_length(diff_x[13:0], diff_x[14]);
    wire [3:0] length_y = magnitude_length({{2{diff_y[12]}}, diff_y[11:0]}, diff_y[12]);

    wire [4:0] length_sum = {1'b0, length_x} + {1'b0, length_y};

    // ========================================================================
    // Registered bits, then lambda product
    // ========================================================================

    always @(posedge clk) begin
        bits <= {length_sum, 1'b0} + 6'd2;
        cost <= lambda * bits;
    end

endmodule
