// ============================================================================
// bbmd_satd_lane.v
// 4x4 Hadamard SATD of one block per cycle
// ============================================================================

module bbmd_satd_lane #(
    parameter TAG_BITS = 11
) (
    input  wire                clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                hs_reset,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                core_reset,
    input  wire                scan_en,

    input  wire                in_valid,
    input  wire [127:0]        in_orig,
    input  wire [127:0]        in_pred,
    input  wire [TAG_BITS-1:0] in_tag,

    output reg                 out_valid,
    output reg  [15:0]         out_satd,
    output reg  [TAG_BITS-1:0] out_tag
);

    genvar x;
    genvar y;
    integer i;

    // ========================================================================
    // Valid pipeline
    // ========================================================================

    reg valid1;
    reg valid2;
    reg valid3;

    always @(posedge clk) begin
        if (core_reset) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1    <= in_valid;
            valid2    <= valid1;
            valid3    <= valid2;
            out_valid <= valid3;
        end
    end

    // ========================================================================
    // Stage 1: difference and column transform
    // ========================================================================

    // column[x] holds the four transformed rows of column x, 11 bits each
    wire [43:0] column [0:3];

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_column
            wire signed [8:0]  diff [0:3];
            wire signed [9:0]  sum01;
            wire signed [9:0]  sum23;
            wire signed [9:0]  dif01;
            wire signed [9:0]  dif23;
            wire signed [10:0] row0;
            wire signed [10:0] row1;
            wire signed [10:0] row2;
            wire signed [10:0] row3;

            for (y = 0; y < 4; y = y + 1) begin : g_diff
                assign diff[y] = $signed({1'b0, in_orig[8*(4*y+x)+7:8*(4*y+x)]}) -
                                 $signed({1'b0, in_pred[8*(4*y+x)+7:8*(4*y+x)]});
            end

            assign sum01 = diff[0] + diff[1];
            assign sum23 = diff[2] + diff[3];
            assign dif01 = diff[0] - diff[1];
            assign dif23 = diff[2] - diff[3];

            assign row0 = sum01 + sum23;
            assign row1 = sum01 - sum23;
            assign row2 = dif01 - dif23;
            assign row3 = dif01 + dif23;

            assign column[x] = {row3, row2, row1, row0};
        end
    endgenerate

    wire gclk1;

    bbmd_clock_gate u_gate1 (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (gclk1)
    );

    reg [43:0]         stage1 [0:3];
    reg [TAG_BITS-1:0] tag1;

    always @(posedge gclk1) begin
        for (i = 0; i < 4; i = i + 1) begin
            stage1[i] <= column[i];
        end
        tag1 <= in_tag;
    end

    // ========================================================================
    // Stage 2: row transform and magnitude
    // ========================================================================

    // A negative coefficient is kept as its one's complement and its sign
    // bit, and the sign bits are added back in stage 3, which saves an
    // incrementer on every coefficient.
    wire [11:0] magnitude [0:15];
    wire [15:0] negative;

    generate
        for (y = 0; y < 4; y = y + 1) begin : g_row
            wire signed [10:0] value [0:3];
            wire signed [11:0] sum01;
            wire signed [11:0] sum23;
            wire signed [11:0] dif01;
            wire signed [11:0] dif23;
            wire signed [12:0] coef [0:3];

            for (x = 0; x < 4; x = x + 1) begin : g_take
                assign value[x] = stage1[x][11*y+10:11*y];
            end

            assign sum01 = value[0] + value[1];
            assign sum23 = value[2] + value[3];
            assign dif01 = value[0] - value[1];
            assign dif23 = value[2] - value[3];

            assign coef[0] = sum01 + sum23;
            assign coef[1] = sum01 - sum23;
            assign coef[2] = dif01 - dif23;
            assign coef[3] = dif01 + dif23;

            for (x = 0; x < 4; x = x + 1) begin : g_magnitude
                assign negative[4*y+x]  = coef[x][12];
                assign magnitude[4*y+x] = coef[x][11:0] ^ {12{coef[x][12]}};
            end
        end
    endgenerate

    wire gclk2;

    bbmd_clock_gate u_gate2 (
        .clk       (clk),
        .enable    (valid1),
        .scan_en   (scan_en),
        .gated_clk (gclk2)
    );

    reg [11:0]         stage2 [0:15];
    reg [15:0]         negative2;
    reg [TAG_BITS-1:0] tag2;

    always @(posedge gclk2) begin
        for (i = 0; i < 16; i = i + 1) begin
            stage2[i] <= magnitude[i];
        end
        negative2 <= negative;
        tag2      <= tag1;
    end

    // ========================================================================
    // Stage 3: sums of four and sign count
    // ========================================================================

    wire [13:0] quarter [0:3];

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_quarter
            wire [12:0] pair0;
            wire [12:0] pair1;

            assign pair0      = {1'b0, stage2[4*x]}   + {1'b0, stage2[4*x+1]};
            assign pair1      = {1'b0, stage2[4*x+2]} + {1'b0, stage2[4*x+3]};
            assign quarter[x] = {1'b0, pair0} + {1'b0, pair1};
        end
    endgenerate

    reg [4:0] sign_count;

    integer sign_index;

    always @(*) begin
        sign_count = 5'd0;
        for (sign_index = 0; sign_index < 16; sign_index = sign_index + 1) begin
            sign_count = sign_count + {4'd0, negative2[sign_index]};
        end
    end

    wire gclk3;

    bbmd_clock_gate u_gate3 (
        .clk       (clk),
        .enable    (valid2),
        .scan_en   (scan_en),
        .gated_clk (gclk3)
    );

    reg [13:0]         stage3 [0:3];
    reg [4:0]          sign3;
    reg [TAG_BITS-1:0] tag3;

    always @(posedge gclk3) begin
        for (i = 0; i < 4; i = i + 1) begin
            stage3[i] <= quarter[i];
        end
        sign3 <= sign_count;
        tag3  <= tag2;
    end

    // ========================================================================
    // Stage 4: total and halving
    // ========================================================================

    wire [15:0] half0;
    wire [15:0] half1;
    wire [15:0] total;

    assign half0 = {2'b00, stage3[0]} + {2'b00, stage3[1]} + {11'd0, sign3};
    assign half1 = {2'b00, stage3[2]} + {2'b00, stage3[3]};
    assign total = half0 + half1;

    always @(posedge clk) begin
        if (valid3) begin
            out_satd <= total >> 1;
            out_tag  <= tag3;
        end
    end

endmodule
