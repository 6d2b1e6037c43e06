// ============================================================================
// bbmd_decision.v
// Partition, sub-shape and list decision of a macroblock
// ============================================================================

module bbmd_decision (
    input  wire          clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // No handshake output sits behind this unit, so hs_reset has no load.
    input  wire          hs_reset,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          core_reset,
    input  wire          scan_en,

    input  wire          dctx_valid,
    input  wire [7:0]    dctx_lambda,
    input  wire          dctx_b_slice,
    input  wire          dctx_set,
    input  wire [15:0]   dctx_index,
    input  wire          dctx_first,
    input  wire          dctx_avail_left,
    input  wire          dctx_avail_above,
    input  wire          dctx_avail_above_right,
    input  wire          dctx_avail_above_left,
    input  wire [247:0]  dctx_left,
    input  wire [247:0]  dctx_above,
    input  wire [61:0]   dctx_above_right,
    input  wire [61:0]   dctx_above_left,
    input  wire [247:0]  dctx_direct,
    input  wire [3:0]    dctx_range_fail,

    input  wire          dcost_valid,
    input  wire [3:0]    dcost_block,
    input  wire [15:0]   dcost,

    input  wire          stage_valid,
    output wire          stage_take,
    input  wire [170:0]  stage_mb_satd,
    input  wire [611:0]  stage_quad_satd,
    input  wire [35:0]   stage_remove,
    input  wire [2459:0] stage_vectors,

    output reg           wb_valid,
    output wire [991:0]  wb_motion,

    output reg           result_valid,
    output reg  [89:0]   result_header,
    input  wire          result_taken
);

    // Pass contexts: quadrants 0 to 3, and the macroblock-level shapes.
    localparam CTX_MB = 3'd4;

    // ========================================================================
    // Candidate tables
    // ========================================================================

    // Slot k of a pass: 0 to 3 list 0, 4 to 7 list 1, 8 bi-predictive, 9
    // direct. In a quadrant pass slots 0 to 3 are 8x8, 8x4, 4x8, 4x4; in the
    // macroblock pass they are 16x16, 16x8, 8x16 and 16x8 bi-predictive, and
    // slot 7 is 8x16 bi-predictive, slot 8 16x16 bi-predictive.
    function [2:0] slot_vectors;
        input [3:0] slot;
        begin
            case (slot)
                4'd0, 4'd4: slot_vectors = 3'd1;
                4'd3, 4'd7: slot_vectors = 3'd4;
                default:    slot_vectors = 3'd2;
            endcase
        end
    endfunction

    // Tie-break rank of a macroblock-level slot, the candidate index.
    function [3:0] mb_rank;
        input [3:0] slot;
        begin
            case (slot)
                4'd0:    mb_rank = 4'd1;
                4'd1:    mb_rank = 4'd4;
                4'd2:    mb_rank = 4'd7;
                4'd3:    mb_rank = 4'd6;
                4'd4:    mb_rank = 4'd2;
                4'd5:    mb_rank = 4'd5;
                4'd6:    mb_rank = 4'd8;
                4'd7:    mb_rank = 4'd9;
                default: mb_rank = 4'd3;
            endcase
        end
    endfunction

    // Prediction code of a slot: 1 list 0, 2 list 1, 3 bi-predictive.
    function [1:0] slot_prediction;
        input       macroblock;
        input [3:0] slot;
        begin
            if (slot == 4'd8 || (macroblock && (slot == 4'd3 || slot == 4'd7)))
                slot_prediction = 2'd3;
            else if (slot[2])
                slot_prediction = 2'd2;
            else
                slot_prediction = 2'd1;
        end
    endfunction

    // Macroblock type of a macroblock-level slot: 1 16x16, 2 16x8, 3 8x16.
    function [1:0] mb_shape;
        input [3:0] slot;
        begin
            case (slot)
                4'd0, 4'd4, 4'd8: mb_shape = 2'd1;
                4'd1, 4'd5, 4'd3: mb_shape = 2'd2;
                default:          mb_shape = 2'd3;
            endcase
        end
    endfunction

    // ========================================================================
    // Direct context
    // ========================================================================

    wire ctx_clk;

    bbmd_clock_gate u_ctx_gate (
        .clk       (clk),
        .enable    (dctx_valid),
        .scan_en   (scan_en),
        .gated_clk (ctx_clk)
    );

    reg [7:0]   lambda;
    reg         b_slice;
    reg         set_index;
    reg [15:0]  mb_index;
    reg         avail_left;
    reg         avail_above;
    reg         avail_above_right;
    reg         avail_above_left;
    reg [247:0] left_motion;
    reg [247:0] above_motion;
    reg [61:0]  above_right_motion;
    reg [61:0]  above_left_motion;
    reg [247:0] direct_motion;
    reg [3:0]   range_fail;

    always @(posedge ctx_clk) begin
        lambda             <= dctx_lambda;
        b_slice            <= dctx_b_slice;
        set_index          <= dctx_set;
        mb_index           <= dctx_index;
        avail_left         <= dctx_avail_left;
        avail_above        <= dctx_avail_above;
        avail_above_right  <= dctx_avail_above_right;
        avail_above_left   <= dctx_avail_above_left;
        left_motion        <= dctx_left;
        above_motion       <= dctx_above;
        above_right_motion <= dctx_above_right;
        above_left_motion  <= dctx_above_left;
        direct_motion      <= dctx_direct;
        range_fail         <= dctx_range_fail;
    end

    // Vector budget against the previous macroblock of the picture
    reg  [3:0] prev;
    reg  [3:0] budget;
    wire [3:0] prev_now = dctx_first ? 4'd0 : prev;

    always @(posedge clk) begin
        if (dctx_valid) begin
            budget <= (prev_now == 4'd0) ? 4'd15 : 4'd0 - prev_now;
        end
    end

    // Direct vectors of each quadrant and of the whole macroblock
    wire [1:0] direct_count [0:3];
    wire [3:0] direct_total = {2'b00, direct_count[0]} + {2'b00, direct_count[1]} +
                              {2'b00, direct_count[2]} + {2'b00, direct_count[3]};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_direct_count
            assign direct_count[q] = {1'b0, direct_motion[62*q + 30]} +
                                     {1'b0, direct_motion[62*q + 61]};
        end
    endgenerate

    // ========================================================================
    // Control state
    // ========================================================================

    reg  ctx_ready;
    reg  taken;
    reg  pre_done;
    reg  chain_busy;
    wire chain_start;
    wire final_write;

    assign stage_take = ctx_ready & stage_valid & ~taken;

    always @(posedge clk) begin
        if (core_reset) begin
            ctx_ready <= 1'b0;
            taken     <= 1'b0;
        end else begin
            if (dctx_valid) begin
                ctx_ready <= 1'b1;
            end else if (final_write) begin
                ctx_ready <= 1'b0;
            end
            if (stage_take) begin
                taken <= 1'b1;
            end else if (final_write) begin
                taken <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Copy of the staged macroblock
    // ========================================================================

    wire copy_clk;

    bbmd_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (stage_take),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    reg [170:0]  mb_satd;
    reg [611:0]  quad_satd;
    reg [35:0]   remove;
    reg [2459:0] vectors;

    always @(posedge copy_clk) begin
        mb_satd   <= stage_mb_satd;
        quad_satd <= stage_quad_satd;
        remove    <= stage_remove;
        vectors   <= stage_vectors;
    end

    // ========================================================================
    // Direct costs
    // ========================================================================

    reg [16:0] direct_sum [0:3];
    reg [15:0] direct_seen;
    reg [18:0] direct_cost_total;

    wire all_direct = &direct_seen;

    integer d;
    always @(posedge clk) begin
        if (core_reset | final_write) begin
            direct_seen <= 16'd0;
            for (d = 0; d < 4; d = d + 1) begin
                direct_sum[d] <= 17'd0;
            end
        end else if (dcost_valid) begin
            direct_seen[dcost_block] <= 1'b1;
            direct_sum[dcost_block[3:2]] <= direct_sum[dcost_block[3:2]] + {1'b0, dcost};
        end
    end

    always @(posedge clk) begin
        if (chain_start) begin
            direct_cost_total <= {2'b00, direct_sum[0]} + {2'b00, direct_sum[1]} +
                                 {2'b00, direct_sum[2]} + {2'b00, direct_sum[3]};
        end
    end

    // ========================================================================
    // Pass issue
    // ========================================================================

    // A pass loads the own vectors of its eighteen partitions into the unit
    // registers. Nine predictor and cost units take list 0 and then list 1,
    // so the cost stage reads the unit registers up to three cycles after
    // the issue, and issues are at least three cycles apart.
    wire       issue;
    wire [2:0] issue_ctx;

    reg  [2:0] pre_step;
    wire       decide;
    wire [1:0] decide_quadrant;

    always @(posedge clk) begin
        if (core_reset) begin
            pre_step <= 3'd0;
        end else if (stage_take) begin
            pre_step <= 3'd1;
        end else if (pre_step != 3'd0 && pre_step != 3'd5) begin
            pre_step <= pre_step + 3'd1;
        end else if (final_write) begin
            pre_step <= 3'd0;
        end
    end

    // Macroblock pass at step 1, quadrant 0 at step 4, chain passes after
    // each quadrant decision.
    assign issue     = (pre_step == 3'd1) | (pre_step == 3'd4) |
                       (decide & (decide_quadrant != 2'd3));
    assign issue_ctx = (pre_step == 3'd1) ? CTX_MB :
                       (pre_step == 3'd4) ? 3'd0 :
                                            {1'b0, decide_quadrant + 2'd1};

    // Vector index of partition slot u in quadrant q: 0 8x8, 1 and 2 8x4,
    // 3 and 4 4x8, 5 to 8 4x4. The macroblock pass puts 16x16, the two
    // 16x8 and the two 8x16 partitions in slots 0 to 4.
    function integer slot_vector_index;
        input integer quadrant;
        input integer unit;
        begin
            if (quadrant == 4)
                slot_vector_index = (unit < 5) ? unit : 20 + unit;
            else if (unit == 0)
                slot_vector_index = 5 + quadrant;
            else if (unit < 3)
                slot_vector_index = 8 + unit + 2*quadrant;
            else if (unit < 5)
                slot_vector_index = 14 + unit + 2*quadrant;
            else
                slot_vector_index = 20 + unit + 4*quadrant;
        end
    endfunction

    wire unit_clk;

    bbmd_clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (issue),
        .scan_en   (scan_en),
        .gated_clk (unit_clk)
    );

    reg [269:0] unit_vector0;
    reg [269:0] unit_vector1;

    genvar u;
    generate
        for (u = 0; u < 9; u = u + 1) begin : g_issue_unit
            always @(posedge unit_clk) begin
                case (issue_ctx)
                    3'd0: begin
                        unit_vector0[30*u +: 30] <= vectors[30*slot_vector_index(0, u) +: 30];
                        unit_vector1[30*u +: 30] <= vectors[30*(41 + slot_vector_index(0, u)) +: 30];
                    end
                    3'd1: begin
                        unit_vector0[30*u +: 30] <= vectors[30*slot_vector_index(1, u) +: 30];
                        unit_vector1[30*u +: 30] <= vectors[30*(41 + slot_vector_index(1, u)) +: 30];
                    end
                    3'd2: begin
                        unit_vector0[30*u +: 30] <= vectors[30*slot_vector_index(2, u) +: 30];
                        unit_vector1[30*u +: 30] <= vectors[30*(41 + slot_vector_index(2, u)) +: 30];
                    end
                    3'd3: begin
                        unit_vector0[30*u +: 30] <= vectors[30*slot_vector_index(3, u) +: 30];
                        unit_vector1[30*u +: 30] <= vectors[30*(41 + slot_vector_index(3, u)) +: 30];
                    end
                    default: begin
                        unit_vector0[30*u +: 30] <= vectors[30*slot_vector_index(4, u) +: 30];
                        unit_vector1[30*u +: 30] <= vectors[30*(41 + slot_vector_index(4, u)) +: 30];
                    end
                endcase
            end
        end
    endgenerate

    // Pass tags through the seven cycles of a pass: predictor list 0, then
    // list 1 with the code length of list 0, code length and lambda product,
    // lambda product, candidate sums, and the two compare stages.
    reg [6:0] stage_live;
    reg [2:0] stage_ctx [1:7];

    integer t;
    always @(posedge clk) begin
        if (core_reset) begin
            stage_live <= 7'd0;
        end else begin
            stage_live <= {stage_live[5:0], issue};
        end
    end

    always @(posedge clk) begin
        stage_ctx[1] <= issue_ctx;
        for (t = 2; t <= 7; t = t + 1) begin
            stage_ctx[t] <= stage_ctx[t-1];
        end
    end

    // The predictor works on the issued pass for two cycles.
    reg [2:0] pred_ctx;

    always @(posedge clk) begin
        if (issue) begin
            pred_ctx <= issue_ctx;
        end
    end

    wire pred_list = stage_live[1];
    wire cost_list = stage_live[2];

    // ========================================================================
    // Neighbour frame
    // ========================================================================

    // Six positions around the partitions of the pass, {avail, motion}:
    // left of the top row and of the bottom row, above-left, above the two
    // columns, and above-right. Decided quadrants are read back from the
    // write-back register, which was loaded at the issue edge.
    wire        frame_mb = (pred_ctx == CTX_MB);
    reg  [62:0] frame_left0;
    reg  [62:0] frame_left1;
    reg  [62:0] frame_corner;
    reg  [62:0] frame_top0;
    reg  [62:0] frame_top1;
    reg  [62:0] frame_top2;

    wire [62:0] left_block [0:3];
    wire [62:0] above_block [0:3];
    wire [62:0] above_right_block = {avail_above_right, above_right_motion};
    wire [62:0] above_left_block  = {avail_above_left, above_left_motion};
    wire [62:0] own_block [0:15];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_outside
            assign left_block[b]  = {avail_left,  left_motion[62*b +: 62]};
            assign above_block[b] = {avail_above, above_motion[62*b +: 62]};
        end
        for (b = 0; b < 16; b = b + 1) begin : g_inside
            assign own_block[b] = {1'b1, wb_motion[62*b +: 62]};
        end
    endgenerate

    always @(*) begin
        case (pred_ctx)
            3'd0: begin
                frame_left0  = left_block[0];
                frame_left1  = left_block[1];
                frame_corner = above_left_block;
                frame_top0   = above_block[0];
                frame_top1   = above_block[1];
                frame_top2   = above_block[2];
            end
            3'd1: begin
                frame_left0  = own_block[1];
                frame_left1  = own_block[3];
                frame_corner = above_block[1];
                frame_top0   = above_block[2];
                frame_top1   = above_block[3];
                frame_top2   = above_right_block;
            end
            3'd2: begin
                frame_left0  = left_block[2];
                frame_left1  = left_block[3];
                frame_corner = left_block[1];
                frame_top0   = own_block[2];
                frame_top1   = own_block[3];
                frame_top2   = own_block[6];
            end
            3'd3: begin
                frame_left0  = own_block[9];
                frame_left1  = own_block[11];
                frame_corner = own_block[3];
                frame_top0   = own_block[6];
                frame_top1   = own_block[7];
                frame_top2   = 63'd0;
            end
            default: begin
                frame_left0  = left_block[0];
                frame_left1  = left_block[2];
                frame_corner = above_left_block;
                frame_top0   = above_block[0];
                frame_top1   = above_block[2];
                frame_top2   = above_right_block;
            end
        endcase
    end

    // ========================================================================
    // Predictor and vector cost units
    // ========================================================================

    wire [13:0] unit_mvp_x [0:8];
    wire [11:0] unit_mvp_y [0:8];
    reg  [233:0] unit_mvp;
    wire [13:0] unit_cost  [0:8];
    reg  [125:0] unit_cost0;

    // Neighbour {avail, used, ref, y, x} in the list of the predictor cycle
    function [31:0] frame_list;
        input [62:0] entry;
        input        list_one;
        begin
            frame_list = {entry[62], list_one ? entry[61:31] : entry[30:0]};
        end
    endfunction

    wire [31:0] left0     = frame_list(frame_left0,    pred_list);
    wire [31:0] left1     = frame_list(frame_left1,    pred_list);
    wire [31:0] corner    = frame_list(frame_corner,   pred_list);
    wire [31:0] top0      = frame_list(frame_top0,     pred_list);
    wire [31:0] top1      = frame_list(frame_top1,     pred_list);
    wire [31:0] top2      = frame_list(frame_top2,     pred_list);
    wire [31:0] mb_left1  = frame_list(left_block[1],  pred_list);
    wire [31:0] mb_above1 = frame_list(above_block[1], pred_list);

    wire [29:0] pred_vector [0:8];
    wire [29:0] cost_vector [0:8];
    wire [31:0] own         [0:8];

    generate
        for (u = 0; u < 9; u = u + 1) begin : g_own
            assign pred_vector[u] = pred_list ? unit_vector1[30*u +: 30] : unit_vector0[30*u +: 30];
            assign cost_vector[u] = cost_list ? unit_vector1[30*u +: 30] : unit_vector0[30*u +: 30];
            assign own[u]         = {2'b11, pred_vector[u]};
        end

        for (u = 0; u < 9; u = u + 1) begin : g_unit
            reg [31:0] nb_a;
            reg [31:0] nb_b;
            reg [31:0] nb_c;
            reg [31:0] nb_d;

            always @(*) begin
                case (u)
                    0, 1: begin
                        nb_a = left0;
                        nb_b = top0;
                        nb_c = top2;
                        nb_d = corner;
                    end
                    2: begin
                        nb_a = left1;
                        nb_b = own[1];
                        nb_c = 32'd0;
                        nb_d = frame_mb ? mb_left1 : left0;
                    end
                    3, 5: begin
                        nb_a = left0;
                        nb_b = top0;
                        nb_c = top1;
                        nb_d = corner;
                    end
                    4: begin
                        nb_a = own[3];
                        nb_b = top1;
                        nb_c = top2;
                        nb_d = frame_mb ? mb_above1 : top0;
                    end
                    6: begin
                        nb_a = own[5];
                        nb_b = top1;
                        nb_c = top2;
                        nb_d = top0;
                    end
                    7: begin
                        nb_a = left1;
                        nb_b = own[5];
                        nb_c = own[6];
                        nb_d = left0;
                    end
                    default: begin
                        nb_a = own[7];
                        nb_b = own[6];
                        nb_c = 32'd0;
                        nb_d = own[5];
                    end
                endcase
            end

            wire [2:0] mode = (frame_mb && u < 5) ? u[2:0] : 3'd0;

            bbmd_mv_pred u_pred (
                .a_avail (nb_a[31]),
                .a_used  (nb_a[30]),
                .a_ref   (nb_a[29:26]),
                .a_x     (nb_a[13:0]),
                .a_y     (nb_a[25:14]),
                .b_avail (nb_b[31]),
                .b_used  (nb_b[30]),
                .b_ref   (nb_b[29:26]),
                .b_x     (nb_b[13:0]),
                .b_y     (nb_b[25:14]),
                .c_avail (nb_c[31]),
                .c_used  (nb_c[30]),
                .c_ref   (nb_c[29:26]),
                .c_x     (nb_c[13:0]),
                .c_y     (nb_c[25:14]),
                .d_avail (nb_d[31]),
                .d_used  (nb_d[30]),
                .d_ref   (nb_d[29:26]),
                .d_x     (nb_d[13:0]),
                .d_y     (nb_d[25:14]),
                .ref_idx (pred_vector[u][29:26]),
                .mode    (mode),
                .mvp_x   (unit_mvp_x[u]),
                .mvp_y   (unit_mvp_y[u])
            );

            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] unit_bits;
            /* verilator lint_on UNUSEDSIGNAL */

            bbmd_mv_cost u_cost (
                .clk    (clk),
                .mv_x   (cost_vector[u][13:0]),
                .mv_y   (cost_vector[u][25:14]),
                .mvp_x  (unit_mvp[26*u +: 14]),
                .mvp_y  (unit_mvp[26*u + 14 +: 12]),
                .lambda (lambda),
                .bits   (unit_bits),
                .cost   (unit_cost[u])
            );
        end
    endgenerate

    wire mvp_clk;
    wire cost0_clk;

    bbmd_clock_gate u_mvp_gate (
        .clk       (clk),
        .enable    (stage_live[0] | stage_live[1]),
        .scan_en   (scan_en),
        .gated_clk (mvp_clk)
    );

    bbmd_clock_gate u_cost0_gate (
        .clk       (clk),
        .enable    (stage_live[3]),
        .scan_en   (scan_en),
        .gated_clk (cost0_clk)
    );

    integer unit_index;
    always @(posedge mvp_clk) begin
        for (unit_index = 0; unit_index < 9; unit_index = unit_index + 1) begin
            unit_mvp[26*unit_index +: 26] <= {unit_mvp_y[unit_index], unit_mvp_x[unit_index]};
        end
    end

    // List-0 lambda products wait one cycle for those of list 1.
    integer cost_index;
    always @(posedge cost0_clk) begin
        for (cost_index = 0; cost_index < 9; cost_index = cost_index + 1) begin
            unit_cost0[14*cost_index +: 14] <= unit_cost[cost_index];
        end
    end

    // ========================================================================
    // Candidate costs
    // ========================================================================

    wire        cost_mb       = (stage_ctx[5] == CTX_MB);
    wire [1:0]  cost_quadrant = stage_ctx[5][1:0];
    reg  [3:0]  used;
    reg  [19:0] candidate_satd  [0:9];
    reg  [16:0] candidate_bits  [0:9];
    reg         candidate_legal [0:9];

    function [16:0] sum2;
        input [13:0] first;
        input [13:0] second;
        begin
            sum2 = {3'd0, first} + {3'd0, second};
        end
    endfunction

    function [16:0] sum4;
        input [13:0] first;
        input [13:0] second;
        input [13:0] third;
        input [13:0] fourth;
        begin
            sum4 = {3'd0, first} + {3'd0, second} + {3'd0, third} + {3'd0, fourth};
        end
    endfunction

    reg [152:0] cost_quad_satd;
    reg [8:0]   cost_remove;

    always @(*) begin
        case (cost_quadrant)
            2'd0: begin
                cost_quad_satd = quad_satd[152:0];
                cost_remove    = remove[8:0];
            end
            2'd1: begin
                cost_quad_satd = quad_satd[305:153];
                cost_remove    = remove[17:9];
            end
            2'd2: begin
                cost_quad_satd = quad_satd[458:306];
                cost_remove    = remove[26:18];
            end
            default: begin
                cost_quad_satd = quad_satd[611:459];
                cost_remove    = remove[35:27];
            end
        endcase
    end

    integer k;
    always @(*) begin
        // Vector costs
        candidate_bits[0] = {3'd0, unit_cost0[0 +: 14]};
        candidate_bits[1] = sum2(unit_cost0[14 +: 14], unit_cost0[28 +: 14]);
        candidate_bits[2] = sum2(unit_cost0[42 +: 14], unit_cost0[56 +: 14]);
        candidate_bits[3] = cost_mb ? sum4(unit_cost0[14 +: 14], unit_cost0[28 +: 14], unit_cost[1], unit_cost[2]) :
                                      sum4(unit_cost0[70 +: 14], unit_cost0[84 +: 14], unit_cost0[98 +: 14], unit_cost0[112 +: 14]);
        candidate_bits[4] = {3'd0, unit_cost[0]};
        candidate_bits[5] = sum2(unit_cost[1], unit_cost[2]);
        candidate_bits[6] = sum2(unit_cost[3], unit_cost[4]);
        candidate_bits[7] = cost_mb ? sum4(unit_cost0[42 +: 14], unit_cost0[56 +: 14], unit_cost[3], unit_cost[4]) :
                                      sum4(unit_cost[5], unit_cost[6], unit_cost[7], unit_cost[8]);
        candidate_bits[8] = sum2(unit_cost0[0 +: 14], unit_cost[0]);
        candidate_bits[9] = 17'd0;

        // SATD sums, macroblock sums indexed 3 * shape + prediction
        if (cost_mb) begin
            candidate_satd[0] = {1'b0, mb_satd[19*0 +: 19]};
            candidate_satd[1] = {1'b0, mb_satd[19*3 +: 19]};
            candidate_satd[2] = {1'b0, mb_satd[19*6 +: 19]};
            candidate_satd[3] = {1'b0, mb_satd[19*5 +: 19]};
            candidate_satd[4] = {1'b0, mb_satd[19*1 +: 19]};
            candidate_satd[5] = {1'b0, mb_satd[19*4 +: 19]};
            candidate_satd[6] = {1'b0, mb_satd[19*7 +: 19]};
            candidate_satd[7] = {1'b0, mb_satd[19*8 +: 19]};
            candidate_satd[8] = {1'b0, mb_satd[19*2 +: 19]};
        end else begin
            for (k = 0; k < 9; k = k + 1) begin
                candidate_satd[k] = {3'd0, cost_quad_satd[17*k +: 17]};
            end
        end
        candidate_satd[9] = {3'd0, direct_sum[cost_quadrant]};

        // Removals: list 1 and direct in a P slice, reference mismatch,
        // direct range, and the vector budget with one vector kept for
        // each quadrant still to come.
        for (k = 0; k < 9; k = k + 1) begin
            if (cost_mb) begin
                candidate_legal[k] = (b_slice | (k < 3)) &
                                     ({1'b0, slot_vectors(k[3:0])} <= budget);
            end else begin
                candidate_legal[k] = (b_slice | (k < 4)) &
                                     ~cost_remove[k] &
                                     ({1'b0, used} + {2'b00, slot_vectors(k[3:0])} + {3'b000, 2'd3 - cost_quadrant} <= {1'b0, budget});
            end
        end
        candidate_legal[9] = ~cost_mb & (stage_ctx[5] != 3'd0) & b_slice &
                             ~range_fail[cost_quadrant] &
                             ({1'b0, used} + {3'b000, direct_count[cost_quadrant]} + {3'b000, 2'd3 - cost_quadrant} <= {1'b0, budget});
    end

    // Key {removed, cost, rank}: the lowest key wins, so a removed candidate
    // never wins against a legal one and ties go to the lower candidate index.
    reg [24:0] key [0:9];

    always @(posedge clk) begin
        for (k = 0; k < 10; k = k + 1) begin
            key[k] <= {~candidate_legal[k],
                       candidate_satd[k] + {3'd0, candidate_bits[k]},
                       cost_mb ? mb_rank(k[3:0]) : k[3:0]};
        end
    end

    // ========================================================================
    // Minimum of ten, two stages
    // ========================================================================

    function [28:0] lowest4;
        input [24:0] key0;
        input [24:0] key1;
        input [24:0] key2;
        input [24:0] key3;
        input [3:0]  base;
        reg          lt01, lt02, lt03, lt12, lt13, lt23;
        begin
            lt01 = key0 < key1;
            lt02 = key0 < key2;
            lt03 = key0 < key3;
            lt12 = key1 < key2;
            lt13 = key1 < key3;
            lt23 = key2 < key3;
            if (lt01 & lt02 & lt03)
                lowest4 = {base, key0};
            else if (~lt01 & lt12 & lt13)
                lowest4 = {base + 4'd1, key1};
            else if (~lt02 & ~lt12 & lt23)
                lowest4 = {base + 4'd2, key2};
            else
                lowest4 = {base + 4'd3, key3};
        end
    endfunction

    reg [28:0] group_best [0:2];

    always @(posedge clk) begin
        group_best[0] <= lowest4(key[0], key[1], key[2], key[3], 4'd0);
        group_best[1] <= lowest4(key[4], key[5], key[6], key[7], 4'd4);
        group_best[2] <= (key[8] < key[9]) ? {4'd8, key[8]} : {4'd9, key[9]};
    end

    wire        lt01 = group_best[0][24:0] < group_best[1][24:0];
    wire        lt02 = group_best[0][24:0] < group_best[2][24:0];
    wire        lt12 = group_best[1][24:0] < group_best[2][24:0];
    // The removed flag and the rank only order the keys.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] pass_best = (lt01 & lt02)  ? group_best[0] :
                            (~lt01 & lt12) ? group_best[1] :
                                             group_best[2];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  pass_slot = pass_best[28:25];
    wire [19:0] pass_cost = pass_best[23:4];

    wire pass_done = stage_live[6];
    wire [2:0] pass_ctx = stage_ctx[7];

    // ========================================================================
    // Precomputed results
    // ========================================================================

    reg [3:0]  mb_best_slot;
    reg [19:0] mb_best_cost;
    reg [3:0]  q0_best_slot;
    reg [19:0] q0_best_cost;

    always @(posedge clk) begin
        if (pass_done & (pass_ctx == CTX_MB)) begin
            mb_best_slot <= pass_slot;
            mb_best_cost <= pass_cost;
        end
        if (pass_done & (pass_ctx == 3'd0)) begin
            q0_best_slot <= pass_slot;
            q0_best_cost <= pass_cost;
        end
    end

    always @(posedge clk) begin
        if (core_reset | final_write) begin
            pre_done <= 1'b0;
        end else if (pass_done & (pass_ctx == 3'd0)) begin
            pre_done <= 1'b1;
        end
    end

    // ========================================================================
    // Quadrant chain
    // ========================================================================

    // The chain starts once the precompute is done, every direct cost is in
    // and the decision port has taken the previous result, whose motion is
    // overwritten quadrant by quadrant.
    assign chain_start = pre_done & all_direct & ~result_valid & ~chain_busy;

    wire direct0_legal = b_slice & ~range_fail[0] &
                         ({2'b00, direct_count[0]} + 4'd3 <= budget);
    wire direct0_wins  = direct0_legal & ({3'd0, direct_sum[0]} < q0_best_cost);

    wire chain_pass = pass_done & (pass_ctx != CTX_MB) & (pass_ctx != 3'd0);

    assign decide          = chain_start | chain_pass;
    assign decide_quadrant = chain_start ? 2'd0 : pass_ctx[1:0];

    wire [3:0]  decide_slot = chain_start ? (direct0_wins ? 4'd9 : q0_best_slot) : pass_slot;
    wire [19:0] decide_cost = chain_start ? (direct0_wins ? {3'd0, direct_sum[0]} : q0_best_cost) : pass_cost;
    wire [2:0]  decide_vectors = (decide_slot == 4'd9) ? {1'b0, direct_count[decide_quadrant]} :
                                                         slot_vectors(decide_slot);

    always @(posedge clk) begin
        if (core_reset | final_write) begin
            chain_busy <= 1'b0;
        end else if (chain_start) begin
            chain_busy <= 1'b1;
        end
    end

    // Motion of the four blocks of the decided quadrant, {list 1, list 0}
    // with {used, ref, y, x} for each list.
    function [61:0] slot_block;
        input [3:0]  slot;
        input [29:0] vector0;
        input [29:0] vector1;
        input [61:0] direct;
        begin
            if (slot == 4'd9)
                slot_block = direct;
            else if (slot == 4'd8)
                slot_block = {1'b1, vector1, 1'b1, vector0};
            else if (slot[2])
                slot_block = {1'b1, vector1, 31'd0};
            else
                slot_block = {31'd0, 1'b1, vector0};
        end
    endfunction

    reg [61:0] decide_motion [0:3];
    reg [61:0] decide_direct;

    always @(*) begin
        case (decide_quadrant)
            2'd0:    decide_direct = direct_motion[61:0];
            2'd1:    decide_direct = direct_motion[123:62];
            2'd2:    decide_direct = direct_motion[185:124];
            default: decide_direct = direct_motion[247:186];
        endcase
    end

    // Block i takes the 8x8 vector, the 8x4 vector of its row, the 4x8
    // vector of its column or its own 4x4 vector. Slot 8 reads the 8x8 pair.
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_decide
            reg [29:0] vector0;
            reg [29:0] vector1;

            always @(*) begin
                case (decide_slot[1:0])
                    2'd0: begin
                        vector0 = unit_vector0[30*(0) +: 30];
                        vector1 = unit_vector1[30*(0) +: 30];
                    end
                    2'd1: begin
                        vector0 = unit_vector0[30*(1 + b/2) +: 30];
                        vector1 = unit_vector1[30*(1 + b/2) +: 30];
                    end
                    2'd2: begin
                        vector0 = unit_vector0[30*(3 + b%2) +: 30];
                        vector1 = unit_vector1[30*(3 + b%2) +: 30];
                    end
                    default: begin
                        vector0 = unit_vector0[30*(5 + b) +: 30];
                        vector1 = unit_vector1[30*(5 + b) +: 30];
                    end
                endcase
                decide_motion[b] = slot_block(decide_slot, vector0, vector1, decide_direct);
            end
        end
    endgenerate

    // Header byte of the quadrant: {prediction, sub-type}
    wire [2:0] decide_sub  = (decide_slot == 4'd9) ? 3'd0 :
                             (decide_slot == 4'd8) ? 3'd1 :
                                                     {1'b0, decide_slot[1:0]} + 3'd1;
    wire [1:0] decide_pred = (decide_slot == 4'd9) ?
                             {decide_direct[61], decide_direct[30]} :
                             slot_prediction(1'b0, decide_slot);

    reg [4:0]  quadrant_byte [0:3];
    reg [19:0] chain_cost;

    always @(posedge clk) begin
        if (decide) begin
            quadrant_byte[decide_quadrant] <= {decide_pred, decide_sub};
        end
        if (chain_start) begin
            chain_cost <= decide_cost;
        end else if (decide) begin
            chain_cost <= chain_cost + decide_cost;
        end
    end

    // The quadrant 0 pass of the precompute sees no vectors in use.
    always @(posedge clk) begin
        if (core_reset | final_write) begin
            used <= 4'd0;
        end else if (decide) begin
            used <= used + {1'b0, decide_vectors};
        end
    end

    // ========================================================================
    // Macroblock-level compare
    // ========================================================================

    reg        compare1;
    reg        compare2;

    always @(posedge clk) begin
        if (core_reset) begin
            compare1 <= 1'b0;
            compare2 <= 1'b0;
        end else begin
            compare1 <= chain_pass & (pass_ctx == 3'd3);
            compare2 <= compare1;
        end
    end

    assign final_write = compare2;

    // Direct 16x16 or P_Skip against the best of 16x16, 16x8 and 8x16
    wire        skip_legal   = ~b_slice | (~(|range_fail) & (direct_total <= budget));
    wire [3:0]  skip_vectors = b_slice ? direct_total : 4'd1;
    wire        skip_wins    = skip_legal & ({1'b0, direct_cost_total} <= mb_best_cost);

    reg         first_skip;
    reg  [19:0] first_cost;
    reg  [3:0]  first_vectors;

    always @(posedge clk) begin
        if (compare1) begin
            first_skip    <= skip_wins;
            first_cost    <= skip_wins ? {1'b0, direct_cost_total} : mb_best_cost;
            first_vectors <= skip_wins ? skip_vectors : {1'b0, slot_vectors(mb_best_slot)};
        end
    end

    // Then against the 8x8 total
    wire       split_legal = (budget >= 4'd4);
    wire       split_wins  = split_legal & (chain_cost < first_cost);
    wire [3:0] mb_type     = split_wins ? 4'd4 :
                             first_skip ? 4'd0 :
                                          {2'b00, mb_shape(mb_best_slot)};
    wire [3:0] final_vectors = split_wins ? used : first_vectors;
    wire [19:0] final_cost   = split_wins ? chain_cost : first_cost;

    // ========================================================================
    // Write-back motion
    // ========================================================================

    // Macroblock-level motion of each quadrant for the best slot: 16x16
    // takes vector 0, 16x8 vectors 1 and 2 by row, 8x16 vectors 3 and 4 by
    // column. All four blocks of a quadrant share it.
    wire [1:0] best_shape = mb_shape(mb_best_slot);
    wire [1:0] best_pred  = slot_prediction(1'b1, mb_best_slot);

    reg [61:0] final_motion [0:3];

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_final
            reg [29:0] best0;
            reg [29:0] best1;

            always @(*) begin
                case (best_shape)
                    2'd1: begin
                        best0 = vectors[0 +: 30];
                        best1 = vectors[30*41 +: 30];
                    end
                    2'd2: begin
                        best0 = vectors[30*(1 + q/2) +: 30];
                        best1 = vectors[30*(42 + q/2) +: 30];
                    end
                    default: begin
                        best0 = vectors[30*(3 + q%2) +: 30];
                        best1 = vectors[30*(44 + q%2) +: 30];
                    end
                endcase
                if (first_skip)
                    final_motion[q] = direct_motion[62*q +: 62];
                else
                    final_motion[q] = {best_pred[1], best_pred[1] ? best1 : 30'd0,
                                       best_pred[0], best_pred[0] ? best0 : 30'd0};
            end
        end
    endgenerate

    wire mb_write = final_write & ~split_wins;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_wb
            wire wb_clk;

            bbmd_clock_gate u_wb_gate (
                .clk       (clk),
                .enable    ((decide & (decide_quadrant == q)) | mb_write),
                .scan_en   (scan_en),
                .gated_clk (wb_clk)
            );

            reg [247:0] quadrant_motion;

            always @(posedge wb_clk) begin
                quadrant_motion <= mb_write ?
                    {4{final_motion[q]}} :
                    {decide_motion[3], decide_motion[2], decide_motion[1], decide_motion[0]};
            end

            assign wb_motion[248*q +: 248] = quadrant_motion;
        end
    endgenerate

    // ========================================================================
    // Result
    // ========================================================================

    wire [7:0] final_byte [0:3];

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_byte
            assign final_byte[q] = split_wins ? {3'd0, quadrant_byte[q]} :
                                   first_skip ? {3'd0, direct_motion[62*q + 61], direct_motion[62*q + 30], 3'd0} :
                                                {3'd0, best_pred, 3'd1};
        end
    endgenerate

    wire header_clk;

    bbmd_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (final_write),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        result_header <= {set_index, b_slice, mb_index, 4'd0, final_cost,
                          4'd0, final_vectors,
                          final_byte[3], final_byte[2], final_byte[1], final_byte[0],
                          4'd0, mb_type};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            wb_valid     <= 1'b0;
            result_valid <= 1'b0;
            prev         <= 4'd0;
        end else begin
            wb_valid <= final_write;
            if (final_write) begin
                result_valid <= 1'b1;
                prev         <= final_vectors;
            end else if (result_taken) begin
                result_valid <= 1'b0;
            end
        end
    end

endmodule
