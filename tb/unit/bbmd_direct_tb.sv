// ============================================================================
// bbmd_direct_tb.sv
// Direct derivation with neighbours, colocated buffer and sets
// ============================================================================

module bbmd_direct_tb;

    parameter MBS      = 1;
    parameter RECORDS  = 1;
    parameter PICTURES = 1;

    // ========================================================================
    // Case tables
    // ========================================================================

    reg [31:0]  header_case  [0:3];
    reg [31:0]  picture_case [0:20*PICTURES-1];
    reg [31:0]  mb_case      [0:MBS-1];
    reg [991:0] motion_case  [0:MBS-1];
    reg [135:0] col_case     [0:RECORDS-1];
    reg [63:0]  dreq_case    [0:4*MBS-1];
    reg [63:0]  ctx_case     [0:MBS-1];
    reg [619:0] nbr_case     [0:MBS-1];

    initial begin
        $readmemh("header.hex",   header_case);
        $readmemh("pictures.hex", picture_case);
        $readmemh("mb.hex",       mb_case);
        $readmemh("motion.hex",   motion_case);
        $readmemh("col.hex",      col_case);
        $readmemh("dreq.hex",     dreq_case);
        $readmemh("ctx.hex",      ctx_case);
        $readmemh("nbr.hex",      nbr_case);
    end

    integer seed;
    reg     stalls;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        stalls = $test$plusargs("stalls");
    end

    function integer pick(input integer low, input integer high);
        pick = low + ({$random(seed)} % (high - low + 1));
    endfunction

    // ========================================================================
    // Clock and reset
    // ========================================================================

    reg clk        = 1'b0;
    reg hs_reset   = 1'b1;
    reg core_reset = 1'b1;
    reg running    = 1'b0;

    always #1 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        repeat (10) @(negedge clk);
        core_reset = 1'b0;
        @(negedge clk);
        hs_reset = 1'b0;
        @(negedge clk);
        running = 1'b1;
    end

    // ========================================================================
    // Units under test
    // ========================================================================

    reg          req       = 1'b0;
    reg  [9:0]   req_addr  = 10'd0;
    reg          req_write = 1'b0;
    reg  [16:0]  req_wdata = 17'd0;
    wire         ack;
    wire [31:0]  ack_rdata;

    reg          orig_start = 1'b0;
    reg          wb_valid   = 1'b0;
    reg  [991:0] wb_motion  = 992'd0;
    reg          dec_done   = 1'b0;
    reg          dec_set    = 1'b0;

    reg  [135:0] col_data   = 136'd0;
    reg          col_valid  = 1'b0;
    wire         col_ready;
    reg          dreq_ready = 1'b0;

    wire         next_b_slice;
    wire         take_set;
    wire         set_switch;
    wire         set_in_use;
    wire         set_armed;
    wire [15:0]  set_lambda;
    wire [5:0]   set_slice;
    wire [15:0]  set_width;
    wire [31:0]  set_count;
    wire         scale_read;
    wire         scale_set;
    wire [3:0]   scale_index;
    wire [15:0]  scale_entry;
    wire         status_direct_range;

    wire         desc_valid;
    wire [60:0]  desc_data;
    wire         desc_pop;

    wire         col_request;
    wire         col_rec_valid;
    wire [135:0] col_rec_data;
    wire         col_mem_ce;
    wire         col_mem_we;
    wire [7:0]   col_mem_addr;
    wire [135:0] col_mem_wdata;
    wire [135:0] col_mem_rdata;

    wire         nb_fetch;
    wire [7:0]   nb_col;
    wire         nb_top;
    wire [7:0]   nb_width;
    wire         nb_done;
    wire [7:0]   nb_wb_col;
    wire [247:0] nb_left;
    wire [247:0] nb_above;
    wire [61:0]  nb_above_right;
    wire [61:0]  nb_above_left;
    wire         nb_avail_left;
    wire         nb_avail_above;
    wire         nb_avail_above_right;
    wire         nb_avail_above_left;
    wire [3:0]   above_mem_ce;
    wire         above_mem_we;
    wire [7:0]   above_mem_addr;
    wire [255:0] above_mem_wdata;
    wire [255:0] above_mem_rdata;

    wire         dctx_valid;
    wire [7:0]   dctx_lambda;
    wire         dctx_b_slice;
    wire         dctx_set;
    wire [15:0]  dctx_index;
    wire         dctx_first;
    wire         dctx_avail_left;
    wire         dctx_avail_above;
    wire         dctx_avail_above_right;
    wire         dctx_avail_above_left;
    wire [247:0] dctx_left;
    wire [247:0] dctx_above;
    wire [61:0]  dctx_above_right;
    wire [61:0]  dctx_above_left;
    wire [247:0] dctx_direct;
    wire [3:0]   dctx_range_fail;

    wire [63:0]  dreq_data;
    wire         dreq_valid;
    wire         dreq_open;
    wire         dreq_pred_l0;
    wire         dreq_pred_l1;
    wire         dreq_b_slice;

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
        .status_order        (1'b0),
        .status_mv_order     (1'b0),
        .status_ref_mismatch (1'b0),
        .status_direct_range (status_direct_range),
        .set_in_use          (set_in_use),
        .set_armed           (set_armed),
        .set_lambda          (set_lambda),
        .set_slice           (set_slice),
        .set_width           (set_width),
        .set_count           (set_count),
        .scale_read          (scale_read),
        .scale_set           (scale_set),
        .scale_index         (scale_index),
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
        .desc_pop     (desc_pop)
    );

    bbmd_direct u_direct (
        .clk                    (clk),
        .hs_reset               (hs_reset),
        .core_reset             (core_reset),
        .scan_en                (1'b0),
        .desc_valid             (desc_valid),
        .desc_data              (desc_data),
        .desc_pop               (desc_pop),
        .scale_read             (scale_read),
        .scale_set              (scale_set),
        .scale_index            (scale_index),
        .scale_entry            (scale_entry),
        .col_request            (col_request),
        .col_rec_valid          (col_rec_valid),
        .col_rec_data           (col_rec_data),
        .nb_fetch               (nb_fetch),
        .nb_col                 (nb_col),
        .nb_top                 (nb_top),
        .nb_width               (nb_width),
        .nb_done                (nb_done),
        .nb_wb_col              (nb_wb_col),
        .nb_left                (nb_left),
        .nb_above               (nb_above),
        .nb_above_right         (nb_above_right),
        .nb_above_left          (nb_above_left),
        .nb_avail_left          (nb_avail_left),
        .nb_avail_above         (nb_avail_above),
        .nb_avail_above_right   (nb_avail_above_right),
        .nb_avail_above_left    (nb_avail_above_left),
        .wb_valid               (wb_valid),
        .dctx_valid             (dctx_valid),
        .dctx_lambda            (dctx_lambda),
        .dctx_b_slice           (dctx_b_slice),
        .dctx_set               (dctx_set),
        .dctx_index             (dctx_index),
        .dctx_first             (dctx_first),
        .dctx_avail_left        (dctx_avail_left),
        .dctx_avail_above       (dctx_avail_above),
        .dctx_avail_above_right (dctx_avail_above_right),
        .dctx_avail_above_left  (dctx_avail_above_left),
        .dctx_left              (dctx_left),
        .dctx_above             (dctx_above),
        .dctx_above_right       (dctx_above_right),
        .dctx_above_left        (dctx_above_left),
        .dctx_direct            (dctx_direct),
        .dctx_range_fail        (dctx_range_fail),
        .dreq_data              (dreq_data),
        .dreq_valid             (dreq_valid),
        .dreq_ready             (dreq_ready),
        .dreq_open              (dreq_open),
        .dreq_pred_l0           (dreq_pred_l0),
        .dreq_pred_l1           (dreq_pred_l1),
        .dreq_b_slice           (dreq_b_slice),
        .status_direct_range    (status_direct_range)
    );

    bbmd_neighbor u_neighbor (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (1'b0),
        .fetch_start       (nb_fetch),
        .fetch_col         (nb_col),
        .fetch_top         (nb_top),
        .fetch_width       (nb_width),
        .fetch_done        (nb_done),
        .wb_valid          (wb_valid),
        .wb_motion         (wb_motion),
        .wb_col            (nb_wb_col),
        .left              (nb_left),
        .above             (nb_above),
        .above_right       (nb_above_right),
        .above_left        (nb_above_left),
        .avail_left        (nb_avail_left),
        .avail_above       (nb_avail_above),
        .avail_above_right (nb_avail_above_right),
        .avail_above_left  (nb_avail_above_left),
        .mem_ce            (above_mem_ce),
        .mem_we            (above_mem_we),
        .mem_addr          (above_mem_addr),
        .mem_wdata         (above_mem_wdata),
        .mem_rdata         (above_mem_rdata)
    );

    bbmd_col_fifo u_col_fifo (
        .clk         (clk),
        .hs_reset    (hs_reset),
        .core_reset  (core_reset),
        .col_data    (col_data),
        .col_valid   (col_valid),
        .col_ready   (col_ready),
        .rec_request (col_request),
        .rec_valid   (col_rec_valid),
        .rec_data    (col_rec_data),
        .mem_ce      (col_mem_ce),
        .mem_we      (col_mem_we),
        .mem_addr    (col_mem_addr),
        .mem_wdata   (col_mem_wdata),
        .mem_rdata   (col_mem_rdata)
    );

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mem
            bbmd_sram_256x34 u_col_mem (
                .clk   (clk),
                .ce    (col_mem_ce),
                .we    (col_mem_we),
                .addr  (col_mem_addr),
                .wdata (col_mem_wdata[34*m +: 34]),
                .rdata (col_mem_rdata[34*m +: 34])
            );

            bbmd_sram_256x64 u_above_mem (
                .clk   (clk),
                .ce    (above_mem_ce[m]),
                .we    (above_mem_we),
                .addr  (above_mem_addr),
                .wdata (above_mem_wdata[64*m +: 64]),
                .rdata (above_mem_rdata[64*m +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Register access
    // ========================================================================

    // Stimulus changes at the falling edge, so every process and every unit
    // sees it at the same rising edge.
    task automatic reg_access(input write, input [9:0] addr, input [16:0] data,
                              output [31:0] rdata);
        begin
            @(negedge clk);
            req_addr  = addr;
            req_write = write;
            req_wdata = data;
            @(negedge clk);
            req = 1'b1;
            while (ack !== 1'b1) @(negedge clk);
            rdata = ack_rdata;
            req = 1'b0;
            while (ack !== 1'b0) @(negedge clk);
        end
    endtask

    // ========================================================================
    // Software
    // ========================================================================

    integer armed_count   = 0;
    integer started_count = 0;
    reg     software_done = 1'b0;

    initial begin : software
        integer p;
        integer i;
        reg [31:0] unused;
        reg [31:0] readback;
        wait (running);
        for (p = 0; p < PICTURES; p = p + 1) begin
            while (started_count < p) @(negedge clk);
            for (i = 0; i < 4; i = i + 1) begin
                reg_access(1'b1, 10'h004 + i[9:0], picture_case[20*p + i][16:0], unused);
            end
            for (i = 0; i < 16; i = i + 1) begin
                reg_access(1'b1, 10'h010 + i[9:0], picture_case[20*p + 4 + i][16:0], unused);
            end

            // Read back while the direct unit scales with the set in use
            for (i = 0; i < 16; i = i + 1) begin
                reg_access(1'b0, 10'h010 + i[9:0], 17'd0, readback);
                if (readback !== (picture_case[20*p + 4 + i] & 32'h0001_F7FF)) begin
                    errors = errors + 1;
                    $display("ERROR picture %0d SCALE[%0d] read %h, expected %h", p, i, readback,
                             picture_case[20*p + 4 + i] & 32'h0001_F7FF);
                end
            end
            reg_access(1'b1, 10'h002, 17'd1, unused);
            armed_count = p + 1;
        end
        software_done = 1'b1;
    end

    // A SCALE read that meets a table read of the direct unit waits for it.
    integer scale_meets = 0;

    always @(posedge clk) begin
        if (u_regs.pending & u_regs.is_scale & ~u_regs.access_write & u_direct.scale_read) begin
            scale_meets = scale_meets + 1;
        end
    end

    // ========================================================================
    // Originals
    // ========================================================================

    integer ctx_count = 0;

    initial begin : originals
        integer n;
        integer picture;
        wait (running);
        for (n = 0; n < MBS; n = n + 1) begin
            picture = mb_case[n][7:0];
            while (ctx_count + 2 < n) @(negedge clk);
            if (mb_case[n][9]) begin
                while (armed_count <= picture) @(negedge clk);
            end
            repeat (stalls ? pick(8, 60) : 8) @(negedge clk);
            orig_start = 1'b1;
            @(negedge clk);
            orig_start = 1'b0;
            if (mb_case[n][9]) begin
                started_count = picture + 1;
            end
        end
    end

    // ========================================================================
    // Colocated records
    // ========================================================================

    initial begin : records
        integer r;
        wait (running);
        for (r = 0; r < RECORDS; r = r + 1) begin
            @(negedge clk);
            if (stalls) begin
                col_valid = 1'b0;
                repeat (pick(0, 3) == 0 ? pick(1, 30) : 0) @(negedge clk);
            end
            col_valid = 1'b1;
            col_data  = col_case[r];
            while (!col_ready) @(negedge clk);
        end
        @(negedge clk);
        col_valid = 1'b0;
    end

    // ========================================================================
    // Decision stand-in
    // ========================================================================

    integer errors        = 0;
    integer wb_count      = 0;
    integer range_pulses  = 0;
    integer expect_ranges = 0;
    reg     ctx_set [0:MBS-1];

    task automatic check_block(input [61:0] seen, input [61:0] want, input integer n,
                               input [8*12-1:0] name);
        begin
            if (seen !== want) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR mb %0d %0s: %h, expected %h", n, name, seen, want);
                end
            end
        end
    endtask

    always @(posedge clk) begin : context_check
        reg [63:0]  want;
        reg [619:0] nbr;
        integer     b;
        if (dctx_valid) begin
            want = ctx_case[ctx_count];
            nbr  = nbr_case[ctx_count];
            if ({dctx_lambda, dctx_b_slice, dctx_set, dctx_range_fail,
                 dctx_avail_above_left, dctx_avail_above_right, dctx_avail_above,
                 dctx_avail_left, dctx_first, dctx_index} !== want[34:0]) begin
                errors = errors + 1;
                $display("ERROR mb %0d context %h, expected %h", ctx_count,
                         {dctx_lambda, dctx_b_slice, dctx_set, dctx_range_fail,
                          dctx_avail_above_left, dctx_avail_above_right, dctx_avail_above,
                          dctx_avail_left, dctx_first, dctx_index}, want[34:0]);
            end
            if (dctx_avail_left) begin
                for (b = 0; b < 4; b = b + 1) begin
                    check_block(dctx_left[62*b +: 62], nbr[62*b +: 62], ctx_count, "left");
                end
            end
            if (dctx_avail_above) begin
                for (b = 0; b < 4; b = b + 1) begin
                    check_block(dctx_above[62*b +: 62], nbr[248 + 62*b +: 62], ctx_count, "above");
                end
            end
            if (dctx_avail_above_right) begin
                check_block(dctx_above_right, nbr[496 +: 62], ctx_count, "above right");
            end
            if (dctx_avail_above_left) begin
                check_block(dctx_above_left, nbr[558 +: 62], ctx_count, "above left");
            end
            for (b = 0; b < 4; b = b + 1) begin
                check_block(dctx_direct[62*b +: 62],
                            {dreq_case[4*ctx_count + b][61], dreq_case[4*ctx_count + b][59:30],
                             dreq_case[4*ctx_count + b][60], dreq_case[4*ctx_count + b][29:0]},
                            ctx_count, "direct");
            end
            if (want[24:21] != 4'd0) begin
                expect_ranges = expect_ranges + 1;
            end
            ctx_set[ctx_count] = dctx_set;
            ctx_count = ctx_count + 1;
        end
        if (status_direct_range) begin
            range_pulses = range_pulses + 1;
        end
    end

    initial begin : decision
        integer n;
        wait (running);
        for (n = 0; n < MBS; n = n + 1) begin
            while (ctx_count <= n) @(negedge clk);
            repeat (stalls ? pick(2, 60) : 30) @(negedge clk);
            wb_valid  = 1'b1;
            wb_motion = motion_case[n];
            @(negedge clk);
            wb_valid  = 1'b0;
            wb_count = n + 1;
        end
    end

    initial begin : decisions_out
        integer n;
        wait (running);
        for (n = 0; n < MBS; n = n + 1) begin
            while (wb_count <= n) @(negedge clk);
            repeat (stalls ? pick(0, 40) : 5) @(negedge clk);
            dec_done = 1'b1;
            dec_set  = ctx_set[n];
            @(negedge clk);
            dec_done = 1'b0;
        end
    end

    // ========================================================================
    // Request port
    // ========================================================================

    integer beat_count   = 0;
    integer open_count   = 0;
    integer open_due     = -1;
    integer wb_cycle     = 0;
    reg     ready_at_wb  = 1'b0;
    integer latency_max  = 0;
    integer latency_seen = 0;
    reg     valid_before = 1'b0;

    always @(posedge clk) begin : request_check
        reg [63:0] want;
        integer    latency;

        dreq_ready <= stalls ? (pick(0, 3) != 0) : 1'b1;

        if (wb_valid) begin
            wb_cycle    = cycle;
            ready_at_wb = (u_direct.state == 3'd3);
        end

        if (dreq_valid & ~valid_before & (beat_count > 0) & (beat_count % 4 == 0)) begin
            latency = cycle - wb_cycle;
            if (ready_at_wb) begin
                latency_seen = latency_seen + 1;
                if (latency > latency_max) begin
                    latency_max = latency;
                end
            end
        end
        valid_before = dreq_valid;

        if (dreq_open) begin
            want = dreq_case[4*open_count];
            if ((cycle != open_due) | (dreq_pred_l0 !== want[60]) |
                (dreq_pred_l1 !== want[61])) begin
                errors = errors + 1;
                $display("ERROR open %0d at %0d (due %0d), flags %b%b", open_count, cycle,
                         open_due, dreq_pred_l1, dreq_pred_l0);
            end
            open_count = open_count + 1;
        end

        if (dreq_valid & dreq_ready) begin
            want = dreq_case[beat_count];
            if (dreq_data !== want) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR beat %0d (mb %0d): %h, expected %h", beat_count,
                             beat_count / 4, dreq_data, want);
                end
            end
            if (beat_count % 4 == 0) begin
                open_due = cycle + 1;
            end
            beat_count = beat_count + 1;
        end
    end

    // ========================================================================
    // End of run
    // ========================================================================

    initial begin : finish
        reg [31:0] status;
        reg [31:0] done_count;
        wait (running);
        while ((beat_count < 4*MBS) | (ctx_count < MBS) | (wb_count < MBS)) begin
            @(negedge clk);
            if (cycle > 400000) begin
                $display("ERROR timeout: %0d beats, %0d contexts", beat_count, ctx_count);
                errors = errors + 1;
                break;
            end
        end
        repeat (100) @(negedge clk);
        reg_access(1'b0, 10'h001, 17'd0, status);
        reg_access(1'b0, 10'h003, 17'd0, done_count);
        if (status !== header_case[3]) begin
            errors = errors + 1;
            $display("ERROR STATUS %h, expected %h", status, header_case[3]);
        end
        if (done_count !== MBS) begin
            errors = errors + 1;
            $display("ERROR MB_DONE %0d, expected %0d", done_count, MBS);
        end
        if (range_pulses != expect_ranges) begin
            errors = errors + 1;
            $display("ERROR %0d range pulses, expected %0d", range_pulses, expect_ranges);
        end
        if ((latency_seen == 0) | (latency_max > 7)) begin
            errors = errors + 1;
        end
        if (scale_meets == 0) begin
            errors = errors + 1;
            $display("ERROR no SCALE read met a table read of the direct unit");
        end
        $display("macroblocks %0d, request beats %0d, range failures %0d",
                 MBS, beat_count, expect_ranges);
        $display("FIGURE wb_to_dreq_cycles %0d (max over %0d prefetched macroblocks)",
                 latency_max, latency_seen);
        $display("SCALE reads that met a table read of the direct unit: %0d cycles", scale_meets);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
