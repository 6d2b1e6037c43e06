// ============================================================================
// scan_cells_tb.v
// Scan flop, lockup latch and clock gate model check
// ============================================================================

`timescale 1ns / 1ps

module scan_cells_tb;

    reg  clk = 1'b0;
    reg  data;
    reg  enable;
    reg  scan_data;
    wire [8:0] flop_q;
    wire latch_q;
    wire [1:0] gated_clk;

    integer errors = 0;
    integer step;
    reg     expected;

    // Scan flops of every drive and flavour that the swap can give
    SDFHx1_ASAP7_75t_L  u_x1_l  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[0]));
    SDFHx1_ASAP7_75t_R  u_x1_r  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[1]));
    SDFHx1_ASAP7_75t_SL u_x1_sl (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[2]));
    SDFHx2_ASAP7_75t_L  u_x2_l  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[3]));
    SDFHx2_ASAP7_75t_R  u_x2_r  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[4]));
    SDFHx2_ASAP7_75t_SL u_x2_sl (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[5]));
    SDFHx3_ASAP7_75t_L  u_x3_l  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[6]));
    SDFHx3_ASAP7_75t_R  u_x3_r  (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[7]));
    SDFHx3_ASAP7_75t_SL u_x3_sl (.CLK(clk), .D(data), .SE(enable), .SI(scan_data), .QN(flop_q[8]));

    DLLx1_ASAP7_75t_R   u_lockup (.CLK(clk), .D(data), .Q(latch_q));

    // The design's own gate and one that the clock tree can size it to
    ICGx1_ASAP7_75t_R   u_gate_x1 (.CLK(clk), .ENA(data), .SE(enable), .GCLK(gated_clk[0]));
    ICGx4_ASAP7_75t_SL  u_gate_x4 (.CLK(clk), .ENA(data), .SE(enable), .GCLK(gated_clk[1]));

    task check;
        input [8*24-1:0] what;
        input [1:0]      got;
        input [1:0]      want;
        begin
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s at step %0d: %b, expected %b", what, step, got, want);
            end
        end
    endtask

    initial begin
        data      = 1'b0;
        enable    = 1'b0;
        scan_data = 1'b0;

        // Scan flop: QN = !(SE ? SI : D) after the rising edge
        for (step = 0; step < 32; step = step + 1) begin
            {data, enable, scan_data} = step[2:0] ^ step[5:3];
            expected = !(enable ? scan_data : data);
            #5 clk = 1'b1;
            #1;
            check("SDFHx1_L QN",  flop_q[0], expected);
            check("SDFHx1_R QN",  flop_q[1], expected);
            check("SDFHx1_SL QN", flop_q[2], expected);
            check("SDFHx2_L QN",  flop_q[3], expected);
            check("SDFHx2_R QN",  flop_q[4], expected);
            check("SDFHx2_SL QN", flop_q[5], expected);
            check("SDFHx3_L QN",  flop_q[6], expected);
            check("SDFHx3_R QN",  flop_q[7], expected);
            check("SDFHx3_SL QN", flop_q[8], expected);

            // Inputs that change after the edge must not reach QN
            {data, scan_data} = ~{data, scan_data};
            #1;
            check("SDFHx1_L QN held", flop_q[0], expected);
            #3 clk = 1'b0;
        end

        // Lockup latch: follows D while the clock is low, holds while high
        step = 100;
        clk  = 1'b0;
        data = 1'b1;
        #1 check("DLLx1 low, D 1", latch_q, 1'b1);
        data = 1'b0;
        #1 check("DLLx1 low, D 0", latch_q, 1'b0);
        clk = 1'b1;
        #1 data = 1'b1;
        #1 check("DLLx1 high holds 0", latch_q, 1'b0);
        clk = 1'b0;
        #1 check("DLLx1 low again", latch_q, 1'b1);
        clk = 1'b1;
        #1 data = 1'b0;
        #1 check("DLLx1 high holds 1", latch_q, 1'b1);

        // Clock gates: closed with ENA and SE low, open with either
        step   = 200;
        clk    = 1'b0;
        data   = 1'b0;
        enable = 1'b0;
        #1 clk = 1'b1;
        #1 check("ICG closed", gated_clk, 2'b00);
        clk = 1'b0;
        enable = 1'b1;
        #1 clk = 1'b1;
        #1 check("ICG open by SE", gated_clk, 2'b11);
        enable = 1'b0;
        #1 check("ICG SE held high", gated_clk, 2'b11);
        clk = 1'b0;
        data = 1'b1;
        #1 clk = 1'b1;
        #1 check("ICG open by ENA", gated_clk, 2'b11);
        clk = 1'b0;
        #1 check("ICG low with clock", gated_clk, 2'b00);

        if (errors == 0) begin
            $display("PASS cell models: SDFHx1 to x3, DLLx1, ICGx1 and ICGx4");
        end else begin
            $display("FAIL cell models: %0d errors", errors);
        end
        $finish;
    end

endmodule
