// ============================================================================
// bbmd_decision_unit_tb.sv
// Stage load, decision and decision output against model cases
// ============================================================================

module bbmd_decision_unit_tb;

    parameter MACROBLOCKS = 400;

    // ========================================================================
    // Case tables
    // ========================================================================

    reg [63:0]   cost_l0_case [0:28*MACROBLOCKS-1];
    reg [63:0]   cost_l1_case [0:28*MACROBLOCKS-1];
    reg [63:0]   cost_bi_case [0:16*MACROBLOCKS-1];
    reg [63:0]   vec_l0_case  [0:41*MACROBLOCKS-1];
    reg [63:0]   vec_l1_case  [0:41*MACROBLOCKS-1];
    reg [1023:0] ctx_case     [0:MACROBLOCKS-1];
    reg [19:0]   dcost_case   [0:16*MACROBLOCKS-1];
    reg [991:0]  motion_case  [0:MACROBLOCKS-1];
    reg [127:0]  beat_case    [0:6*MACROBLOCKS-1];
    reg [3:0]    shape_case   [0:MACROBLOCKS-1];

    initial begin
        $readmemh("cost_l0.hex", cost_l0_case);
        $readmemh("cost_l1.hex", cost_l1_case);
        $readmemh("cost_bi.hex", cost_bi_case);
        $readmemh("vec_l0.hex",  vec_l0_case);
        $readmemh("vec_l1.hex",  vec_l1_case);
        $readmemh("ctx.hex",     ctx_case);
        $readmemh("dcost.hex",   dcost_case);
        $readmemh("motion.hex",  motion_case);
        $readmemh("beats.hex",   beat_case);
        $readmemh("shape.hex",   shape_case);
    end

    // ========================================================================
    // Clock, reset and units
    // ========================================================================

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg hs_reset   = 1'b1;
    reg core_reset = 1'b1;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    reg          shape_done = 1'b0;
    reg          shape_bank = 1'b0;
    reg          shape_b_slice = 1'b0;
    wire         load_en;
    wire         load_bank;
    wire [6:0]   load_addr;
    reg  [63:0]  load_l0_data;
    reg  [63:0]  load_l1_data;
    reg  [63:0]  load_bi_data;
    wire         bank_release;
    wire         release_bank;
    wire         status_ref_mismatch;
    wire         stage_valid;
    wire         stage_take;
    wire [170:0] stage_mb_satd;
    wire [611:0] stage_quad_satd;
    wire [35:0]  stage_remove;
    wire [2459:0] stage_vectors;

    reg  [1023:0] ctx = 1024'd0;
    reg          dctx_valid = 1'b0;
    reg  [1:0]   dcost_valid = 2'b00;
    reg  [7:0]   dcost_block = 8'd0;
    reg  [31:0]  dcost = 32'd0;
    wire         wb_valid;
    wire [991:0] wb_motion;
    wire         result_valid;
    wire [89:0]  result_header;
    wire         result_taken;
    wire [127:0] dec_data;
    wire         dec_valid;
    reg          dec_ready = 1'b0;
    wire         dec_done;
    wire         dec_set;

    bbmd_stage_load u_stage_load (
        .clk                 (clk),
        .hs_reset            (hs_reset),
        .core_reset          (core_reset),
        .scan_en             (1'b0),
        .shape_done          (shape_done),
        .shape_bank          (shape_bank),
        .shape_b_slice       (shape_b_slice),
        .load_en             (load_en),
        .load_bank           (load_bank),
        .load_addr           (load_addr),
        .load_l0_data        (load_l0_data),
        .load_l1_data        (load_l1_data),
        .load_bi_data        (load_bi_data),
        .bank_release        (bank_release),
        .release_bank        (release_bank),
        .status_ref_mismatch (status_ref_mismatch),
        .stage_valid         (stage_valid),
        .stage_take          (stage_take),
        .stage_mb_satd       (stage_mb_satd),
        .stage_quad_satd     (stage_quad_satd),
        .stage_remove        (stage_remove),
        .stage_vectors       (stage_vectors)
    );

    bbmd_decision u_decision (
        .clk                    (clk),
        .hs_reset               (hs_reset),
        .core_reset             (core_reset),
        .scan_en                (1'b0),
        .dctx_valid             (dctx_valid),
        .dctx_lambda            (ctx[7:0]),
        .dctx_b_slice           (ctx[8]),
        .dctx_set               (ctx[9]),
        .dctx_index             (ctx[25:10]),
        .dctx_first             (ctx[26]),
        .dctx_avail_left        (ctx[27]),
        .dctx_avail_above       (ctx[28]),
        .dctx_avail_above_right (ctx[29]),
        .dctx_avail_above_left  (ctx[30]),
        .dctx_left              (ctx[278:31]),
        .dctx_above             (ctx[526:279]),
        .dctx_above_right       (ctx[588:527]),
        .dctx_above_left        (ctx[650:589]),
        .dctx_direct            (ctx[898:651]),
        .dctx_range_fail        (ctx[902:899]),
        .dcost_valid            (dcost_valid),
        .dcost_block            (dcost_block),
        .dcost                  (dcost),
        .stage_valid            (stage_valid),
        .stage_take             (stage_take),
        .stage_mb_satd          (stage_mb_satd),
        .stage_quad_satd        (stage_quad_satd),
        .stage_remove           (stage_remove),
        .stage_vectors          (stage_vectors),
        .wb_valid               (wb_valid),
        .wb_motion              (wb_motion),
        .result_valid           (result_valid),
        .result_header          (result_header),
        .result_taken           (result_taken)
    );

    bbmd_dec_out u_dec_out (
        .clk           (clk),
        .hs_reset      (hs_reset),
        .core_reset    (core_reset),
        .scan_en       (1'b0),
        .result_valid  (result_valid),
        .result_header (result_header),
        .result_motion (wb_motion),
        .result_taken  (result_taken),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready),
        .dec_done      (dec_done),
        .dec_set       (dec_set)
    );

    // ========================================================================
    // Cost memories, two banks
    // ========================================================================

    reg [63:0] mem_l0 [0:255];
    reg [63:0] mem_l1 [0:255];
    reg [63:0] mem_bi [0:255];

    always @(posedge clk) begin
        if (load_en) begin
            load_l0_data <= mem_l0[{load_bank, load_addr}];
            load_l1_data <= mem_l1[{load_bank, load_addr}];
            load_bi_data <= mem_bi[{load_bank, load_addr}];
        end else begin
            load_l0_data <= 64'hx;
            load_l1_data <= 64'hx;
            load_bi_data <= 64'hx;
        end
    end

    // ========================================================================
    // Front: banks and shape_done
    // ========================================================================

    integer seed;
    integer released = 0;
    integer direct_done = 0;
    integer errors = 0;
    integer a;
    integer n_front;

    always @(posedge clk) begin
        if (bank_release)
            released <= released + 1;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($test$plusargs("ready"))
            all_ready = 1'b1;
        void'($urandom(seed));
    end

    task automatic fill_bank(input integer n);
        integer bank;
        begin
            bank = n % 2;
            for (a = 0; a < 128; a = a + 1) begin
                mem_l0[128*bank + a] = 64'hx;
                mem_l1[128*bank + a] = 64'hx;
                mem_bi[128*bank + a] = 64'hx;
            end
            for (a = 0; a < 28; a = a + 1) begin
                mem_l0[128*bank + a] = cost_l0_case[28*n + a];
                mem_l1[128*bank + a] = cost_l1_case[28*n + a];
            end
            for (a = 0; a < 16; a = a + 1)
                mem_bi[128*bank + a] = cost_bi_case[16*n + a];
            for (a = 0; a < 41; a = a + 1) begin
                mem_l0[128*bank + 32 + a] = vec_l0_case[41*n + a];
                mem_l1[128*bank + 32 + a] = vec_l1_case[41*n + a];
            end
        end
    endtask

    initial begin
        @(posedge clk);
        wait (!core_reset);
        for (n_front = 0; n_front < MACROBLOCKS; n_front = n_front + 1) begin
            // The bank of n is free once n-2 has been read, and the shapes
            // of n follow the direct beats of n-2.
            while (released < n_front - 1 || direct_done < n_front - 1)
                @(negedge clk);
            fill_bank(n_front);
            repeat ($urandom % 4) @(negedge clk);
            @(negedge clk);
            shape_done    = 1'b1;
            shape_bank    = n_front[0];
            shape_b_slice = shape_case[n_front][3];
            @(negedge clk);
            shape_done = 1'b0;
        end
    end

    // ========================================================================
    // Direct unit: context and direct costs
    // ========================================================================

    integer decided = 0;
    integer n_ctx;
    integer i;
    integer wait_cycles;
    integer first_lane;
    integer last_dcost [0:MACROBLOCKS-1];
    integer ctx_time   [0:MACROBLOCKS-1];
    integer bank_time  [0:MACROBLOCKS-1];
    integer longest = 0;
    integer longest_ready = 0;
    integer shortest_ready = 1000;
    integer late_gap = -1000;
    integer loop_floor = 1000;
    reg     output_busy [0:MACROBLOCKS-1];
    reg     all_ready = 1'b0;

    always @(posedge clk) begin
        if (bank_release)
            bank_time[released] <= cycle;
    end

    task automatic drive_lane(input integer lane, input integer entry);
        begin
            dcost_block[4*lane +: 4] = dcost_case[entry][19:16];
            dcost[16*lane +: 16]     = dcost_case[entry][15:0];
        end
    endtask

    initial begin
        @(posedge clk);
        wait (!core_reset);
        for (n_ctx = 0; n_ctx < MACROBLOCKS; n_ctx = n_ctx + 1) begin
            while (decided < n_ctx)
                @(negedge clk);
            repeat (1 + $urandom % 6) @(negedge clk);
            ctx        = ctx_case[n_ctx];
            dctx_valid = 1'b1;
            ctx_time[n_ctx] = cycle;
            @(negedge clk);
            dctx_valid = 1'b0;

            // Round trip of the direct request, short or long
            wait_cycles = ($urandom % 3 == 0) ? $urandom % 16 : 20 + $urandom % 120;
            repeat (wait_cycles) @(negedge clk);
            // Blocks 2k and 2k+1 on lanes 0 and 1, as the cost writer gives
            // them. With stalls a pair is sometimes split over two cycles,
            // either lane first, and the idle lane carries another block and
            // cost that must be ignored.
            for (i = 0; i < 16; i = i + 2) begin
                while (!all_ready && $urandom % 4 == 0)
                    @(negedge clk);
                if (!all_ready && $urandom % 6 == 0) begin
                    first_lane = $urandom % 2;
                    drive_lane(first_lane, 16*n_ctx + i + first_lane);
                    drive_lane(1 - first_lane, 16*n_ctx + (i + 2 + 2*($urandom % 7)) % 16);
                    dcost_valid = 2'b01 << first_lane;
                    @(negedge clk);
                    dcost_valid = 2'b00;
                    while ($urandom % 3 == 0)
                        @(negedge clk);
                    drive_lane(1 - first_lane, 16*n_ctx + i + 1 - first_lane);
                    drive_lane(first_lane, 16*n_ctx + (i + 2 + 2*($urandom % 7)) % 16);
                    dcost_valid = 2'b10 >> first_lane;
                end else begin
                    drive_lane(0, 16*n_ctx + i);
                    drive_lane(1, 16*n_ctx + i + 1);
                    dcost_valid = 2'b11;
                end
                last_dcost[n_ctx] = cycle;
                @(negedge clk);
                dcost_valid = 2'b00;
            end
            output_busy[n_ctx] = result_valid;
            direct_done = direct_done + 1;
        end
    end

    // ========================================================================
    // Write-back check and loop time
    // ========================================================================

    integer latency;
    integer loop_cycles [0:MACROBLOCKS-1];

    always @(posedge clk) begin
        if (wb_valid) begin
            if (wb_motion !== motion_case[decided]) begin
                if (errors < 10)
                    $display("macroblock %0d: write-back motion differs\n  got      %h\n  expected %h",
                             decided, wb_motion, motion_case[decided]);
                errors = errors + 1;
            end
            latency = cycle - last_dcost[decided];
            loop_cycles[decided] = latency;
            if (latency > longest)
                longest = latency;
            if (latency < loop_floor)
                loop_floor = latency;
            // The bound applies when the staged costs and the context were
            // in at least 25 and 23 cycles before the last direct cost.
            if (last_dcost[decided] - ctx_time[decided] >= 23 &&
                last_dcost[decided] - bank_time[decided] >= 25 &&
                !output_busy[decided]) begin
                if (latency > longest_ready)
                    longest_ready = latency;
                if (latency < shortest_ready)
                    shortest_ready = latency;
            end
            decided <= decided + 1;
        end
    end

    // Largest context and bank leads that still lengthened the loop
    integer late_bank = -1000;
    integer late_index;

    task automatic late_leads;
        begin
            for (late_index = 0; late_index < MACROBLOCKS; late_index = late_index + 1) begin
                if (loop_cycles[late_index] > loop_floor && !output_busy[late_index]) begin
                    if (last_dcost[late_index] - bank_time[late_index] >= 25 &&
                        last_dcost[late_index] - ctx_time[late_index] > late_gap)
                        late_gap = last_dcost[late_index] - ctx_time[late_index];
                    if (last_dcost[late_index] - ctx_time[late_index] >= 23 &&
                        last_dcost[late_index] - bank_time[late_index] > late_bank)
                        late_bank = last_dcost[late_index] - bank_time[late_index];
                end
            end
        end
    endtask

    // ========================================================================
    // Decision port
    // ========================================================================

    integer received = 0;
    integer beat_number = 0;
    integer done_count = 0;
    integer stall_mode = 0;

    always @(posedge clk) begin
        if ($urandom % 200 == 0)
            stall_mode <= all_ready ? 0 : $urandom % 3;
        case (stall_mode)
            0:       dec_ready <= 1'b1;
            1:       dec_ready <= ($urandom % 2 == 0);
            default: dec_ready <= ($urandom % 50 == 0);
        endcase
    end

    always @(posedge clk) begin
        if (!hs_reset && dec_valid && dec_ready) begin
            if (dec_data !== beat_case[6*received + beat_number]) begin
                if (errors < 10)
                    $display("macroblock %0d beat %0d: got %h expected %h",
                             received, beat_number, dec_data, beat_case[6*received + beat_number]);
                errors = errors + 1;
            end
            if (beat_number + 1 == shape_case[received][2:0]) begin
                beat_number = 0;
                received = received + 1;
            end else begin
                beat_number = beat_number + 1;
            end
        end
        if (dec_done) begin
            if (dec_set !== ctx_case[done_count][9]) begin
                if (errors < 10)
                    $display("macroblock %0d: dec_set %b", done_count, dec_set);
                errors = errors + 1;
            end
            done_count = done_count + 1;
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        repeat (4) @(posedge clk);
        core_reset = 1'b0;
        @(posedge clk);
        hs_reset = 1'b0;
        repeat (400 * MACROBLOCKS) begin
            @(posedge clk);
            if (received == MACROBLOCKS && done_count == MACROBLOCKS)
                break;
        end
        if (received != MACROBLOCKS || done_count != MACROBLOCKS) begin
            $display("timeout: %0d decided, %0d received, %0d done", decided, received, done_count);
            errors = errors + 1;
        end
        late_leads;
        $display("FIGURE loop_cycles_max %0d", longest);
        $display("FIGURE loop_cycles_ready %0d to %0d", shortest_ready, longest_ready);
        if (late_gap < 0)
            $display("FIGURE context_lead_too_short none");
        else
            $display("FIGURE context_lead_too_short %0d", late_gap);
        if (late_bank < 0)
            $display("FIGURE bank_lead_too_short none");
        else
            $display("FIGURE bank_lead_too_short %0d", late_bank);
        if (longest_ready > 29) begin
            $display("loop bound of 29 cycles exceeded");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0d macroblocks", MACROBLOCKS);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
