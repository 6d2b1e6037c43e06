// ============================================================================
// bbmd_apb_tb.sv
// APB bridge, registers and both resets
// ============================================================================

module bbmd_apb_tb;

    localparam [9:0] ADDR_ID       = 10'h000;
    localparam [9:0] ADDR_STATUS   = 10'h001;
    localparam [9:0] ADDR_SET_CTRL = 10'h002;
    localparam [9:0] ADDR_MB_DONE  = 10'h003;
    localparam [9:0] ADDR_LAMBDA   = 10'h004;
    localparam [9:0] ADDR_SLICE    = 10'h005;
    localparam [9:0] ADDR_WIDTH    = 10'h006;
    localparam [9:0] ADDR_COUNT    = 10'h007;
    localparam [9:0] ADDR_SCALE    = 10'h010;

    localparam [31:0] ID_VALUE = 32'h424D_4401;

    integer seed = 1;
    integer errors = 0;

    function integer pick(input integer low, input integer high);
        pick = low + ({$random(seed)} % (high - low + 1));
    endfunction

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg clk     = 1'b0;
    reg pclk    = 1'b0;
    reg rst_n   = 1'b0;
    reg presetn = 1'b0;

    always #455 clk = ~clk;

    initial begin
        #3170;
        forever #5000 pclk = ~pclk;
    end

    // Core reset staging as the top level builds it
    wire rst_n_sync;
    wire presetn_sync;
    wire core_reset_n_pclk;
    reg  rst_n_stage;
    reg  hold0;
    reg  hold1;
    reg  hs_reset;
    reg  core_reset;

    bbmd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_n_sync)
    );

    always @(posedge clk) begin
        rst_n_stage <= rst_n_sync;
        hold0       <= rst_n_stage;
        hold1       <= hold0;
        hs_reset    <= ~(hold0 & hold1);
        core_reset  <= ~(hold0 | hold1);
    end

    bbmd_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (presetn_sync)
    );

    bbmd_reset_sync u_core_reset_pclk (
        .clk       (pclk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n_pclk)
    );

    // ========================================================================
    // Units under test
    // ========================================================================

    reg         apb_psel    = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite  = 1'b0;
    reg  [11:0] apb_paddr   = 12'd0;
    reg  [31:0] apb_pwdata  = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    wire        req;
    wire [9:0]  req_addr;
    wire        req_write;
    wire [16:0] req_wdata;
    wire        ack;
    wire [31:0] ack_rdata;

    reg         orig_start = 1'b0;
    reg         dec_done   = 1'b0;
    reg         dec_set    = 1'b0;
    reg  [3:0]  status_events = 4'd0;

    wire        next_b_slice;
    wire        take_set;
    wire        set_switch;
    wire        set_in_use;
    wire        set_armed;
    wire [15:0] set_lambda;
    wire [5:0]  set_slice;
    wire [15:0] set_width;
    wire [31:0] set_count;
    wire [15:0] scale_entry;
    wire        desc_valid;
    wire [60:0] desc_data;

    bbmd_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .bridge_rst_n (presetn_sync),
        .core_rst_n   (core_reset_n_pclk),
        .scan_en      (1'b0),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .req          (req),
        .req_addr     (req_addr),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .ack_rdata    (ack_rdata)
    );

    bbmd_regs u_regs (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (1'b0),
        .req                 (req),
        .req_addr            (req_addr),
        .req_write           (req_write),
        .req_wdata           (req_wdata),
        .ack                 (ack),
        .ack_rdata           (ack_rdata),
        .orig_start          (orig_start),
        .take_set            (take_set),
        .set_switch          (set_switch),
        .dec_done            (dec_done),
        .dec_set             (dec_set),
        .status_order        (status_events[0]),
        .status_mv_order     (status_events[1]),
        .status_ref_mismatch (status_events[2]),
        .status_direct_range (status_events[3]),
        .set_in_use          (set_in_use),
        .set_armed           (set_armed),
        .set_lambda          (set_lambda),
        .set_slice           (set_slice),
        .set_width           (set_width),
        .set_count           (set_count),
        .scale_read          (1'b0),
        .scale_set           (1'b0),
        .scale_index         (4'd0),
        .scale_entry         (scale_entry)
    );

    bbmd_sequencer u_sequencer (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (1'b0),
        .orig_start   (orig_start),
        .next_b_slice (next_b_slice),
        .set_in_use   (set_in_use),
        .set_armed    (set_armed),
        .set_lambda   (set_lambda),
        .set_slice    (set_slice),
        .set_width    (set_width),
        .set_count    (set_count),
        .take_set     (take_set),
        .set_switch   (set_switch),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .desc_pop     (desc_valid)
    );

    // ========================================================================
    // Observers
    // ========================================================================

    integer accepted = 0;

    always @(posedge clk) begin
        if (u_regs.accept) begin
            accepted = accepted + 1;
        end
    end

    // apb_pready is a single-cycle pulse and comes only in an access phase.
    reg     in_access = 1'b0;
    integer ready_seen = 0;

    always @(posedge pclk) begin
        if (apb_pready) begin
            ready_seen = ready_seen + 1;
            if (!in_access) begin
                fail("apb_pready outside an access phase");
            end
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // Stimulus changes at the falling pclk edge. A transfer starts at the
    // falling edge on which the task is called and ends at a falling edge.
    task automatic apb(input write, input [11:0] addr, input [31:0] data, input integer limit,
                       input back_to_back, output [31:0] rdata, output error, output done);
        integer waited;
        begin
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = addr;
            apb_pwdata  = data;
            @(negedge pclk);
            apb_penable = 1'b1;
            in_access   = 1'b1;
            waited      = 0;
            while ((apb_pready !== 1'b1) && (waited < limit)) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            done  = (apb_pready === 1'b1);
            rdata = apb_prdata;
            error = apb_pslverr;
            if (done) begin
                @(negedge pclk);
                in_access = 1'b0;
                if (!back_to_back) begin
                    apb_psel    = 1'b0;
                    apb_penable = 1'b0;
                end
            end
        end
    endtask

    task automatic write_ok(input [9:0] word, input [31:0] data);
        reg [31:0] rdata;
        reg        error;
        reg        done;
        begin
            apb(1'b1, {word, 2'b00}, data, 60, 1'b0, rdata, error, done);
            if (!done | error) begin
                fail($sformatf("write %03h: done %0d error %0d", {word, 2'b00}, done, error));
            end
        end
    endtask

    task automatic read_expect(input [9:0] word, input [31:0] want);
        reg [31:0] rdata;
        reg        error;
        reg        done;
        begin
            apb(1'b0, {word, 2'b00}, 32'd0, 60, 1'b0, rdata, error, done);
            if (!done | error | (rdata !== want)) begin
                fail($sformatf("read %03h: done %0d error %0d data %08h, expected %08h",
                               {word, 2'b00}, done, error, rdata, want));
            end
        end
    endtask

    task automatic expect_error(input write, input [9:0] word, input [31:0] data);
        reg [31:0] rdata;
        reg        error;
        reg        done;
        begin
            apb(write, {word, 2'b00}, data, 60, 1'b0, rdata, error, done);
            if (!done | !error | (rdata !== 32'd0)) begin
                fail($sformatf("%0s %03h in core reset: done %0d error %0d data %08h",
                               write ? "write" : "read", {word, 2'b00}, done, error, rdata));
            end
        end
    endtask

    task automatic pulse_orig_start;
        begin
            @(negedge clk);
            orig_start = 1'b1;
            @(negedge clk);
            orig_start = 1'b0;
        end
    endtask

    task automatic pulse_dec_done(input set);
        begin
            @(negedge clk);
            dec_done = 1'b1;
            dec_set  = set;
            @(negedge clk);
            dec_done = 1'b0;
        end
    endtask

    task automatic check_reset_values;
        integer i;
        begin
            read_expect(ADDR_SET_CTRL, 32'h0000_0000);
            read_expect(ADDR_STATUS,   32'h0000_0000);
            read_expect(ADDR_MB_DONE,  32'h0000_0000);
            read_expect(ADDR_LAMBDA,   32'h0000_0000);
            read_expect(ADDR_SLICE,    32'h0000_0000);
            read_expect(ADDR_WIDTH,    32'h0000_0001);
            read_expect(ADDR_COUNT,    32'h0000_0001);
            for (i = 0; i < 16; i = i + 1) begin
                read_expect(ADDR_SCALE + i[9:0], 32'h0000_0000);
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer    i;
    integer    k;
    integer    accepted_before;
    integer    ready_before;
    reg [31:0] rdata;
    reg [31:0] value;
    reg [31:0] expect_lambda;
    reg        error;
    reg        done;
    reg        aborted;
    integer    abandoned;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Both resets, then release
        #20000;
        rst_n   = 1'b1;
        presetn = 1'b1;
        #40000;
        @(negedge pclk);

        // ----------------------------------------------------------------
        // Identification and reset values
        // ----------------------------------------------------------------
        read_expect(ADDR_ID, ID_VALUE);
        check_reset_values;

        // ----------------------------------------------------------------
        // Next set: write and read back, reserved bits, unmapped addresses
        // ----------------------------------------------------------------
        write_ok(ADDR_LAMBDA, 32'hFFFF_FF5A);
        write_ok(ADDR_SLICE,  32'hFFFF_FFFD);
        write_ok(ADDR_WIDTH,  32'h0000_01F0);
        write_ok(ADDR_COUNT,  32'h0001_0001);
        for (i = 0; i < 16; i = i + 1) begin
            write_ok(ADDR_SCALE + i[9:0], 32'hFFFF_F000 | (i * 97));
        end
        read_expect(ADDR_LAMBDA, 32'h0000_005A);
        read_expect(ADDR_SLICE,  32'h0000_0005);
        read_expect(ADDR_WIDTH,  32'h0000_00F0);
        read_expect(ADDR_COUNT,  32'h0000_0001);
        for (i = 0; i < 16; i = i + 1) begin
            read_expect(ADDR_SCALE + i[9:0], (32'h0001_F000 | (i * 97)) & 32'h0001_F7FF);
        end
        write_ok(10'h008, 32'hFFFF_FFFF);
        write_ok(10'h020, 32'hFFFF_FFFF);
        write_ok(10'h3FF, 32'hFFFF_FFFF);
        write_ok(ADDR_ID, 32'h0);
        read_expect(10'h008, 32'h0);
        read_expect(10'h020, 32'h0);
        read_expect(10'h3FF, 32'h0);
        read_expect(ADDR_ID, ID_VALUE);

        // Back-to-back transfers without an idle cycle
        apb(1'b0, 12'h000, 32'd0, 60, 1'b1, rdata, error, done);
        apb(1'b0, 12'h010, 32'd0, 60, 1'b1, value, error, done);
        apb(1'b0, 12'h000, 32'd0, 60, 1'b0, rdata, error, done);
        if ((rdata !== ID_VALUE) | (value !== 32'h5A) | error | !done) begin
            fail("back-to-back reads");
        end

        // ----------------------------------------------------------------
        // STATUS is sticky and cleared by writing ones
        // ----------------------------------------------------------------
        status_events = 4'b1010;
        @(negedge clk);
        status_events = 4'b0000;
        read_expect(ADDR_STATUS, 32'h0000_000A);
        write_ok(ADDR_STATUS, 32'h0000_0002);
        read_expect(ADDR_STATUS, 32'h0000_0008);
        write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
        read_expect(ADDR_STATUS, 32'h0000_0000);

        // ----------------------------------------------------------------
        // Arm, switch and a write held by a set in use
        // ----------------------------------------------------------------
        write_ok(ADDR_SET_CTRL, 32'h1);
        read_expect(ADDR_SET_CTRL, 32'h0000_0001);
        pulse_orig_start;
        read_expect(ADDR_SET_CTRL, 32'h0000_0100);
        read_expect(ADDR_LAMBDA, 32'h0000_0000);

        // Set 0 is next and free, so its writes go through
        write_ok(ADDR_LAMBDA, 32'h0000_0033);
        write_ok(ADDR_SET_CTRL, 32'h1);
        pulse_orig_start;
        read_expect(ADDR_SET_CTRL, 32'h0000_0000);

        // Set 1 is next and still holds a macroblock, so the write waits
        apb(1'b1, {ADDR_LAMBDA, 2'b00}, 32'h0000_0077, 40, 1'b0, rdata, error, done);
        if (done) begin
            fail("write to a set in use was not held");
        end
        pulse_dec_done(1'b1);
        while (apb_pready !== 1'b1) @(negedge pclk);
        if (apb_pslverr) begin
            fail("held write completed with PSLVERR");
        end
        @(negedge pclk);
        in_access   = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        read_expect(ADDR_LAMBDA, 32'h0000_0077);
        read_expect(ADDR_MB_DONE, 32'h0000_0001);
        pulse_dec_done(1'b0);
        read_expect(ADDR_MB_DONE, 32'h0000_0002);

        // ----------------------------------------------------------------
        // Core reset held low: accesses fail at once and have no effect
        // ----------------------------------------------------------------
        @(negedge pclk);
        #1234;
        rst_n = 1'b0;
        @(negedge pclk);
        @(negedge pclk);
        expect_error(1'b0, ADDR_ID, 32'd0);
        expect_error(1'b1, ADDR_LAMBDA, 32'h0000_00EE);
        #50000;
        @(negedge pclk);
        #2000;
        rst_n = 1'b1;

        // An access in the first pclk cycle after the release may still see
        // the reset, and then fails without effect.
        @(negedge pclk);
        apb(1'b0, {ADDR_ID, 2'b00}, 32'd0, 60, 1'b0, rdata, error, done);
        if (!done | !((error & (rdata === 32'd0)) | (!error & (rdata === ID_VALUE)))) begin
            fail("first access after core reset");
        end
        $display("first access after a core reset: PSLVERR %0d", error);
        read_expect(ADDR_ID, ID_VALUE);
        check_reset_values;

        // ----------------------------------------------------------------
        // Short core reset while an access is pending, at several phases
        // ----------------------------------------------------------------
        // The request is pending from the access phase until about 35 ns
        // later, so pulses at 2.5 ns steps from the access phase land in it.
        for (k = 0; k < 14; k = k + 1) begin
            value = 32'h40 + k;
            fork
                apb(k % 2, {ADDR_LAMBDA, 2'b00}, value, 60, 1'b0, rdata, error, done);
                begin
                    @(negedge pclk);
                    #(2500 * k + pick(0, 400));
                    rst_n = 1'b0;
                    #2000;
                    rst_n = 1'b1;
                end
            join
            if (!done | !error | (rdata !== 32'd0)) begin
                fail($sformatf("access pending at a short core reset (phase %0d): done %0d error %0d data %08h",
                               k, done, error, rdata));
            end

            // The request was dropped, or was ignored when the core left reset
            repeat (4) @(negedge pclk);
            read_expect(ADDR_LAMBDA, 32'h0);
            write_ok(ADDR_LAMBDA, 32'h11);
            read_expect(ADDR_LAMBDA, 32'h11);
            #1000;
            rst_n = 1'b0;
            #2000;
            rst_n = 1'b1;
            repeat (3) @(negedge pclk);
        end
        check_reset_values;

        // ----------------------------------------------------------------
        // presetn alone during a write, at several phases
        // ----------------------------------------------------------------
        expect_lambda = 32'h0;
        abandoned     = 0;
        for (k = 0; k < 18; k = k + 1) begin
            value = 32'h80 + k;
            accepted_before = accepted;
            ready_before    = ready_seen;
            aborted         = 1'b0;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b1;
            apb_paddr   = {ADDR_LAMBDA, 2'b00};
            apb_pwdata  = value;
            @(negedge pclk);
            apb_penable = 1'b1;
            in_access   = 1'b1;
            fork
                begin
                    #(2500 * k + pick(0, 400));
                    // Once apb_pready is high the transfer ends at the next
                    // edge whatever presetn does, so it is not abandoned.
                    if (in_access & (apb_pready !== 1'b1)) begin
                        presetn     = 1'b0;
                        apb_psel    = 1'b0;
                        apb_penable = 1'b0;
                        in_access   = 1'b0;
                        aborted     = 1'b1;
                        #(k % 2 ? 2000 : 25000);
                        presetn     = 1'b1;
                    end
                end
                begin
                    while (in_access & (apb_pready !== 1'b1)) @(negedge pclk);
                    if (in_access) begin
                        @(negedge pclk);
                        in_access   = 1'b0;
                        apb_psel    = 1'b0;
                        apb_penable = 1'b0;
                    end
                end
            join
            if (aborted) begin
                abandoned = abandoned + 1;
                if (ready_seen != ready_before) begin
                    fail($sformatf("abandoned write (phase %0d) saw apb_pready", k));
                end
            end

            // First setup phase in the pclk cycle in which presetn rises
            @(negedge pclk);
            apb(1'b0, {ADDR_LAMBDA, 2'b00}, 32'd0, 60, 1'b0, rdata, error, done);
            if (accepted - accepted_before > 1) begin
                expect_lambda = value;
            end
            if (!done | error | (rdata !== expect_lambda)) begin
                fail($sformatf("read after presetn (phase %0d, aborted %0d): done %0d error %0d data %08h, expected %08h",
                               k, aborted, done, error, rdata, expect_lambda));
            end
            read_expect(ADDR_ID, ID_VALUE);
            read_expect(ADDR_MB_DONE, 32'h0);
        end
        if (abandoned < 12) begin
            fail($sformatf("only %0d writes were abandoned", abandoned));
        end
        $display("writes abandoned by presetn: %0d of 18", abandoned);

        // presetn during a read leaves the core alone as well
        status_events = 4'b0001;
        @(negedge clk);
        status_events = 4'b0000;
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = {ADDR_STATUS, 2'b00};
        @(negedge pclk);
        apb_penable = 1'b1;
        #3000;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        #2000;
        presetn     = 1'b1;
        @(negedge pclk);
        read_expect(ADDR_STATUS, 32'h1);

        // ----------------------------------------------------------------
        // End
        // ----------------------------------------------------------------
        $display("accesses accepted by the core: %0d", accepted);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        fail("timeout");
        $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
