`timescale 1ns/1ps
// ============================================================================
// blackbuck_md_apb_reset_tb.sv
// Resets around APB accesses and held register writes
// ============================================================================

module blackbuck_md_apb_reset_tb;

    // ========================================================================
    // Clocks
    // ========================================================================

    localparam real PCLK_PERIOD = 10.0;
    localparam real APB_DRIVE   = 1.0;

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
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // Ports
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
    // Registers and limits
    // ========================================================================

    localparam [31:0] ID_VALUE      = 32'h424D_4401;
    localparam [11:0] ADDR_ID       = 12'h000;
    localparam [11:0] ADDR_STATUS   = 12'h004;
    localparam [11:0] ADDR_SET_CTRL = 12'h008;
    localparam [11:0] ADDR_MB_DONE  = 12'h00C;
    localparam [11:0] ADDR_LAMBDA   = 12'h010;
    localparam [11:0] ADDR_WIDTH    = 12'h018;
    localparam [11:0] ADDR_COUNT    = 12'h01C;

    // A normal access takes about five pclk cycles.
    localparam integer APB_LIMIT    = 100;
    localparam integer LONG_LIMIT   = 1000;
    localparam integer QUICK_LIMIT  = 20;
    localparam integer HELD_CYCLES  = 30;
    localparam integer BEAT_LIMIT   = 2000;
    localparam integer DEC_LIMIT    = 4000;

    // Pass 17 is reserved, so such a beat is dropped and sets STATUS.ORDER.
    localparam [7:0]  RESERVED_TAG  = {5'd17, 3'd0};

    // ========================================================================
    // Case data
    // ========================================================================

    // Macroblock 0 of the P-slice case gives one whole macroblock, and the
    // first original beat of macroblock 1 follows it in the same file.
    localparam string CASE_DIR = "tests/cases/pslice/";

    localparam integer CASE_WORDS = 4096;

    reg [31:0]  header_words  [0:7];
    reg [31:0]  mb_words      [0:CASE_WORDS-1];
    reg [263:0] shape_beats   [0:CASE_WORDS-1];
    reg [263:0] direct_beats  [0:CASE_WORDS-1];
    reg [63:0]  vector_beats  [0:CASE_WORDS-1];

    integer shape_count  = 0;
    integer direct_count = 0;
    integer vector_count = 0;

    // Each file is read over the range that the header gives, because
    // $readmemh reports a file shorter than its array.
    initial begin
        $readmemh({CASE_DIR, "header.hex"}, header_words);
        if (8 * header_words[0] <= CASE_WORDS && header_words[3] <= CASE_WORDS &&
            header_words[4] <= CASE_WORDS && header_words[5] <= CASE_WORDS) begin
            $readmemh({CASE_DIR, "mb.hex"},     mb_words,     0, 8 * header_words[0] - 1);
            $readmemh({CASE_DIR, "shape.hex"},  shape_beats,  0, header_words[3] - 1);
            $readmemh({CASE_DIR, "direct.hex"}, direct_beats, 0, header_words[4] - 1);
            $readmemh({CASE_DIR, "mv.hex"},     vector_beats, 0, header_words[5] - 1);
            shape_count  = mb_words[2];
            direct_count = mb_words[3];
            vector_count = mb_words[4];
        end
    end

    // ========================================================================
    // Verdicts
    // ========================================================================

    integer tests_run    = 0;
    integer tests_failed = 0;
    integer test_errors  = 0;
    string  test_name    = "";

    // An access without apb_pready leaves the bridge busy, so the rest of
    // the test's accesses are skipped rather than reported one by one.
    reg     bridge_hung  = 1'b0;

    task automatic start_test(input string name);
        test_name   = name;
        test_errors = 0;
        bridge_hung = 1'b0;
    endtask

    task automatic report(input string text);
        test_errors = test_errors + 1;
        $display("apb_reset: %s: %s (at %0t ps)", test_name, text, $time);
    endtask

    task automatic finish_test;
        tests_run = tests_run + 1;
        if (test_errors == 0) begin
            $display("apb_reset: %s: PASS", test_name);
        end else begin
            tests_failed = tests_failed + 1;
            $display("apb_reset: %s: FAIL", test_name);
        end
    endtask

    function automatic string phase_text(input real phase);
        if (phase < 0.0) begin
            phase_text = $sformatf("-%0.3f", -phase);
        end else begin
            phase_text = $sformatf("+%0.3f", phase);
        end
    endfunction

    // ========================================================================
    // Output monitors
    // ========================================================================

    // Bench inputs never change at a rising clk edge, and outputs change
    // after it, so the values read at the edge are the ones it transfers.
    integer     dreq_count = 0;
    integer     dec_count  = 0;
    reg [127:0] dec_header = 128'd0;

    always @(posedge clk) begin
        if (dreq_valid === 1'b1 && dreq_ready === 1'b1) begin
            dreq_count <= dreq_count + 1;
        end

        if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
            if (dec_count == 0) begin
                dec_header <= dec_data;
            end
            dec_count <= dec_count + 1;
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // The master drives 1 ns after a pclk edge and samples apb_pready at the
    // edge. setup_driven marks the edge before the one that samples the setup
    // phase, so the request launches two edges after it.
    event setup_driven;
    reg   apb_abandon = 1'b0;

    task automatic apb_drive_setup(input bit write, input [11:0] address, input [31:0] data);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = data;

        @(posedge pclk);
        #(APB_DRIVE);
        apb_penable = 1'b1;
    endtask

    task automatic apb_start(input bit write, input [11:0] address, input [31:0] data);
        @(posedge pclk);
        -> setup_driven;
        #(APB_DRIVE);
        apb_drive_setup(write, address, data);
    endtask

    // cycles counts pclk edges from the one that samples the setup phase to
    // the one at which apb_pready is seen.
    task automatic apb_finish(input integer limit, output bit answered, output [31:0] read_data,
                              output error, output integer cycles);
        cycles = 1;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && !apb_abandon && cycles < limit) begin
            cycles = cycles + 1;
            @(posedge pclk);
        end

        answered  = (apb_pready === 1'b1) && !apb_abandon;
        read_data = apb_prdata;
        error     = apb_pslverr;

        #(APB_DRIVE);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic report_hung(input integer limit, input string what);
        report($sformatf("no apb_pready within %0d pclk cycles, %s, later accesses skipped",
                         limit, what));
        bridge_hung = 1'b1;
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] expected, input integer limit,
                               input string what);
        bit          answered;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        if (!bridge_hung) begin
            apb_start(1'b0, address, 32'd0);
            apb_finish(limit, answered, read_data, error, cycles);

            if (!answered) begin
                report_hung(limit, what);
            end else if (error !== 1'b0 || read_data !== expected) begin
                report($sformatf("%s gives %h with apb_pslverr %b, expected %h with 0",
                                 what, read_data, error, expected));
            end
        end
    endtask

    task automatic expect_write(input [11:0] address, input [31:0] data, input integer limit,
                                input string what);
        bit          answered;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        if (!bridge_hung) begin
            apb_start(1'b1, address, data);
            apb_finish(limit, answered, read_data, error, cycles);

            if (!answered) begin
                report_hung(limit, what);
            end else if (error !== 1'b0) begin
                report($sformatf("%s ends with apb_pslverr %b", what, error));
            end
        end
    endtask

    // ========================================================================
    // Stream drivers
    // ========================================================================

    task automatic send_pred(input [263:0] beat, input string what);
        integer waited;

        @(negedge clk);
        pred_tag   = beat[263:256];
        pred_data  = beat[255:0];
        pred_valid = 1'b1;

        waited = 0;
        @(posedge clk);
        while (pred_ready !== 1'b1 && waited < BEAT_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end
        if (pred_ready !== 1'b1) begin
            report($sformatf("pred_ready stays low for %0d clk cycles, %s", BEAT_LIMIT, what));
        end

        #0.1;
        pred_valid = 1'b0;
    endtask

    task automatic send_vector(input [63:0] beat);
        integer waited;

        @(negedge clk);
        mv_data  = beat;
        mv_valid = 1'b1;

        waited = 0;
        @(posedge clk);
        while (mv_ready !== 1'b1 && waited < BEAT_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end
        if (mv_ready !== 1'b1) begin
            report($sformatf("mv_ready stays low for %0d clk cycles", BEAT_LIMIT));
        end

        #0.1;
        mv_valid = 1'b0;
    endtask

    task automatic send_order_violation;
        send_pred({RESERVED_TAG, 256'd0}, "beat with a reserved pass code");
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================

    // Both domains are reset at the start of every test, so that a hung
    // bridge from an earlier test cannot reach the next one.
    task automatic reset_both;
        @(posedge pclk);
        #(APB_DRIVE);
        rst_n       = 1'b0;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_abandon = 1'b0;
        pred_valid  = 1'b0;
        mv_valid    = 1'b0;
        dreq_ready  = 1'b1;
        dec_ready   = 1'b1;

        repeat (3) @(posedge pclk);
        #(APB_DRIVE);
        rst_n   = 1'b1;
        presetn = 1'b1;

        repeat (5) @(posedge pclk);
        dreq_count = 0;
        dec_count  = 0;
    endtask

    // rst_n is released 1 ns after a pclk edge, after at least three pclk
    // cycles low, which covers the whole clk-side sequence.
    task automatic release_core_reset;
        repeat (3) @(posedge pclk);
        #(APB_DRIVE);
        rst_n = 1'b1;
    endtask

    // ========================================================================
    // A1: core reset at the launching edge
    // ========================================================================

    // At the in-window phases the bridge's request flop is given the launch
    // value at the launching edge while its other flops take the reset, as a
    // flop with a slower D path would. Zero-delay simulation cannot show that
    // split any other way.
    task automatic core_reset_phase(input real phase, input bit deposit);
        bit          answered;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        start_test($sformatf("A1 phase %s ns", phase_text(phase)));
        if (deposit) begin
            test_name = {test_name, ", split"};
        end
        reset_both;

        expect_write(ADDR_LAMBDA, 32'h5C, APB_LIMIT, "write of LAMBDA before the reset");

        fork
            begin
                apb_start(1'b0, ADDR_ID, 32'd0);
                apb_finish(APB_LIMIT, answered, read_data, error, cycles);
            end
            begin
                @(setup_driven);
                #(2.0 * PCLK_PERIOD + phase);
                rst_n = 1'b0;
                if (deposit) begin
                    #(0.001 - phase);
                    u_dut.u_apb_bridge.req = 1'b1;
                end
            end
        join

        // Interrupted read
        if (!answered) begin
            report_hung(APB_LIMIT, "read of ID during the core reset");
        end else if (phase < 0.0 && (error !== 1'b1 || read_data !== 32'd0)) begin
            report($sformatf("read of ID during the core reset gives %h with apb_pslverr %b, expected 0 with 1",
                             read_data, error));
        end else if (!((error === 1'b1 && read_data === 32'd0) ||
                       (error === 1'b0 && read_data === ID_VALUE))) begin
            report($sformatf("read of ID as the core reset falls gives %h with apb_pslverr %b",
                             read_data, error));
        end

        release_core_reset;

        // Accesses after the reset
        repeat (4) @(posedge pclk);
        expect_read(ADDR_ID,       ID_VALUE, LONG_LIMIT, "read of ID after the core reset");
        expect_read(ADDR_STATUS,   32'd0,    APB_LIMIT, "read of STATUS after the core reset");
        expect_read(ADDR_LAMBDA,   32'd0,    APB_LIMIT, "read of LAMBDA after the core reset");
        expect_read(ADDR_SET_CTRL, 32'd0,    APB_LIMIT, "read of SET_CTRL after the core reset");
        expect_write(ADDR_LAMBDA,  32'h27,   APB_LIMIT, "write of LAMBDA after the core reset");
        expect_read(ADDR_LAMBDA,   32'h27,   APB_LIMIT, "read of LAMBDA after its write");

        finish_test;
    endtask

    // ========================================================================
    // A1: first accesses after a core reset
    // ========================================================================

    // rst_n rises 1 ns after edge 0 and the setup phase is sampled at edge
    // release_edge. The bridge's reset synchronizer and its plain stage are
    // high from edges 2 and 3, so edges 1 and 2 see the error response and
    // edge 3 a normal one.
    task automatic core_release_access(input integer release_edge);
        bit          answered;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        start_test($sformatf("A1 release, setup at edge %0d", release_edge));
        reset_both;

        @(posedge pclk);
        #(APB_DRIVE);
        rst_n = 1'b0;
        repeat (3) @(posedge pclk);

        #(APB_DRIVE);
        rst_n = 1'b1;
        repeat (release_edge - 1) @(posedge pclk);
        if (release_edge > 1) begin
            #(APB_DRIVE);
        end
        apb_drive_setup(1'b0, ADDR_ID, 32'd0);
        apb_finish(APB_LIMIT, answered, read_data, error, cycles);

        if (!answered) begin
            report_hung(APB_LIMIT, "read of ID");
        end else if (release_edge < 3 && (error !== 1'b1 || read_data !== 32'd0)) begin
            report($sformatf("read of ID gives %h with apb_pslverr %b, expected 0 with 1",
                             read_data, error));
        end else if (release_edge >= 3 && (error !== 1'b0 || read_data !== ID_VALUE)) begin
            report($sformatf("read of ID gives %h with apb_pslverr %b, expected %h with 0",
                             read_data, error, ID_VALUE));
        end

        expect_read(ADDR_ID, ID_VALUE, APB_LIMIT, "next read of ID");

        finish_test;
    endtask

    // ========================================================================
    // A2: APB reset at the launching edge
    // ========================================================================

    // The write of 1 to STATUS is the last access before the read of ID, and
    // STATUS.ORDER is set again between the two. A second execution of that
    // write would clear the bit, so STATUS must still read 1 afterwards.
    task automatic apb_reset_phase(input real phase, input bit deposit);
        bit          answered;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        start_test($sformatf("A2 phase %s ns", phase_text(phase)));
        if (deposit) begin
            test_name = {test_name, ", split"};
        end
        reset_both;

        // W1C and order bit
        send_order_violation;
        expect_read(ADDR_STATUS,  32'd1,  APB_LIMIT, "read of STATUS after an order violation");
        expect_write(ADDR_STATUS, 32'd1,  APB_LIMIT, "write of 1 to STATUS");
        expect_read(ADDR_STATUS,  32'd0,  APB_LIMIT, "read of STATUS after its clear");

        // Access pair around the reset
        expect_write(ADDR_LAMBDA, 32'h5C, APB_LIMIT, "write of LAMBDA");
        send_order_violation;
        expect_write(ADDR_STATUS, 32'd1,  APB_LIMIT, "write of 1 to STATUS");
        send_order_violation;

        fork
            begin
                apb_start(1'b0, ADDR_ID, 32'd0);
                apb_finish(APB_LIMIT, answered, read_data, error, cycles);
            end
            begin
                @(setup_driven);
                #(2.0 * PCLK_PERIOD + phase);
                presetn     = 1'b0;
                apb_abandon = 1'b1;
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
                if (deposit) begin
                    #(0.001 - phase);
                    u_dut.u_apb_bridge.req = 1'b1;
                end
            end
        join

        if (answered) begin
            report("read of ID sees apb_pready although the APB reset abandoned it");
        end

        // First cycle after the reset
        repeat (2) @(posedge pclk);
        #(APB_DRIVE);
        presetn     = 1'b1;
        apb_abandon = 1'b0;
        apb_drive_setup(1'b0, ADDR_ID, 32'd0);
        apb_finish(APB_LIMIT, answered, read_data, error, cycles);
        if (!answered) begin
            report_hung(APB_LIMIT, "read of ID in the first cycle after the APB reset");
        end else if (error !== 1'b0 || read_data !== ID_VALUE) begin
            report($sformatf("read of ID in the first cycle after the APB reset gives %h with apb_pslverr %b",
                             read_data, error));
        end

        // Registers unaffected
        expect_read(ADDR_STATUS,   32'd1,  APB_LIMIT, "read of STATUS after the APB reset");
        expect_read(ADDR_LAMBDA,   32'h5C, APB_LIMIT, "read of LAMBDA after the APB reset");
        expect_read(ADDR_SET_CTRL, 32'd0,  APB_LIMIT, "read of SET_CTRL after the APB reset");
        expect_read(ADDR_MB_DONE,  32'd0,  APB_LIMIT, "read of MB_DONE after the APB reset");

        finish_test;
    endtask

    // ========================================================================
    // B: held write abandoned by an APB reset
    // ========================================================================

    // Macroblock 0 runs in set 0 and its decision waits at the port with
    // dec_ready low. Macroblock 1 takes set 1, so set 0 is the next set and
    // still in use, and a write of LAMBDA is held.
    task automatic hold_write_setup;
        integer beat_index;
        integer vector_index;
        integer waited;

        reset_both;
        @(negedge clk);
        dec_ready = 1'b0;

        // Macroblock 0 in set 0
        send_pred(shape_beats[0], "first original beat of macroblock 0");
        expect_read(ADDR_SET_CTRL, 32'h000, APB_LIMIT, "read of SET_CTRL after macroblock 0 starts");

        // Set 1 armed
        expect_write(ADDR_WIDTH,    32'd3, APB_LIMIT, "write of WIDTH to set 1");
        expect_write(ADDR_COUNT,    32'd3, APB_LIMIT, "write of COUNT to set 1");
        expect_write(ADDR_SET_CTRL, 32'd1, APB_LIMIT, "write of SET_CTRL.ARM");
        expect_read(ADDR_SET_CTRL,  32'd1, APB_LIMIT, "read of SET_CTRL after ARM");

        // Rest of macroblock 0
        fork
            begin
                for (beat_index = 1; beat_index < shape_count; beat_index = beat_index + 1) begin
                    send_pred(shape_beats[beat_index], "shape beat of macroblock 0");
                end
            end
            begin
                for (vector_index = 0; vector_index < vector_count; vector_index = vector_index + 1) begin
                    send_vector(vector_beats[vector_index]);
                end
            end
        join

        waited = 0;
        while (dreq_count == 0 && waited < DEC_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end
        if (dreq_count == 0) begin
            report("no direct request for macroblock 0");
        end

        for (beat_index = 0; beat_index < direct_count; beat_index = beat_index + 1) begin
            send_pred(direct_beats[beat_index], "direct beat of macroblock 0");
        end

        // Macroblock 1 takes set 1
        send_pred(shape_beats[shape_count], "first original beat of macroblock 1");

        waited = 0;
        while (dec_valid !== 1'b1 && waited < DEC_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end
        if (dec_valid !== 1'b1) begin
            report("no decision of macroblock 0 at the port");
        end else if (dec_data[89] !== 1'b0) begin
            report($sformatf("decision of macroblock 0 names set %b", dec_data[89]));
        end

        expect_read(ADDR_SET_CTRL, 32'h100, APB_LIMIT, "read of SET_CTRL after macroblock 1 starts");
        expect_read(ADDR_STATUS,   32'd0,   APB_LIMIT, "read of STATUS after both macroblocks start");

        // Held write
        apb_start(1'b1, ADDR_LAMBDA, 32'h99);
        repeat (HELD_CYCLES) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                report("write of LAMBDA to the next set in use is not held");
            end
        end

        // APB reset of two cycles
        #(APB_DRIVE);
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        repeat (2) @(posedge pclk);
        #(APB_DRIVE);
        presetn = 1'b1;
        repeat (1) @(posedge pclk);
    endtask

    task automatic wait_decision_sent;
        integer waited;
        integer beats;

        @(negedge clk);
        dec_ready = 1'b1;

        waited = 0;
        while (dec_count == 0 && waited < DEC_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end

        beats = 1 + (dec_header[47:40] + 3) / 4;
        while (dec_count < beats && waited < DEC_LIMIT) begin
            waited = waited + 1;
            @(posedge clk);
        end
        if (dec_count < beats) begin
            report($sformatf("decision of macroblock 0 not sent, %0d beats", dec_count));
        end
    endtask

    // Each test builds the held write again, so that its result does not
    // depend on the one before.
    task automatic held_write_lands;
        start_test("B1 held write abandoned, read after the APB reset");
        hold_write_setup;
        expect_read(ADDR_ID,     ID_VALUE, QUICK_LIMIT, "read of ID after the APB reset");
        expect_read(ADDR_LAMBDA, 32'd0,    QUICK_LIMIT, "read of LAMBDA while set 0 is in use");
        wait_decision_sent;
        repeat (5) @(posedge pclk);
        expect_read(ADDR_LAMBDA, 32'h99,   QUICK_LIMIT, "read of LAMBDA after macroblock 0 leaves");
        finish_test;
    endtask

    task automatic status_write_not_held;
        start_test("B2 held write abandoned, STATUS write after the APB reset");
        hold_write_setup;
        expect_read(ADDR_ID,      ID_VALUE, QUICK_LIMIT, "read of ID after the APB reset");
        send_order_violation;
        expect_read(ADDR_STATUS,  32'd1,    QUICK_LIMIT, "read of STATUS after an order violation");
        expect_write(ADDR_STATUS, 32'd1,    QUICK_LIMIT, "write of 1 to STATUS");
        expect_read(ADDR_STATUS,  32'd0,    QUICK_LIMIT, "read of STATUS after its clear");
        finish_test;
    endtask

    task automatic second_write_ordered;
        bit          answered;
        bit          early;
        reg   [31:0] read_data;
        reg          error;
        integer      cycles;

        start_test("B3 held write abandoned, second LAMBDA write after the APB reset");
        hold_write_setup;
        expect_read(ADDR_ID, ID_VALUE, QUICK_LIMIT, "read of ID after the APB reset");

        if (!bridge_hung) begin
            early = 1'b0;
            fork
                begin
                    apb_start(1'b1, ADDR_LAMBDA, 32'h5A);
                    apb_finish(HELD_CYCLES + DEC_LIMIT / 10, answered, read_data, error, cycles);
                end
                begin
                    repeat (HELD_CYCLES + 2) @(posedge pclk);
                    early = answered;
                    wait_decision_sent;
                end
            join

            if (early) begin
                report("second write of LAMBDA completes while set 0 is in use");
            end else if (!answered) begin
                report_hung(HELD_CYCLES + DEC_LIMIT / 10,
                            "second write of LAMBDA, macroblock 0 has left");
            end else if (error !== 1'b0) begin
                report("second write of LAMBDA ends with apb_pslverr 1");
            end
        end

        expect_read(ADDR_LAMBDA, 32'h5A, QUICK_LIMIT, "read of LAMBDA after both writes");
        finish_test;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    real    reset_phases [0:7];
    integer index;

    initial begin
        reset_phases[0] = -10.010;
        reset_phases[1] = -5.000;
        reset_phases[2] = -0.010;
        reset_phases[3] = -0.001;
        reset_phases[4] = 0.001;
        reset_phases[5] = 0.010;
        reset_phases[6] = 5.000;
        reset_phases[7] = 10.010;

        #0.001;
        if (shape_count != 64 || direct_count != 8 || vector_count < 41 ||
            shape_beats[0][263:256] !== 8'd0 || shape_beats[64][263:256] !== 8'd0) begin
            $display("apb_reset: no P-slice macroblock 0 in %s, tests not run", CASE_DIR);
            $finish;
        end

        // Only a reset edge less than 100 ps before the launching edge falls
        // in a flop's capture window, so only those phases split the bridge.
        for (index = 0; index < 8; index = index + 1) begin
            core_reset_phase(reset_phases[index],
                             reset_phases[index] < 0.0 && reset_phases[index] > -0.1);
        end
        core_release_access(1);
        core_release_access(2);
        core_release_access(3);

        for (index = 0; index < 8; index = index + 1) begin
            apb_reset_phase(reset_phases[index],
                            reset_phases[index] < 0.0 && reset_phases[index] > -0.1);
        end

        held_write_lands;
        status_write_not_held;
        second_write_ordered;

        if (tests_failed == 0) begin
            $display("apb_reset: PASS");
        end else begin
            $display("apb_reset: FAIL (%0d of %0d)", tests_failed, tests_run);
        end
        $finish;
    end

    // Watchdog, ends the run without a verdict
    initial begin
        #400000.0;
        $display("apb_reset: watchdog at %0t ps, run stopped", $time);
        $finish;
    end

endmodule
