// ============================================================================
// bbmd_satd_lane_tb.sv
// SATD lane against the matrix form of the cost
// ============================================================================

module bbmd_satd_lane_tb;

    localparam BLOCKS  = 200000;
    // Cycles from the input register of the sender to the output register
    localparam LATENCY = 6;

    reg clk = 1'b0;
    reg core_reset = 1'b1;

    always #1 clk = ~clk;

    // ========================================================================
    // Lane under test
    // ========================================================================

    reg          in_valid = 1'b0;
    reg  [127:0] in_orig  = 128'd0;
    reg  [127:0] in_pred  = 128'd0;
    reg  [10:0]  in_tag   = 11'd0;
    wire         out_valid;
    wire [15:0]  out_satd;
    wire [10:0]  out_tag;

    bbmd_satd_lane u_lane (
        .clk        (clk),
        .hs_reset   (core_reset),
        .core_reset (core_reset),
        .scan_en    (1'b0),
        .in_valid   (in_valid),
        .in_orig    (in_orig),
        .in_pred    (in_pred),
        .in_tag     (in_tag),
        .out_valid  (out_valid),
        .out_satd   (out_satd),
        .out_tag    (out_tag)
    );

    // ========================================================================
    // Cost as written: (sum of |H D H^T|) >> 1
    // ========================================================================

    function automatic integer reference_satd(input [127:0] orig, input [127:0] pred);
        integer hadamard [0:3][0:3];
        integer diff     [0:3][0:3];
        integer left     [0:3][0:3];
        integer coef;
        integer sum;
        integer i;
        integer j;
        integer k;
        begin
            hadamard[0][0] = 1; hadamard[0][1] =  1; hadamard[0][2] =  1; hadamard[0][3] =  1;
            hadamard[1][0] = 1; hadamard[1][1] =  1; hadamard[1][2] = -1; hadamard[1][3] = -1;
            hadamard[2][0] = 1; hadamard[2][1] = -1; hadamard[2][2] = -1; hadamard[2][3] =  1;
            hadamard[3][0] = 1; hadamard[3][1] = -1; hadamard[3][2] =  1; hadamard[3][3] = -1;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    diff[i][j] = integer'(orig[8*(4*i+j) +: 8]) - integer'(pred[8*(4*i+j) +: 8]);
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    left[i][j] = 0;
                    for (k = 0; k < 4; k = k + 1) begin
                        left[i][j] = left[i][j] + hadamard[i][k] * diff[k][j];
                    end
                end
            end
            sum = 0;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    coef = 0;
                    for (k = 0; k < 4; k = k + 1) begin
                        coef = coef + left[i][k] * hadamard[j][k];
                    end
                    sum = sum + (coef < 0 ? -coef : coef);
                end
            end
            reference_satd = sum >> 1;
        end
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Kinds 1 to 4 give full-scale differences of either sign and
    // single-coefficient patterns. Kinds 6 and 7 are a bent pattern and its
    // complement, whose difference has 16 coefficients of equal magnitude and
    // gives the largest reachable cost, 8160.
    function automatic bent(input integer pixel);
        begin
            bent = ((pixel / 8) % 2 == 1 && (pixel / 2) % 2 == 1) ^
                   ((pixel / 4) % 2 == 1 && pixel % 2 == 1);
        end
    endfunction

    function automatic [127:0] pattern(input integer kind, input integer seed);
        reg [127:0] value;
        integer i;
        begin
            value = 128'd0;
            for (i = 0; i < 16; i = i + 1) begin
                case (kind)
                    0:       value[8*i +: 8] = 8'($urandom);
                    1:       value[8*i +: 8] = 8'hff;
                    2:       value[8*i +: 8] = 8'h00;
                    3:       value[8*i +: 8] = ((i + seed) % 2 == 0) ? 8'hff : 8'h00;
                    4:       value[8*i +: 8] = (((i / 4) + (i % 4) + seed) % 2 == 0) ? 8'hff : 8'h00;
                    5:       value[8*i +: 8] = 8'($urandom % 4) + 8'd126;
                    6:       value[8*i +: 8] = bent(i) ? 8'hff : 8'h00;
                    default: value[8*i +: 8] = bent(i) ? 8'h00 : 8'hff;
                endcase
            end
            pattern = value;
        end
    endfunction

    integer expected_satd [0:BLOCKS-1];
    integer sent_cycle    [0:BLOCKS-1];
    integer sent     = 0;
    integer received = 0;
    integer errors   = 0;
    integer cycle    = 0;
    integer largest  = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!core_reset && sent < BLOCKS && ($urandom % 8) != 0) begin
            reg [127:0] orig;
            reg [127:0] pred;
            orig = pattern($urandom % 8, sent);
            pred = pattern($urandom % 8, sent + 1);
            in_valid <= 1'b1;
            in_orig  <= orig;
            in_pred  <= pred;
            in_tag   <= 11'(sent);
            expected_satd[sent] = reference_satd(orig, pred);
            sent_cycle[sent]    = cycle;
            sent = sent + 1;
        end else begin
            in_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Check
    // ========================================================================

    always @(posedge clk) begin
        if (out_valid) begin
            if (integer'(out_satd) != expected_satd[received] ||
                out_tag != 11'(received) ||
                cycle - sent_cycle[received] != LATENCY) begin
                if (errors < 10) begin
                    $display("FAIL block %0d: satd %0d expected %0d, tag %0d, latency %0d",
                             received, out_satd, expected_satd[received], out_tag,
                             cycle - sent_cycle[received]);
                end
                errors = errors + 1;
            end
            if (integer'(out_satd) > largest) begin
                largest = integer'(out_satd);
            end
            received = received + 1;
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        core_reset = 1'b0;
        wait (received == BLOCKS);
        repeat (2) @(posedge clk);
        $display("lane: %0d blocks, latency %0d, largest satd %0d, %0d errors",
                 received, LATENCY, largest, errors);
        if (errors == 0 && largest == 8160) begin
            $display("PASS bbmd_satd_lane");
        end else begin
            $display("FAIL bbmd_satd_lane");
        end
        $finish;
    end

endmodule
