`timescale 1ns/1ps
// ============================================================================
// blackbuck_md_reset_tb.v
// Four-state check of control outputs around resets
// ============================================================================

module blackbuck_md_reset_tb;

    // ========================================================================
    // Clocks
    // ========================================================================

    // clk is 909 ps, so its halves are 455 and 454 ps at 1 ps resolution.
    // pclk starts at an offset that is no multiple of the clk period.
    reg clk;
    reg pclk;

    initial begin
        clk = 1'b0;
        forever begin
            #0.455;
            clk = 1'b1;
            #0.454;
            clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #3.217;
        forever begin
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
            #5.0;
        end
    end

    // ========================================================================
    // Inputs held at known values
    // ========================================================================

    reg          rst_n       = 1'b1;
    reg          presetn     = 1'b1;
    reg  [255:0] pred_data   = 256'd0;
    reg  [7:0]   pred_tag    = 8'd0;
    reg          pred_valid  = 1'b0;
    reg  [63:0]  mv_data     = 64'd0;
    reg          mv_valid    = 1'b0;
    reg          dreq_ready  = 1'b1;
    reg          dec_ready   = 1'b1;
    reg  [135:0] col_data    = 136'd0;
    reg          col_valid   = 1'b0;
    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [11:0]  apb_paddr   = 12'd0;
    reg  [31:0]  apb_pwdata  = 32'd0;
    reg  [512:0] ref_in      = 513'd0;
    reg          scan_en     = 1'b0;
    reg          test_mode   = 1'b0;
    reg  [7:0]   scan_in     = 8'd0;

    wire         pred_ready;
    wire         mv_ready;
    wire [63:0]  dreq_data;
    wire         dreq_valid;
    wire [127:0] dec_data;
    wire         dec_valid;
    wire         col_ready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [512:0] ref_out;
    wire [7:0]   scan_out;

    // ========================================================================
    // Design
    // ========================================================================

    blackbuck_md u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .pred_data   (pred_data),
        .pred_tag    (pred_tag),
        .pred_valid  (pred_valid),
        .pred_ready  (pred_ready),
        .mv_data     (mv_data),
        .mv_valid    (mv_valid),
        .mv_ready    (mv_ready),
        .dreq_data   (dreq_data),
        .dreq_valid  (dreq_valid),
        .dreq_ready  (dreq_ready),
        .dec_data    (dec_data),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .col_data    (col_data),
        .col_valid   (col_valid),
        .col_ready   (col_ready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .ref_in      (ref_in),
        .ref_out     (ref_out),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Check state
    // ========================================================================

    localparam ID_VALUE      = 32'h424D_4401;
    localparam SETTLE_CYCLES = 40;
    localparam REPORT_LIMIT  = 20;

    integer clk_edge;
    integer pclk_edge;
    integer clk_checked;
    integer pclk_checked;
    integer samples;
    integer failures;
    integer reset_cycles;

    reg clk_armed;
    reg pclk_armed;
    reg hs_low;
    reg apb_low;
    reg power_up;

    reg [8*32:1] phase_name;

    // Edge from which each output has stayed known, -1 while it is
    // unknown. Slots 0 to 5 count clk edges, 6 and 7 pclk edges.
    integer known_from [0:7];
    integer index;

    initial begin
        clk_edge     = 0;
        pclk_edge    = 0;
        clk_checked  = 0;
        pclk_checked = 0;
        samples      = 0;
        failures     = 0;
        clk_armed    = 1'b0;
        pclk_armed   = 1'b0;
        hs_low       = 1'b0;
        apb_low      = 1'b0;
        power_up     = 1'b1;
        phase_name   = "power-up reset";
        for (index = 0; index < 8; index = index + 1) begin
            known_from[index] = -1;
        end
    end

    // ========================================================================
    // Check tasks
    // ========================================================================

    // A reduction XOR is unknown when any bit is X or Z
    task check_known;
        input [7:0]    value;
        input integer  width;
        input [8*16:1] name;
        input [8*4:1]  clock_name;
        input integer  edge_number;
        reg   [7:0]    mask;
        begin
            mask    = (8'd1 << width) - 8'd1;
            samples = samples + 1;
            if (^(value & mask) === 1'bx) begin
                failures = failures + 1;
                if (failures <= REPORT_LIMIT && width == 1) begin
                    $display("four_state: FAIL %0s = %b after %0s edge %0d at %t, %0s",
                             name, value[0], clock_name, edge_number, $realtime, phase_name);
                end else if (failures <= REPORT_LIMIT) begin
                    $display("four_state: FAIL %0s = %b after %0s edge %0d at %t, %0s",
                             name, value, clock_name, edge_number, $realtime, phase_name);
                end
            end
        end
    endtask

    task check_low;
        input          value;
        input [8*16:1] name;
        begin
            if (value !== 1'b0) begin
                failures = failures + 1;
                if (failures <= REPORT_LIMIT) begin
                    $display("four_state: FAIL %0s = %b while its domain is in reset at %t, %0s",
                             name, value, $realtime, phase_name);
                end
            end
        end
    endtask

    function [8*12:1] slot_name;
        input [2:0] slot_index;
        begin
            case (slot_index)
                0:       slot_name = "pred_ready";
                1:       slot_name = "mv_ready";
                2:       slot_name = "col_ready";
                3:       slot_name = "dreq_valid";
                4:       slot_name = "dec_valid";
                5:       slot_name = "scan_out";
                6:       slot_name = "apb_pready";
                default: slot_name = "apb_pslverr";
            endcase
        end
    endfunction

    task note_known;
        input         value;
        input [2:0]   slot;
        input integer edge_number;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                known_from[slot] = -1;
            end else if (known_from[slot] < 0) begin
                known_from[slot] = edge_number;
            end
        end
    endtask

    function integer unknown_bits;
        input [512:0] value;
        integer       bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < 513; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    // ========================================================================
    // Sampling on clk
    // ========================================================================

    // Outputs are sampled 100 ps after each edge, once the edge has updated
    // every register that drives them. The sampling processes wait inside,
    // so their assignments are blocking.
    /* verilator lint_off BLKSEQ */
    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
        #0.1;

        if (power_up) begin
            note_known(pred_ready, 0, clk_edge);
            note_known(mv_ready,   1, clk_edge);
            note_known(col_ready,  2, clk_edge);
            note_known(dreq_valid, 3, clk_edge);
            note_known(dec_valid,  4, clk_edge);
            note_known(^scan_out,  5, clk_edge);
        end

        if (clk_armed) begin
            clk_checked = clk_checked + 1;
            check_known({7'd0, pred_ready}, 1, "pred_ready", "clk", clk_edge);
            check_known({7'd0, mv_ready},   1, "mv_ready",   "clk", clk_edge);
            check_known({7'd0, col_ready},  1, "col_ready",  "clk", clk_edge);
            check_known({7'd0, dreq_valid}, 1, "dreq_valid", "clk", clk_edge);
            check_known({7'd0, dec_valid},  1, "dec_valid",  "clk", clk_edge);
            check_known(scan_out,   8, "scan_out",   "clk", clk_edge);
        end

        if (hs_low) begin
            check_low(pred_ready, "pred_ready");
            check_low(mv_ready,   "mv_ready");
            check_low(col_ready,  "col_ready");
            check_low(dreq_valid, "dreq_valid");
            check_low(dec_valid,  "dec_valid");
        end
    end

    // ========================================================================
    // Sampling on pclk
    // ========================================================================

    always @(posedge pclk) begin
        pclk_edge = pclk_edge + 1;
        #0.1;

        if (power_up) begin
            note_known(apb_pready,  6, pclk_edge);
            note_known(apb_pslverr, 7, pclk_edge);
        end

        if (pclk_armed) begin
            pclk_checked = pclk_checked + 1;
            check_known({7'd0, apb_pready},  1, "apb_pready",  "pclk", pclk_edge);
            check_known({7'd0, apb_pslverr}, 1, "apb_pslverr", "pclk", pclk_edge);
            check_known(scan_out,    8, "scan_out",    "pclk", pclk_edge);
        end

        if (apb_low) begin
            check_low(apb_pready,  "apb_pready");
            check_low(apb_pslverr, "apb_pslverr");
        end
    end
    /* verilator lint_on BLKSEQ */

    // ========================================================================
    // APB read
    // ========================================================================

    // The master drives 1 ns after a pclk edge and samples apb_pready at
    // the edge.
    task apb_read;
        input  [11:0] address;
        output [31:0] data;
        output        error;
        integer       waited;
        begin
            @(posedge pclk);
            #1.0;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
            apb_paddr   = address;

            @(posedge pclk);
            #1.0;
            apb_penable = 1'b1;

            waited = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && waited < 40) begin
                waited = waited + 1;
                @(posedge pclk);
            end

            data  = apb_prdata;
            error = apb_pslverr;
            if (apb_pready !== 1'b1) begin
                failures = failures + 1;
                error    = 1'bx;
                $display("four_state: FAIL no apb_pready within 40 pclk cycles at %t, %0s",
                         $realtime, phase_name);
            end

            #1.0;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    reg [31:0] read_data;
    reg        read_error;

    task expect_read;
        input [31:0] expected_data;
        input        expected_error;
        begin
            apb_read(12'h000, read_data, read_error);
            $display("four_state: APB read of ID gives %h, apb_pslverr %b, %0s",
                     read_data, read_error, phase_name);
            if (read_data !== expected_data || read_error !== expected_error) begin
                failures = failures + 1;
                $display("four_state: FAIL APB read of ID expected %h, apb_pslverr %b",
                         expected_data, expected_error);
            end
        end
    endtask

    // ========================================================================
    // Reset sequence
    // ========================================================================

    // Edges are counted from the first clk edge at which rst_n is low. The
    // handshake outputs are cleared at edge 4 (interface specification,
    // section 9.1), and the bridge outputs at the second pclk edge at which
    // presetn is low (section 9.2), so each domain is checked from there on.
    task core_reset_alone;
        begin
            @(posedge clk);
            #0.3;
            rst_n = 1'b0;

            repeat (4) @(posedge clk);
            hs_low = 1'b1;

            expect_read(32'd0, 1'b1);

            @(posedge clk);
            #0.3;
            rst_n  = 1'b1;
            hs_low = 1'b0;

            repeat (SETTLE_CYCLES) @(posedge clk);
        end
    endtask

    task apb_reset_alone;
        begin
            @(posedge pclk);
            #2.0;
            presetn = 1'b0;

            repeat (2) @(posedge pclk);
            apb_low = 1'b1;
            @(posedge pclk);
            #2.0;
            presetn = 1'b1;
            apb_low = 1'b0;

            phase_name = "first access after presetn";
            expect_read(ID_VALUE, 1'b0);
            repeat (SETTLE_CYCLES) @(posedge clk);
        end
    endtask

    integer slot;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        reset_cycles = 10;
        if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
            $display("four_state: power-up rst_n held for %0d clk cycles", reset_cycles);
        end

        // Power-up reset of both domains
        #0.2;
        rst_n   = 1'b0;
        presetn = 1'b0;

        fork
            begin
                repeat (4) @(posedge clk);
                clk_armed = 1'b1;
                hs_low    = ~rst_n;
            end
            begin
                wait (clk_edge >= reset_cycles);
                #0.3;
                rst_n  = 1'b1;
                hs_low = 1'b0;
            end
            begin
                repeat (2) @(posedge pclk);
                pclk_armed = 1'b1;
                apb_low    = 1'b1;
                @(posedge pclk);
                #2.0;
                presetn = 1'b1;
                apb_low = 1'b0;
            end
        join

        repeat (SETTLE_CYCLES) @(posedge clk);
        power_up = 1'b0;

        $display("four_state: edge from which each output stays known, counted from the first edge of its reset");
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (known_from[slot] < 0) begin
                $display("four_state:   %-12s never", slot_name(slot[2:0]));
            end else if (slot < 6) begin
                $display("four_state:   %-12s clk edge %0d", slot_name(slot[2:0]), known_from[slot]);
            end else begin
                $display("four_state:   %-12s pclk edge %0d", slot_name(slot[2:0]), known_from[slot]);
            end
        end

        phase_name = "after power-up reset";
        expect_read(ID_VALUE, 1'b0);

        // Core reset alone in mid-run, with an APB read inside it
        phase_name = "rst_n alone";
        core_reset_alone;

        phase_name = "after rst_n alone";
        expect_read(ID_VALUE, 1'b0);

        // APB reset alone, read in the first pclk cycle after it
        phase_name = "presetn alone";
        apb_reset_alone;

        phase_name = "end of run";
        repeat (SETTLE_CYCLES) @(posedge clk);

        $display("four_state: outputs after the run: pred_ready %b mv_ready %b col_ready %b dreq_valid %b dec_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                 pred_ready, mv_ready, col_ready, dreq_valid, dec_valid, apb_pready, apb_pslverr, scan_out);
        // Data outputs are only reported, because their valid qualifies them
        $display("four_state: unknown data bits after the run: dreq_data %0d, dec_data %0d, apb_prdata %0d, ref_out %0d",
                 unknown_bits({449'd0, dreq_data}), unknown_bits({385'd0, dec_data}),
                 unknown_bits({481'd0, apb_prdata}), unknown_bits(ref_out));
        $display("four_state: checked 5 handshake outputs and scan_out (8 bits) on %0d clk edges, apb_pready and apb_pslverr on %0d pclk edges, %0d samples",
                 clk_checked, pclk_checked, samples);

        if (failures != 0) begin
            $display("four_state: FAIL, %0d unknown or wrong samples", failures);
            $fatal(1, "four-state reset check failed");
        end
        $display("four_state: PASS");
        $finish;
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        #2000.0;
        $display("four_state: FAIL, run did not end within 2000 ns");
        $fatal(1, "four-state reset check timed out");
    end

endmodule
