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
    reg valid4;

    always @(posedge clk) begin
        if (core_reset) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            valid3    <= 1'b0;
            valid4    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1    <= in_valid;
            valid2    <= valid1;
            valid3    <= valid2;
            valid4    <= valid3;
            out_valid <= valid4;
        end
    end

    // ========================================================================
    // Stage 1: difference and first column butterfly
    // ========================================================================

    // pair[x] holds sum01, sum23, dif01 and dif23 of column x, 10 bits each
    wire [39:0] pair [0:3];

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_pair
            wire signed [8:0] diff [0:3];
            wire signed [9:0] sum01;
            wire signed [9:0] sum23;
            wire signed [9:0] dif01;
            wire signed [9:0] dif23;

            for (y = 0; y < 4; y = y + 1) begin : g_diff
                assign diff[y] = $signed({1'b0, in_orig[8*(4*y+x)+7:8*(4*y+x)]}) -
                                 $signed({1'b0, in_pred[8*(4*y+x)+7:8*(4*y+x)]});
            end

            assign sum01 = diff[0] + diff[1];
            assign sum23 = diff[2] + diff[3];
            assign dif01 = diff[0] - diff[1];
            assign dif23 = diff[2] - diff[3];

            assign pair[x] = {dif23, dif01, sum23, sum01};
        end
    endgenerate

    wire gclk1;

    bbmd_clock_gate u_gate1 (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (gclk1)
    );

    reg [39:0]         stage1 [0:3];
    reg [TAG_BITS-1:0] tag1;

    always @(posedge gclk1) begin
        for (i = 0; i < 4; i = i + 1) begin
            stage1[i] <= pair[i];
        end
        tag1 <= in_tag;
    end

    // ========================================================================
    // Stage 2: second column butterfly and first row butterfly
    // ========================================================================

    // column[x] holds the four transformed rows of column x, 11 bits each
    wire [43:0] column [0:3];

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_column
            wire signed [9:0]  sum01;
            wire signed [9:0]  sum23;
            wire signed [9:0]  dif01;
            wire signed [9:0]  dif23;
            wire signed [10:0] row0;
            wire signed [10:0] row1;
            wire signed [10:0] row2;
            wire signed [10:0] row3;

            assign sum01 = stage1[x][9:0];
            assign sum23 = stage1[x][19:10];
            assign dif01 = stage1[x][29:20];
            assign dif23 = stage1[x][39:30];

            assign row0 = sum01 + sum23;
            assign row1 = sum01 - sum23;
            assign row2 = dif01 - dif23;
            assign row3 = dif01 + dif23;

            assign column[x] = {row3, row2, row1, row0};
        end
    endgenerate

    // half[4*y+k] holds sum01, sum23, dif01 and dif23 of row y, 12 bits each
    wire [11:0] half [0:15];

    generate
        for (y = 0; y < 4; y = y + 1) begin : g_half
            wire signed [10:0] value [0:3];

            for (x = 0; x < 4; x = x + 1) begin : g_take
                assign value[x] = column[x][11*y+10:11*y];
            end

            assign half[4*y]   = value[0] + value[1];
            assign half[4*y+1] = value[2] + value[3];
            assign half[4*y+2] = value[0] - value[1];
            assign half[4*y+3] = value[2] - value[3];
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
    reg [TAG_BITS-1:0] tag2;

    always @(posedge gclk2) begin
        for (i = 0; i < 16; i = i + 1) begin
            stage2[i] <= half[i];
        end
        tag2 <= tag1;
    end

    // ========================================================================
    // Stage 3: second row butterfly and magnitudes
    // ========================================================================

    // A negative coefficient is kept as its one's complement and its sign,
    // which stage 4 adds back at weight 1.
    wire [11:0] magnitude [0:15];
    wire [15:0] sign;

    generate
        for (y = 0; y < 4; y = y + 1) begin : g_row
            wire signed [11:0] sum01;
            wire signed [11:0] sum23;
            wire signed [11:0] dif01;
            wire signed [11:0] dif23;
            wire signed [12:0] coefficient [0:3];

            assign sum01 = stage2[4*y];
            assign sum23 = stage2[4*y+1];
            assign dif01 = stage2[4*y+2];
            assign dif23 = stage2[4*y+3];

            assign coefficient[0] = sum01 + sum23;
            assign coefficient[1] = sum01 - sum23;
            assign coefficient[2] = dif01 - dif23;
            assign coefficient[3] = dif01 + dif23;

            for (x = 0; x < 4; x = x + 1) begin : g_magnitude
                assign sign[4*y+x]      = coefficient[x][12];
                assign magnitude[4*y+x] = coefficient[x][11:0] ^ {12{coefficient[x][12]}};
            end
        end
    endgenerate

    wire gclk3;

    bbmd_clock_gate u_gate3 (
        .clk       (clk),
        .enable    (valid2),
        .scan_en   (scan_en),
        .gated_clk (gclk3)
    );

    reg [11:0]         stage3      [0:15];
    reg [15:0]         stage3_sign;
    reg [TAG_BITS-1:0] tag3;

    always @(posedge gclk3) begin
        for (i = 0; i < 16; i = i + 1) begin
            stage3[i] <= magnitude[i];
        end
        stage3_sign <= sign;
        tag3        <= tag2;
    end

    // ========================================================================
    // Stage 4: magnitudes reduced to two carry-save words
    // ========================================================================

    // Two signs enter as a seventeenth operand and the others in bit 0 of the
    // carry words, which is always free. The sum of 16 magnitudes is at most
    // 16,320, so 14-bit words are exact and carries out of bit 13 are dropped.
    reg [13:0] operand [0:16];
    reg [13:0] level1  [0:11];
    reg [13:0] level2  [0:7];
    reg [13:0] level3  [0:5];
    reg [13:0] level4  [0:3];
    reg [13:0] level5  [0:2];
    reg [13:0] csa_sum;
    reg [13:0] csa_carry;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            operand[i] = {2'd0, stage3[i]};
        end
        operand[16] = {12'd0, stage3_sign[14] & stage3_sign[15], stage3_sign[14] ^ stage3_sign[15]};
    end

    // Six levels of 3:2 compressors: 17, 12, 8, 6, 4, 3, 2 words
    always @(*) begin
        for (i = 0; i < 5; i = i + 1) begin
            level1[2*i]   = operand[3*i] ^ operand[3*i+1] ^ operand[3*i+2];
            level1[2*i+1] = {(operand[3*i][12:0] & operand[3*i+1][12:0]) |
                             (operand[3*i][12:0] & operand[3*i+2][12:0]) |
                             (operand[3*i+1][12:0] & operand[3*i+2][12:0]), stage3_sign[i]};
        end
        level1[10] = operand[15];
        level1[11] = operand[16];

        for (i = 0; i < 4; i = i + 1) begin
            level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
            level2[2*i+1] = {(level1[3*i][12:0] & level1[3*i+1][12:0]) |
                             (level1[3*i][12:0] & level1[3*i+2][12:0]) |
                             (level1[3*i+1][12:0] & level1[3*i+2][12:0]), stage3_sign[5+i]};
        end

        for (i = 0; i < 2; i = i + 1) begin
            level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
            level3[2*i+1] = {(level2[3*i][12:0] & level2[3*i+1][12:0]) |
                             (level2[3*i][12:0] & level2[3*i+2][12:0]) |
                             (level2[3*i+1][12:0] & level2[3*i+2][12:0]), stage3_sign[9+i]};
        end
        level3[4] = level2[6];
        level3[5] = level2[7];

        for (i = 0; i < 2; i = i + 1) begin
            level4[2*i]   = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
            level4[2*i+1] = {(level3[3*i][12:0] & level3[3*i+1][12:0]) |
                             (level3[3*i][12:0] & level3[3*i+2][12:0]) |
                             (level3[3*i+1][12:0] & level3[3*i+2][12:0]), stage3_sign[11+i]};
        end

        level5[0] = level4[0] ^ level4[1] ^ level4[2];
        level5[1] = {(level4[0][12:0] & level4[1][12:0]) |
                     (level4[0][12:0] & level4[2][12:0]) |
                     (level4[1][12:0] & level4[2][12:0]), stage3_sign[13]};
        level5[2] = level4[3];

        csa_sum   = level5[0] ^ level5[1] ^ level5[2];
        csa_carry = {(level5[0][12:0] & level5[1][12:0]) |
                     (level5[0][12:0] & level5[2][12:0]) |
                     (level5[1][12:0] & level5[2][12:0]), 1'b0};
    end

    wire gclk4;

    bbmd_clock_gate u_gate4 (
        .clk       (clk),
        .enable    (valid3),
        .scan_en   (scan_en),
        .gated_clk (gclk4)
    );

    reg [13:0]         sum4;
    reg [13:0]         carry4;
    reg [TAG_BITS-1:0] tag4;

    always @(posedge gclk4) begin
        sum4   <= csa_sum;
        carry4 <= csa_carry;
        tag4   <= tag3;
    end

    // ========================================================================
    // Stage 5: carry-propagate add and halving
    // ========================================================================

    wire [13:0] total;

    assign total = sum4 + carry4;

    always @(posedge clk) begin
        out_satd <= {2'd0, total >> 1};
        out_tag  <= tag4;
    end

endmodule
