// ============================================================================
// blackbuck_md_scan_tb.sv
// Shift of a pseudo-random pattern through every chain
// ============================================================================

`timescale 1ns / 1ps

module blackbuck_md_scan_tb;

    localparam CHAINS = 8;

    // ========================================================================
    // Shift mode
    // ========================================================================

    reg        clk;
    reg        pclk;
    reg        scan_en;
    reg        test_mode;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    initial begin
        clk       = 1'b0;
        pclk      = 1'b0;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = 8'd0;
    end

    // Both clocks from one process, so that every edge of the two lands in
    // the same time step.
    always #5 begin
        clk  = ~clk;
        pclk = ~pclk;
    end

    blackbuck_md dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .pred_data   (256'd0),
        .pred_tag    (8'd0),
        .pred_valid  (1'b0),
        .pred_ready  (),
        .mv_data     (64'd0),
        .mv_valid    (1'b0),
        .mv_ready    (),
        .dreq_data   (),
        .dreq_valid  (),
        .dreq_ready  (1'b0),
        .dec_data    (),
        .dec_valid   (),
        .dec_ready   (1'b0),
        .col_data    (136'd0),
        .col_valid   (1'b0),
        .col_ready   (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .ref_in      (513'd0),
        .ref_out     ()
    );

    // ========================================================================
    // Chains from the trace
    // ========================================================================

    integer length      [0:CHAINS-1];
    integer invert      [0:CHAINS-1];
    integer compared    [0:CHAINS-1];
    integer errors      [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer cycles;
    integer seed;
    integer cycle;
    integer chain;
    integer missing;
    integer argument;

    reg [30:0] source   [0:CHAINS-1];
    reg [30:0] expected [0:CHAINS-1];
    reg        want;

    // x^31 + x^28 + 1
    function [30:0] advance;
        input [30:0] state;
        begin
            advance = {state[29:0], state[30] ^ state[27]};
        end
    endfunction

    initial begin
        missing = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
                missing = missing + 1;
            end
            length[chain] = argument;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), argument)) begin
                missing = missing + 1;
            end
            invert[chain] = argument;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            missing = missing + 1;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (missing != 0) begin
            $display("FAIL %0d chain arguments missing", missing);
            $finish;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            source[chain]      = (31'h2545_F491 ^ (seed * 31'h0131_7A5B) ^ (chain * 31'h05DE_ECE6)) | 31'd1;
            expected[chain]    = source[chain];
            compared[chain]    = 0;
            errors[chain]      = 0;
            first_error[chain] = -1;
        end
        cycle = 0;
    end

    // ========================================================================
    // Shift and compare
    // ========================================================================

    // Bit k goes in before rising edge k and reaches scan_out after edge
    // k + length - 1, so it is compared before edge k + length. The first
    // length cycles unload the unknown power-up state and are not compared.
    always @(negedge clk) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= length[chain]) begin
                want = expected[chain][30] ^ invert[chain][0];
                compared[chain] = compared[chain] + 1;
                if (scan_out[chain] !== want) begin
                    errors[chain] = errors[chain] + 1;
                    if (first_error[chain] < 0) begin
                        first_error[chain] = cycle;
                    end
                    if (errors[chain] <= 3) begin
                        $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], want);
                    end
                end
                expected[chain] = advance(expected[chain]);
            end
            scan_in[chain] <= source[chain][30];
            source[chain]   = advance(source[chain]);
        end

        cycle = cycle + 1;
        if (cycle == cycles) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                $display("CHAIN %0d length %0d invert %0d compared %0d errors %0d first %0d",
                         chain, length[chain], invert[chain], compared[chain], errors[chain], first_error[chain]);
            end
            $display("SCAN SHIFT END cycles %0d", cycle);
            $finish;
        end
    end

endmodule
