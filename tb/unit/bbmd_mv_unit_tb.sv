// ============================================================================
// bbmd_mv_unit_tb.sv
// Predictor and vector cost against expected values
// ============================================================================

module bbmd_mv_unit_tb;

    localparam PRED_CASES = 20000;
    localparam COST_CASES = 20000;

    // ========================================================================
    // Case tables
    // ========================================================================

    // Predictor case: {mode, ref_idx, d, c, b, a, expected mvp}, each
    // neighbour as {y, x, ref, used, avail}.
    reg [163:0] pred_case [0:PRED_CASES-1];

    // Cost case: {lambda, mv_y, mv_x, mode, ref_idx, c, b, a, expected cost,
    // bits}, each neighbour as {y, x, ref, valid, avail} with its vector
    // zero when it is not valid.
    reg [159:0] cost_case [0:COST_CASES-1];

    initial begin
        $readmemh("mv_pred_cases.hex", pred_case);
        $readmemh("mv_cost_cases.hex", cost_case);
    end

    // ========================================================================
    // Predictor
    // ========================================================================

    reg  [163:0] pred_now;
    wire [13:0]  mvp_x;
    wire [11:0]  mvp_y;

    bbmd_mv_pred u_pred (
        .a_avail (pred_now[26]),
        .a_used  (pred_now[27]),
        .a_ref   (pred_now[31:28]),
        .a_x     (pred_now[45:32]),
        .a_y     (pred_now[57:46]),
        .b_avail (pred_now[58]),
        .b_used  (pred_now[59]),
        .b_ref   (pred_now[63:60]),
        .b_x     (pred_now[77:64]),
        .b_y     (pred_now[89:78]),
        .c_avail (pred_now[90]),
        .c_used  (pred_now[91]),
        .c_ref   (pred_now[95:92]),
        .c_x     (pred_now[109:96]),
        .c_y     (pred_now[121:110]),
        .d_avail (pred_now[122]),
        .d_used  (pred_now[123]),
        .d_ref   (pred_now[127:124]),
        .d_x     (pred_now[141:128]),
        .d_y     (pred_now[153:142]),
        .ref_idx (pred_now[157:154]),
        .mode    (pred_now[160:158]),
        .mvp_x   (mvp_x),
        .mvp_y   (mvp_y)
    );

    // ========================================================================
    // Vector cost
    // ========================================================================

    reg          clk = 1'b0;
    reg  [159:0] cost_now;
    wire [5:0]   bits;
    wire [13:0]  cost;

    bbmd_mv_cost u_cost (
        .clk     (clk),
        .a_avail (cost_now[20]),
        .a_valid (cost_now[21]),
        .a_ref   (cost_now[25:22]),
        .a_x     (cost_now[39:26]),
        .a_y     (cost_now[51:40]),
        .b_avail (cost_now[52]),
        .b_valid (cost_now[53]),
        .b_ref   (cost_now[57:54]),
        .b_x     (cost_now[71:58]),
        .b_y     (cost_now[83:72]),
        .c_avail (cost_now[84]),
        .c_valid (cost_now[85]),
        .c_ref   (cost_now[89:86]),
        .c_x     (cost_now[103:90]),
        .c_y     (cost_now[115:104]),
        .ref_idx (cost_now[119:116]),
        .mode    (cost_now[122:120]),
        .mv_x    (cost_now[136:123]),
        .mv_y    (cost_now[148:137]),
        .lambda  (cost_now[156:149]),
        .bits    (bits),
        .cost    (cost)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    integer i;
    integer errors = 0;

    initial begin
        for (i = 0; i < PRED_CASES; i = i + 1) begin
            pred_now = pred_case[i];
            #1;
            if ({mvp_y, mvp_x} !== pred_now[25:0]) begin
                if (errors < 10)
                    $display("mv_pred case %0d: got %h expected %h", i, {mvp_y, mvp_x}, pred_now[25:0]);
                errors = errors + 1;
            end
        end

        // Bits appear two edges after the inputs and the cost one edge
        // later, with lambda held over all three edges.
        for (i = 0; i < COST_CASES; i = i + 1) begin
            cost_now = cost_case[i];
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            if ({cost, bits} !== cost_now[19:0]) begin
                if (errors < 20)
                    $display("mv_cost case %0d: got %h expected %h", i, {cost, bits}, cost_now[19:0]);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS mv_pred %0d cases, mv_cost %0d cases", PRED_CASES, COST_CASES);
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
