// ============================================================================
// bbmd_mv_unit_tb.sv
// Vector cost against expected values
// ============================================================================

module bbmd_mv_unit_tb;

    localparam COST_CASES = 20000;

    // ========================================================================
    // Case tables
    // ========================================================================

    // Cost case: {lambda, mv_y, mv_x, mode, ref_idx, c, b, a, expected cost,
    // bits}, each neighbour as {y, x, ref, valid, avail} with its vector
    // zero when it is not valid.
    reg [159:0] cost_case [0:COST_CASES-1];

    initial begin
        $readmemh("mv_cost_cases.hex", cost_case);
    end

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
                if (errors < 10)
                    $display("mv_cost case %0d: got %h expected %h", i, {cost, bits}, cost_now[19:0]);
                errors = errors + 1;
            end
        end

        if (errors == 0)
            $display("PASS mv_cost %0d cases", COST_CASES);
        else
            $display("FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
