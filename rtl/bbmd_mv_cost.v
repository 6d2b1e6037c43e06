// ============================================================================
// bbmd_mv_cost.v
// Vector cost against its predictor, three stages
// ============================================================================

module bbmd_mv_cost (
    input  wire        clk,

    // Vectors of a neighbour are zero when its valid flag is low.
    input  wire        a_avail,
    input  wire        a_valid,
    input  wire [3:0]  a_ref,
    input  wire [13:0] a_x,
    input  wire [11:0] a_y,

    input  wire        b_avail,
    input  wire        b_valid,
    input  wire [3:0]  b_ref,
    input  wire [13:0] b_x,
    input  wire [11:0] b_y,

    input  wire        c_avail,
    input  wire        c_valid,
    input  wire [3:0]  c_ref,
    input  wire [13:0] c_x,
    input  wire [11:0] c_y,

    input  wire [2:0]  mode,
    input  wire [3:0]  ref_idx,
    input  wire [13:0] mv_x,
    input  wire [11:0] mv_y,
    input  wire [7:0]  lambda,

    output reg  [5:0]  bits,
    output reg  [13:0] cost
);

    // ========================================================================
    // Arithmetic
    // ========================================================================

    // Parallel-prefix sum, which offers synthesis a logarithmic carry path
    function [14:0] fast_add;
        input [14:0] first;
        input [14:0] second;
        input        carry_in;
        reg   [14:0] generate_bits;
        reg   [14:0] propagate_bits;
        reg   [14:0] generate_next;
        reg   [14:0] propagate_next;
        integer      span;
        integer      i;
        begin
            generate_bits     = first & second;
            propagate_bits    = first ^ second;
            generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 15; span = span * 2) begin
                generate_next  = generate_bits;
                propagate_next = propagate_bits;
                for (i = span; i < 15; i = i + 1) begin
                    generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
                    propagate_next[i] = propagate_bits[i] & propagate_bits[i-span];
                end
                generate_bits  = generate_next;
                propagate_bits = propagate_next;
            end
            fast_add = first ^ second ^ {generate_bits[13:0], carry_in};
        end
    endfunction

    // Signed compare as a tree of {less, equal} pairs
    function signed_less;
        input [13:0] first;
        input [13:0] second;
        reg   [15:0] less;
        reg   [15:0] equal;
        reg   [15:0] left;
        reg   [15:0] right;
        integer      span;
        integer      i;
        begin
            left  = {2'b00, ~first[13], first[12:0]};
            right = {2'b00, ~second[13], second[12:0]};
            less  = ~left & right;
            equal = ~(left ^ right);
            for (span = 1; span < 16; span = span * 2) begin
                for (i = 0; i + span < 16; i = i + 2 * span) begin
                    less[i]  = less[i+span] | (equal[i+span] & less[i]);
                    equal[i] = equal[i+span] & equal[i];
                end
            end
            signed_less = less[0];
        end
    endfunction

    // Difference of two 14-bit vectors as {sign, folded value}. A negative
    // difference d is kept as ~d, which is |d| - 1.
    function [14:0] folded_difference;
        input [13:0] vector;
        input [13:0] predictor;
        reg   [14:0] sum;
        begin
            sum = fast_add({vector[13], vector}, {~predictor[13], ~predictor}, 1'b1);
            folded_difference = {sum[14], sum[13:0] ^ {14{sum[14]}}};
        end
    endfunction

    // ========================================================================
    // Stage 1: rule selection and difference to the predictor
    // ========================================================================

    // A neighbour that is missing or does not use this list never matches a
    // reference index of 0 to 15.
    wire a_match = a_valid & (a_ref == ref_idx);
    wire b_match = b_valid & (b_ref == ref_idx);
    wire c_match = c_valid & (c_ref == ref_idx);

    // With B and C both missing and A present, B and C copy A, so the
    // median and the single-match rule both give A's vector.
    wire only_a = a_avail & ~b_avail & ~c_avail;

    wire single_a = a_match & ~b_match & ~c_match;
    wire single_b = ~a_match & b_match & ~c_match;
    wire single_c = ~a_match & ~b_match & c_match;

    wire take_a = ((mode == 3'd2) | (mode == 3'd3)) & a_match;
    wire take_b = (mode == 3'd1) & b_match;
    wire take_c = (mode == 3'd4) & c_match;
    wire directional = take_a | take_b | take_c;

    wire pick_a = take_a | (~directional & (only_a | single_a));
    wire pick_b = take_b | (~directional & ~only_a & single_b);
    wire pick_c = take_c | (~directional & ~only_a & single_c);
    wire median = ~pick_a & ~pick_b & ~pick_c;

    // The predictor is always one of A, B and C, so the three differences
    // are formed while the rules and the median compares settle.
    wire [14:0] diff_ax = folded_difference(mv_x, a_x);
    wire [14:0] diff_bx = folded_difference(mv_x, b_x);
    wire [14:0] diff_cx = folded_difference(mv_x, c_x);
    // The vertical differences leave two copies of their sign unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] diff_ay = folded_difference({{2{mv_y[11]}}, mv_y}, {{2{a_y[11]}}, a_y});
    wire [14:0] diff_by = folded_difference({{2{mv_y[11]}}, mv_y}, {{2{b_y[11]}}, b_y});
    wire [14:0] diff_cy = folded_difference({{2{mv_y[11]}}, mv_y}, {{2{c_y[11]}}, c_y});
    /* verilator lint_on UNUSEDSIGNAL */

    // Median of three by three compares
    wire ab_x = signed_less(a_x, b_x);
    wire ac_x = signed_less(a_x, c_x);
    wire bc_x = signed_less(b_x, c_x);
    wire ab_y = signed_less({{2{a_y[11]}}, a_y}, {{2{b_y[11]}}, b_y});
    wire ac_y = signed_less({{2{a_y[11]}}, a_y}, {{2{c_y[11]}}, c_y});
    wire bc_y = signed_less({{2{b_y[11]}}, b_y}, {{2{c_y[11]}}, c_y});

    wire middle_ax = ab_x ^ ac_x;
    wire middle_cx = ~middle_ax & (ab_x ^ bc_x);
    wire middle_bx = ~middle_ax & ~(ab_x ^ bc_x);
    wire middle_ay = ab_y ^ ac_y;
    wire middle_cy = ~middle_ay & (ab_y ^ bc_y);
    wire middle_by = ~middle_ay & ~(ab_y ^ bc_y);

    wire use_ax = pick_a | (median & middle_ax);
    wire use_bx = pick_b | (median & middle_bx);
    wire use_cx = pick_c | (median & middle_cx);
    wire use_ay = pick_a | (median & middle_ay);
    wire use_by = pick_b | (median & middle_by);
    wire use_cy = pick_c | (median & middle_cy);

    reg [14:0] folded_x;
    reg [12:0] folded_y;

    always @(posedge clk) begin
        folded_x <= ({15{use_ax}} & diff_ax) |
                    ({15{use_bx}} & diff_bx) |
                    ({15{use_cx}} & diff_cx);
        folded_y <= ({13{use_ay}} & {diff_ay[14], diff_ay[11:0]}) |
                    ({13{use_by}} & {diff_by[14], diff_by[11:0]}) |
                    ({13{use_cy}} & {diff_cy[14], diff_cy[11:0]});
    end

    // ========================================================================
    // Stage 2: code length
    // ========================================================================

    // A signed Exp-Golomb code of v is 2 * bitlength(|v|) + 1 bits long.
    // The bit length of the folded value comes from its thermometer code,
    // and a negative v whose folded value is all ones below its leading one
    // (|v| a power of two) is one longer.
    function [4:0] folded_length;
        input [13:0] folded;
        input        negative;
        reg   [13:0] thermometer;
        reg   [3:0]  length;
        integer      i;
        begin
            thermometer[13] = folded[13];
            for (i = 12; i >= 0; i = i - 1)
                thermometer[i] = thermometer[i+1] | folded[i];
            length[3] = thermometer[7];
            length[2] = (thermometer[3] & ~thermometer[7]) | thermometer[11];
            length[1] = (thermometer[1] & ~thermometer[3]) | (thermometer[5] & ~thermometer[7]) |
                        (thermometer[9] & ~thermometer[11]) | thermometer[13];
            length[0] = 1'b0;
            for (i = 0; i < 14; i = i + 2)
                length[0] = length[0] | (thermometer[i] & ~thermometer[i+1]);
            folded_length = {length, negative & (&(folded | ~thermometer))};
        end
    endfunction

    wire [4:0] length_x = folded_length(folded_x[13:0], folded_x[14]);
    wire [4:0] length_y = folded_length({2'b00, folded_y[11:0]}, folded_y[12]);

    // bits = 2 * (length_x + length_y + 1), with the power-of-two
    // corrections as carries
    wire [4:0] length_sum = {1'b0, length_x[4:1]} + {1'b0, length_y[4:1]} +
                            {3'd0, length_y[0], ~length_y[0]} + {4'd0, length_x[0]};

    always @(posedge clk) begin
        bits <= {length_sum, 1'b0};
    end

    // ========================================================================
    // Stage 3: lambda product
    // ========================================================================

    // lambda * bits / 2 from five rows in a carry-save chain
    function [25:0] carry_save;
        input [12:0] first;
        input [12:0] second;
        input [12:0] third;
        begin
            carry_save = {((first & second) | (first & third) | (second & third)) << 1,
                          first ^ second ^ third};
        end
    endfunction

    wire [12:0] row0 = {5'd0, lambda & {8{bits[1]}}};
    wire [12:0] row1 = {4'd0, lambda & {8{bits[2]}}, 1'd0};
    wire [12:0] row2 = {3'd0, lambda & {8{bits[3]}}, 2'd0};
    wire [12:0] row3 = {2'd0, lambda & {8{bits[4]}}, 3'd0};
    wire [12:0] row4 = {1'd0, lambda & {8{bits[5]}}, 4'd0};

    wire [25:0] save1 = carry_save(row0, row1, row2);
    wire [25:0] save2 = carry_save(save1[12:0], save1[25:13], row3);
    wire [25:0] save3 = carry_save(save2[12:0], save2[25:13], row4);

    // The product is below 2^13.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] product = fast_add({2'd0, save3[12:0]}, {2'd0, save3[25:13]}, 1'b0);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        cost <= {product[12:0], 1'b0};
    end

endmodule
