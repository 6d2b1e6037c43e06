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

    input  wire [1:0]    dcost_valid,
    input  wire [7:0]    dcost_block,
    input  wire [31:0]   dcost,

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
    // Arithmetic
    // ========================================================================

    // Parallel-prefix sum, which offers synthesis a logarithmic carry path
    function [23:0] fast_add;
        input [23:0] first;
        input [23:0] second;
        input        carry_in;
        reg   [23:0] generate_bits;
        reg   [23:0] propagate_bits;
        reg   [23:0] generate_next;
        reg   [23:0] propagate_next;
        integer      span;
        integer      i;
        begin
            generate_bits    = first & second;
            propagate_bits   = first ^ second;
            generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 24; span = span * 2) begin
                generate_next  = generate_bits;
                propagate_next = propagate_bits;
                for (i = span; i < 24; i = i + 1) begin
                    generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
                    propagate_next[i] = propagate_bits[i] & propagate_bits[i-span];
                end
                generate_bits  = generate_next;
                propagate_bits = propagate_next;
            end
            fast_add = first ^ second ^ {generate_bits[22:0], carry_in};
        end
    endfunction

    // Three operands through one carry-save level
    function [23:0] add3;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        reg   [23:0] carry;
        begin
            carry = (first & second) | (first & third) | (second & third);
            add3  = fast_add(first ^ second ^ third, carry << 1, 1'b0);
        end
    endfunction

    // Unsigned compare as a tree of {less, equal} pairs
    function less_than;
        input [31:0] first;
        input [31:0] second;
        reg   [31:0] less;
        reg   [31:0] equal;
        integer      span;
        integer      i;
        begin
            less  = ~first & second;
            equal = ~(first ^ second);
            for (span = 1; span < 32; span = span * 2) begin
                for (i = 0; i + span < 32; i = i + 2 * span) begin
                    less[i]  = less[i+span] | (equal[i+span] & less[i]);
                    equal[i] = equal[i+span] & equal[i];
                end
            end
            less_than = less[0];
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
    reg  take_pulse;
    reg  pre_done;
    reg  chain_busy;
    reg  final_write;
    wire chain_start;

    // The take leaves a register. The staged data are copied at the edge
    // that ends the take, while the stage still holds them.
    wire take_request = ctx_ready & stage_valid & ~taken;

    assign stage_take = take_pulse;

    always @(posedge clk) begin
        if (core_reset) begin
            ctx_ready  <= 1'b0;
            taken      <= 1'b0;
            take_pulse <= 1'b0;
        end else begin
            take_pulse <= take_request;
            if (dctx_valid) begin
                ctx_ready <= 1'b1;
            end else if (final_write) begin
                ctx_ready <= 1'b0;
            end
            if (take_request) begin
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
        .enable    (take_pulse),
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

    // Costs are registered on entry, because they come from the far end of
    // the cost writer. A direct beat gives two costs in one cycle.
    reg [1:0]  dcost_held_valid;
    reg [7:0]  dcost_held_block;
    reg [31:0] dcost_held;

    always @(posedge clk) begin
        if (core_reset) begin
            dcost_held_valid <= 2'b00;
        end else begin
            dcost_held_valid <= dcost_valid;
        end
    end

    always @(posedge clk) begin
        dcost_held_block <= dcost_block;
        dcost_held       <= dcost;
    end

    wire [3:0]  held_block [0:1];
    wire [15:0] held_cost  [0:1];

    assign held_block[0] = dcost_held_block[3:0];
    assign held_block[1] = dcost_held_block[7:4];
    assign held_cost[0]  = dcost_held_valid[0] ? dcost_held[15:0] : 16'd0;
    assign held_cost[1]  = dcost_held_valid[1] ? dcost_held[31:16] : 16'd0;

    reg [16:0] direct_sum [0:3];
    reg [15:0] direct_seen;
    reg [18:0] direct_cost_total;

    wire all_direct = &direct_seen;

    // Sums are formed 24 bits wide, and the bits above 18 are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] direct_total_next = add3({5'd0, direct_cost_total}, {8'd0, held_cost[0]}, {8'd0, held_cost[1]});
    wire [23:0] direct_sum_next [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (core_reset | final_write) begin
            direct_seen       <= 16'd0;
            direct_cost_total <= 19'd0;
        end else begin
            if (dcost_held_valid[0]) begin
                direct_seen[held_block[0]] <= 1'b1;
            end
            if (dcost_held_valid[1]) begin
                direct_seen[held_block[1]] <= 1'b1;
            end
            if (|dcost_held_valid) begin
                direct_cost_total <= direct_total_next[18:0];
            end
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_direct_sum
            wire [15:0] first_cost;
            wire [15:0] second_cost;

            assign first_cost  = (held_block[0][3:2] == q) ? held_cost[0] : 16'd0;
            assign second_cost = (held_block[1][3:2] == q) ? held_cost[1] : 16'd0;

            assign direct_sum_next[q] = add3({7'd0, direct_sum[q]}, {8'd0, first_cost}, {8'd0, second_cost});

            always @(posedge clk) begin
                if (core_reset | final_write) begin
                    direct_sum[q] <= 17'd0;
                end else if ((dcost_held_valid[0] & (held_block[0][3:2] == q)) |
                             (dcost_held_valid[1] & (held_block[1][3:2] == q))) begin
                    direct_sum[q] <= direct_sum_next[q][16:0];
                end
            end
        end
    endgenerate

    // ========================================================================
    // Pass issue
    // ========================================================================

    // Nine vector cost units take the two lists of a pass one after the
    // other, so issues are at least three cycles apart. A pass takes eight
    // cycles after its issue:
    //   1  difference to the predictor, first list
    //   2  difference, second list; code length, first list
    //   3  code length, second list; lambda product, first list; SATD sums
    //      into the partial registers
    //   4  lambda product, second list; SATD plus the first-list costs
    //   5  plus the second-list costs, candidate keys
    //   6  lowest key of each group of four
    //   7  lowest of the three groups
    //   8  decision, at whose edge the next quadrant is issued
    reg  [2:0] pre_step;
    reg  [7:0] stage_live;
    reg  [2:0] stage_ctx [1:8];

    always @(posedge clk) begin
        if (core_reset) begin
            pre_step <= 3'd0;
        end else if (take_pulse) begin
            pre_step <= 3'd1;
        end else if (pre_step != 3'd0 && pre_step != 3'd5) begin
            pre_step <= pre_step + 3'd1;
        end else if (final_write) begin
            pre_step <= 3'd0;
        end
    end

    // Context issued in this cycle, one-hot: quadrants 0 to 3, macroblock.
    // Quadrant q+1 is issued in the cycle that decides quadrant q, and the
    // last quadrant's decision cycle is the final write.
    reg  [4:0] issue_sel;

    always @(posedge clk) begin
        if (core_reset) begin
            issue_sel   <= 5'd0;
            final_write <= 1'b0;
        end else begin
            issue_sel[4] <= take_pulse;
            issue_sel[0] <= (pre_step == 3'd3);
            issue_sel[1] <= chain_start;
            issue_sel[2] <= stage_live[6] & (stage_ctx[7] == 3'd1);
            issue_sel[3] <= stage_live[6] & (stage_ctx[7] == 3'd2);
            final_write  <= stage_live[6] & (stage_ctx[7] == 3'd3);
        end
    end

    wire       issue     = |issue_sel;
    wire [2:0] issue_ctx = issue_sel[4] ? CTX_MB :
                           issue_sel[3] ? 3'd3 :
                           issue_sel[2] ? 3'd2 :
                           issue_sel[1] ? 3'd1 :
                                          3'd0;

    // Quadrant decided in this cycle, one-hot
    wire [3:0] decide_sel = {final_write, issue_sel[3:1]};
    wire       decide     = |decide_sel;

    always @(posedge clk) begin
        if (core_reset) begin
            stage_live <= 8'd0;
        end else begin
            stage_live <= {stage_live[6:0], issue};
        end
    end

    integer t;
    always @(posedge clk) begin
        stage_ctx[1] <= issue_ctx;
        for (t = 2; t <= 8; t = t + 1) begin
            stage_ctx[t] <= stage_ctx[t-1];
        end
    end

    // Context one-hot of the list-1 load cycle
    reg [4:0] load1_sel;

    always @(posedge clk) begin
        load1_sel <= issue_sel;
    end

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

    // Own vectors of the nine units, one list loaded at the issue edge and
    // the other one edge later, so the units read them straight from
    // registers. Units 7 and 8 take list 1 first, so that two of the four
    // 4x4 costs of each list arrive in each sum cycle. Entries 9 and 10 hold
    // the vectors of units 5 and 6 in that order too, as neighbours of
    // units 7 and 8.
    function integer entry_unit;
        input integer entry;
        begin
            entry_unit = (entry < 9) ? entry : entry - 4;
        end
    endfunction

    function integer entry_list_first;
        input integer entry;
        begin
            entry_list_first = (entry >= 7) ? 1 : 0;
        end
    endfunction

    wire own_clk;

    bbmd_clock_gate u_own_gate (
        .clk       (clk),
        .enable    (issue | stage_live[0]),
        .scan_en   (scan_en),
        .gated_clk (own_clk)
    );

    reg [329:0] own_vector;

    genvar u;
    genvar c;
    generate
        for (u = 0; u < 11; u = u + 1) begin : g_issue_unit
            wire [29:0] pick0 [0:4];
            wire [29:0] pick1 [0:4];

            for (c = 0; c < 5; c = c + 1) begin : g_context
                assign pick0[c] = {30{issue_sel[c]}} &
                                  vectors[30*(41*entry_list_first(u) + slot_vector_index(c, entry_unit(u))) +: 30];
                assign pick1[c] = {30{load1_sel[c]}} &
                                  vectors[30*(41*(1 - entry_list_first(u)) + slot_vector_index(c, entry_unit(u))) +: 30];
            end

            wire [29:0] first  = pick0[0] | pick0[1] | pick0[2] | pick0[3] | pick0[4];
            wire [29:0] second = pick1[0] | pick1[1] | pick1[2] | pick1[3] | pick1[4];

            always @(posedge own_clk) begin
                own_vector[30*u +: 30] <= stage_live[0] ? second : first;
            end
        end
    endgenerate

    // ========================================================================
    // Decided motion
    // ========================================================================

    // Best slot of the pass in the pipeline, from the second compare stage
    // or, for quadrant 0, from the chain start. The select is also kept
    // one-hot by quadrant and slot (bit 10 * quadrant + slot), so that the
    // decided vectors are taken from the staged copy in one AND-OR.
    reg  [9:0]  best_onehot;
    reg  [39:0] best_sel;
    reg  [3:0]  best_slot;
    reg  [19:0] best_cost;

    // Block i takes the 8x8 vector, the 8x4 vector of its row, the 4x8
    // vector of its column or its own 4x4 vector. Slot 8 reads the 8x8 pair.
    wire [61:0] decide_motion [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_decide
            wire [61:0] quadrant_motion [0:3];

            for (q = 0; q < 4; q = q + 1) begin : g_quadrant
                wire [9:0]  sel = best_sel[10*q +: 10];
                wire [61:0] direct = direct_motion[62*q +: 62];

                wire [29:0] list0 = ({30{sel[0] | sel[8]}} & vectors[30*slot_vector_index(q, 0) +: 30]) |
                                    ({30{sel[1]}} & vectors[30*slot_vector_index(q, 1 + b/2) +: 30]) |
                                    ({30{sel[2]}} & vectors[30*slot_vector_index(q, 3 + b%2) +: 30]) |
                                    ({30{sel[3]}} & vectors[30*slot_vector_index(q, 5 + b) +: 30]) |
                                    ({30{sel[9]}} & direct[29:0]);
                wire [29:0] list1 = ({30{sel[4] | sel[8]}} & vectors[30*(41 + slot_vector_index(q, 0)) +: 30]) |
                                    ({30{sel[5]}} & vectors[30*(41 + slot_vector_index(q, 1 + b/2)) +: 30]) |
                                    ({30{sel[6]}} & vectors[30*(41 + slot_vector_index(q, 3 + b%2)) +: 30]) |
                                    ({30{sel[7]}} & vectors[30*(41 + slot_vector_index(q, 5 + b)) +: 30]) |
                                    ({30{sel[9]}} & direct[60:31]);
                wire        used0 = (|sel[3:0]) | sel[8] | (sel[9] & direct[30]);
                wire        used1 = (|sel[8:4]) | (sel[9] & direct[61]);

                assign quadrant_motion[q] = {used1, list1, used0, list0};
            end

            assign decide_motion[b] = quadrant_motion[0] | quadrant_motion[1] |
                                      quadrant_motion[2] | quadrant_motion[3];
        end
    endgenerate

    // ========================================================================
    // Neighbour frame
    // ========================================================================

    // Blocks around a pass, {avail, motion}. Where C may be missing, D is
    // already chosen in its place by the availability flags.
    localparam LEFT       = 0;    // left macroblock, blocks (3, y)
    localparam ABOVE      = 4;    // above macroblock, blocks (x, 3)
    localparam AR_ELSE_AL = 8;    // above-right, else above-left
    localparam AR_ELSE_A1 = 9;    // above-right, else above block 1
    localparam AR_ELSE_A2 = 10;   // above-right, else above block 2
    localparam A2_ELSE_AL = 11;   // above block 2, else above-left
    localparam A1_ELSE_AL = 12;   // above block 1, else above-left
    localparam OWN        = 13;   // write-back registers, blocks 0 to 15
    localparam DECIDING   = 28;   // blocks 1 to 3 of the quadrant decided now

    wire [62:0] around [0:31];
    wire [62:0] above_right_block = {avail_above_right, above_right_motion};
    wire [62:0] above_left_block  = {avail_above_left, above_left_motion};

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_outside
            assign around[LEFT + b]  = {avail_left,  left_motion[62*b +: 62]};
            assign around[ABOVE + b] = {avail_above, above_motion[62*b +: 62]};
        end
        for (b = 0; b < 16; b = b + 1) begin : g_inside
            assign around[OWN + b] = {1'b1, wb_motion[62*b +: 62]};
        end
        for (b = 1; b < 4; b = b + 1) begin : g_deciding
            assign around[DECIDING + b] = {1'b1, decide_motion[b]};
        end
    endgenerate

    assign around[AR_ELSE_AL] = avail_above_right ? above_right_block : above_left_block;
    assign around[AR_ELSE_A1] = avail_above_right ? above_right_block : around[ABOVE + 1];
    assign around[AR_ELSE_A2] = avail_above_right ? above_right_block : around[ABOVE + 2];
    assign around[A2_ELSE_AL] = avail_above ? around[ABOVE + 2] : above_left_block;
    assign around[A1_ELSE_AL] = avail_above ? around[ABOVE + 1] : above_left_block;

    // Frame positions: 0 left of the top row, 1 left of the bottom row, 2
    // above the left column, 3 above the right column, then C (or D) of the
    // 8x8 and upper 8x4 (4), of the left 4x8 and 4x4 (5), of the right
    // column (6), and D of the lower 8x4 (7). Blocks of the quadrant just
    // decided come from the decision at the issue edge (phase 0) and from
    // the write-back registers one edge later (phase 1).
    function integer frame_entry;
        input integer position;
        input integer pass;
        input integer phase;
        integer recent;
        begin
            recent = (phase == 0) ? DECIDING : OWN + 4*(pass - 1);
            case (position)
                0:
                    case (pass)
                        0:       frame_entry = LEFT;
                        2:       frame_entry = LEFT + 2;
                        4:       frame_entry = LEFT;
                        default: frame_entry = recent + 1;
                    endcase
                1:
                    case (pass)
                        0:       frame_entry = LEFT + 1;
                        2:       frame_entry = LEFT + 3;
                        4:       frame_entry = LEFT + 2;
                        default: frame_entry = recent + 3;
                    endcase
                2:
                    case (pass)
                        0:       frame_entry = ABOVE;
                        1:       frame_entry = ABOVE + 2;
                        2:       frame_entry = OWN + 2;
                        3:       frame_entry = OWN + 6;
                        default: frame_entry = ABOVE;
                    endcase
                3:
                    case (pass)
                        0:       frame_entry = ABOVE + 1;
                        1:       frame_entry = ABOVE + 3;
                        2:       frame_entry = OWN + 3;
                        3:       frame_entry = OWN + 7;
                        default: frame_entry = ABOVE + 2;
                    endcase
                4:
                    case (pass)
                        0:       frame_entry = A2_ELSE_AL;
                        1:       frame_entry = AR_ELSE_A1;
                        2:       frame_entry = recent + 2;
                        3:       frame_entry = OWN + 3;
                        default: frame_entry = AR_ELSE_AL;
                    endcase
                5:
                    case (pass)
                        0:       frame_entry = A1_ELSE_AL;
                        1:       frame_entry = ABOVE + 3;
                        2:       frame_entry = OWN + 3;
                        3:       frame_entry = OWN + 7;
                        default: frame_entry = A2_ELSE_AL;
                    endcase
                6:
                    case (pass)
                        0:       frame_entry = ABOVE + 2;
                        1:       frame_entry = AR_ELSE_A2;
                        2:       frame_entry = recent + 2;
                        3:       frame_entry = OWN + 6;
                        default: frame_entry = AR_ELSE_A1;
                    endcase
                default:
                    case (pass)
                        0:       frame_entry = LEFT;
                        2:       frame_entry = LEFT + 2;
                        4:       frame_entry = LEFT + 1;
                        default: frame_entry = recent + 1;
                    endcase
            endcase
        end
    endfunction

    // Neighbour {avail, valid, ref, y, x} in one list. A neighbour that is
    // missing or does not use the list is not valid and has vector 0.
    function [31:0] frame_list;
        input [62:0] entry;
        input        list_one;
        reg   [30:0] motion;
        reg          valid;
        begin
            motion     = list_one ? entry[61:31] : entry[30:0];
            valid      = entry[62] & motion[30];
            frame_list = {entry[62], valid, motion[29:26], {26{valid}} & motion[25:0]};
        end
    endfunction

    // One list is loaded at the issue edge and the other one edge later.
    // Entry 8 is position 1 with list 1 first, for unit 7.
    function integer frame_position;
        input integer entry;
        begin
            frame_position = (entry < 8) ? entry : 1;
        end
    endfunction

    wire frame_clk;

    bbmd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (issue | stage_live[0]),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    wire [31:0] frame [0:8];

    genvar p;
    generate
        for (p = 0; p < 9; p = p + 1) begin : g_frame
            wire [31:0] first_pick  [0:4];
            wire [31:0] second_pick [0:4];

            for (c = 0; c < 5; c = c + 1) begin : g_context
                assign first_pick[c]  = {32{issue_sel[c]}} &
                                        frame_list(around[frame_entry(frame_position(p), c, 0)], p == 8);
                assign second_pick[c] = {32{load1_sel[c]}} &
                                        frame_list(around[frame_entry(frame_position(p), c, 1)], p != 8);
            end

            wire [31:0] first  = first_pick[0] | first_pick[1] | first_pick[2] |
                                 first_pick[3] | first_pick[4];
            wire [31:0] second = second_pick[0] | second_pick[1] | second_pick[2] |
                                 second_pick[3] | second_pick[4];

            reg [31:0] position;

            always @(posedge frame_clk) begin
                position <= stage_live[0] ? second : first;
            end

            assign frame[p] = position;
        end
    endgenerate

    // ========================================================================
    // Predictor and vector cost units
    // ========================================================================

    // Macroblock pass in the predictor
    reg pred_mb;

    always @(posedge clk) begin
        pred_mb <= issue_sel[4] | (stage_live[0] & (stage_ctx[1] == CTX_MB));
    end

    wire [13:0] unit_cost [0:8];
    wire [29:0] own       [0:10];

    generate
        for (u = 0; u < 11; u = u + 1) begin : g_own_entry
            assign own[u] = own_vector[30*u +: 30];
        end

        for (u = 0; u < 9; u = u + 1) begin : g_own
            // Neighbours {avail, valid, ref, y, x}; C already stands for D
            // where C is missing.
            reg  [31:0] nb_a;
            reg  [31:0] nb_b;
            reg  [31:0] nb_c;

            always @(*) begin
                case (u)
                    0, 1: begin
                        nb_a = frame[0];
                        nb_b = frame[2];
                        nb_c = frame[4];
                    end
                    2: begin
                        nb_a = frame[1];
                        nb_b = {2'b11, own[1]};
                        nb_c = frame[7];
                    end
                    3, 5: begin
                        nb_a = frame[0];
                        nb_b = frame[2];
                        nb_c = frame[5];
                    end
                    4: begin
                        nb_a = {2'b11, own[3]};
                        nb_b = frame[3];
                        nb_c = frame[6];
                    end
                    6: begin
                        nb_a = {2'b11, own[5]};
                        nb_b = frame[3];
                        nb_c = frame[6];
                    end
                    7: begin
                        nb_a = frame[8];
                        nb_b = {2'b11, own[9]};
                        nb_c = {2'b11, own[10]};
                    end
                    default: begin
                        nb_a = {2'b11, own[7]};
                        nb_b = {2'b11, own[10]};
                        nb_c = {2'b11, own[9]};
                    end
                endcase
            end

            // Partition modes 1 to 4 of the 16x8 and 8x16 partitions
            wire [2:0] mode = (pred_mb && u > 0 && u < 5) ? u[2:0] : 3'd0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] unit_bits;
            /* verilator lint_on UNUSEDSIGNAL */

            bbmd_mv_cost u_cost (
                .clk     (clk),
                .a_avail (nb_a[31]),
                .a_valid (nb_a[30]),
                .a_ref   (nb_a[29:26]),
                .a_x     (nb_a[13:0]),
                .a_y     (nb_a[25:14]),
                .b_avail (nb_b[31]),
                .b_valid (nb_b[30]),
                .b_ref   (nb_b[29:26]),
                .b_x     (nb_b[13:0]),
                .b_y     (nb_b[25:14]),
                .c_avail (nb_c[31]),
                .c_valid (nb_c[30]),
                .c_ref   (nb_c[29:26]),
                .c_x     (nb_c[13:0]),
                .c_y     (nb_c[25:14]),
                .mode    (mode),
                .ref_idx (own[u][29:26]),
                .mv_x    (own[u][13:0]),
                .mv_y    (own[u][25:14]),
                .lambda  (lambda),
                .bits    (unit_bits),
                .cost    (unit_cost[u])
            );
        end
    endgenerate

    // ========================================================================
    // Candidate costs
    // ========================================================================

    // The SATD sums are loaded into the partial registers a cycle ahead.
    // The costs of the first list are then added (units 0 to 6 list 0,
    // units 7 and 8 list 1), and those of the second list one cycle later,
    // so no candidate takes more than two costs in one cycle.
    reg  [3:0]  used;
    wire [19:0] candidate_satd [0:9];
    reg         candidate_legal [0:9];

    wire       load_mb       = (stage_ctx[3] == CTX_MB);
    wire [1:0] load_quadrant = stage_ctx[3][1:0];

    reg [152:0] load_quad_satd;

    always @(*) begin
        case (load_quadrant)
            2'd0:    load_quad_satd = quad_satd[152:0];
            2'd1:    load_quad_satd = quad_satd[305:153];
            2'd2:    load_quad_satd = quad_satd[458:306];
            default: load_quad_satd = quad_satd[611:459];
        endcase
    end

    // SATD sums, macroblock sums indexed 3 * shape + prediction
    wire [18:0] mb_slot_satd [0:8];

    assign mb_slot_satd[0] = mb_satd[19*0 +: 19];
    assign mb_slot_satd[1] = mb_satd[19*3 +: 19];
    assign mb_slot_satd[2] = mb_satd[19*6 +: 19];
    assign mb_slot_satd[3] = mb_satd[19*5 +: 19];
    assign mb_slot_satd[4] = mb_satd[19*1 +: 19];
    assign mb_slot_satd[5] = mb_satd[19*4 +: 19];
    assign mb_slot_satd[6] = mb_satd[19*7 +: 19];
    assign mb_slot_satd[7] = mb_satd[19*8 +: 19];
    assign mb_slot_satd[8] = mb_satd[19*2 +: 19];

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : g_candidate_satd
            assign candidate_satd[k] = load_mb ? {1'b0, mb_slot_satd[k]} :
                                                 {3'd0, load_quad_satd[17*k +: 17]};
        end
    endgenerate

    assign candidate_satd[9] = {3'd0, direct_sum[load_quadrant]};

    // Macroblock pass in the two sum cycles
    reg partial_mb;
    reg key_mb;

    always @(posedge clk) begin
        partial_mb <= load_mb;
        key_mb     <= partial_mb;
    end

    // Removals: list 1 and direct in a P slice, reference mismatch, direct
    // range, and the vector budget with one vector kept for each quadrant
    // still to come.
    wire [1:0] sum_quadrant = stage_ctx[4][1:0];

    reg [8:0] sum_remove;

    always @(*) begin
        case (sum_quadrant)
            2'd0:    sum_remove = remove[8:0];
            2'd1:    sum_remove = remove[17:9];
            2'd2:    sum_remove = remove[26:18];
            default: sum_remove = remove[35:27];
        endcase
    end

    integer n;
    always @(*) begin
        for (n = 0; n < 9; n = n + 1) begin
            if (partial_mb) begin
                candidate_legal[n] = (b_slice | (n < 3)) &
                                     ({1'b0, slot_vectors(n[3:0])} <= budget);
            end else begin
                candidate_legal[n] = (b_slice | (n < 4)) &
                                     ~sum_remove[n] &
                                     ({1'b0, used} + {2'b00, slot_vectors(n[3:0])} + {3'b000, 2'd3 - sum_quadrant} <= {1'b0, budget});
            end
        end
        candidate_legal[9] = ~partial_mb & (stage_ctx[4] != 3'd0) & b_slice &
                             ~range_fail[sum_quadrant] &
                             ({1'b0, used} + {3'b000, direct_count[sum_quadrant]} + {3'b000, 2'd3 - sum_quadrant} <= {1'b0, budget});
    end

    // Costs added to each candidate in the two sum cycles, two at most
    wire [13:0] first_term  [0:9];
    wire [13:0] second_term [0:9];
    wire [13:0] third_term  [0:9];
    wire [13:0] fourth_term [0:9];

    assign first_term[0]  = unit_cost[0];
    assign second_term[0] = 14'd0;
    assign first_term[1]  = unit_cost[1];
    assign second_term[1] = unit_cost[2];
    assign first_term[2]  = unit_cost[3];
    assign second_term[2] = unit_cost[4];
    assign first_term[3]  = partial_mb ? unit_cost[1] : unit_cost[5];
    assign second_term[3] = partial_mb ? unit_cost[2] : unit_cost[6];
    assign first_term[4]  = 14'd0;
    assign second_term[4] = 14'd0;
    assign first_term[5]  = 14'd0;
    assign second_term[5] = 14'd0;
    assign first_term[6]  = 14'd0;
    assign second_term[6] = 14'd0;
    assign first_term[7]  = partial_mb ? unit_cost[3] : unit_cost[7];
    assign second_term[7] = partial_mb ? unit_cost[4] : unit_cost[8];
    assign first_term[8]  = unit_cost[0];
    assign second_term[8] = 14'd0;
    assign first_term[9]  = 14'd0;
    assign second_term[9] = 14'd0;

    assign third_term[0]  = 14'd0;
    assign fourth_term[0] = 14'd0;
    assign third_term[1]  = 14'd0;
    assign fourth_term[1] = 14'd0;
    assign third_term[2]  = 14'd0;
    assign fourth_term[2] = 14'd0;
    assign third_term[3]  = key_mb ? unit_cost[1] : unit_cost[7];
    assign fourth_term[3] = key_mb ? unit_cost[2] : unit_cost[8];
    assign third_term[4]  = unit_cost[0];
    assign fourth_term[4] = 14'd0;
    assign third_term[5]  = unit_cost[1];
    assign fourth_term[5] = unit_cost[2];
    assign third_term[6]  = unit_cost[3];
    assign fourth_term[6] = unit_cost[4];
    assign third_term[7]  = key_mb ? unit_cost[3] : unit_cost[5];
    assign fourth_term[7] = key_mb ? unit_cost[4] : unit_cost[6];
    assign third_term[8]  = unit_cost[0];
    assign fourth_term[8] = 14'd0;
    assign third_term[9]  = 14'd0;
    assign fourth_term[9] = 14'd0;

    wire partial_clk;

    bbmd_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (stage_live[2] | stage_live[3]),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    reg [19:0] partial [0:9];
    reg [9:0]  partial_legal;

    // Sums are formed 24 bits wide, and the bits above 19 are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] partial_sum [0:9];
    wire [23:0] key_sum     [0:9];
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (k = 0; k < 10; k = k + 1) begin : g_sum
            assign partial_sum[k] = add3({4'd0, partial[k]}, {10'd0, first_term[k]}, {10'd0, second_term[k]});
            assign key_sum[k]     = add3({4'd0, partial[k]}, {10'd0, third_term[k]}, {10'd0, fourth_term[k]});
        end
    endgenerate

    integer m;
    always @(posedge partial_clk) begin
        for (m = 0; m < 10; m = m + 1) begin
            partial[m] <= stage_live[3] ? partial_sum[m][19:0] : candidate_satd[m];
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 10; m = m + 1) begin
            partial_legal[m] <= candidate_legal[m];
        end
    end

    // Key {removed, cost, rank}: the lowest key wins, so a removed candidate
    // never wins against a legal one and ties go to the lower candidate index.
    wire key_clk;

    bbmd_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (stage_live[4]),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    reg [24:0] key [0:9];

    integer j;
    always @(posedge key_clk) begin
        for (j = 0; j < 10; j = j + 1) begin
            key[j] <= {~partial_legal[j], key_sum[j][19:0],
                       key_mb ? mb_rank(j[3:0]) : j[3:0]};
        end
    end

    // ========================================================================
    // Minimum of ten, two stages
    // ========================================================================

    // Lowest of four keys as {one-hot position, key}
    function [28:0] lowest4;
        input [24:0] key0;
        input [24:0] key1;
        input [24:0] key2;
        input [24:0] key3;
        reg          lt01, lt02, lt03, lt12, lt13, lt23;
        begin
            lt01 = less_than({7'd0, key0}, {7'd0, key1});
            lt02 = less_than({7'd0, key0}, {7'd0, key2});
            lt03 = less_than({7'd0, key0}, {7'd0, key3});
            lt12 = less_than({7'd0, key1}, {7'd0, key2});
            lt13 = less_than({7'd0, key1}, {7'd0, key3});
            lt23 = less_than({7'd0, key2}, {7'd0, key3});
            if (lt01 & lt02 & lt03)
                lowest4 = {4'b0001, key0};
            else if (~lt01 & lt12 & lt13)
                lowest4 = {4'b0010, key1};
            else if (~lt02 & ~lt12 & lt23)
                lowest4 = {4'b0100, key2};
            else
                lowest4 = {4'b1000, key3};
        end
    endfunction

    wire group_clk;

    bbmd_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (stage_live[5]),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
    );

    reg [28:0] group_best [0:2];

    always @(posedge group_clk) begin
        group_best[0] <= lowest4(key[0], key[1], key[2], key[3]);
        group_best[1] <= lowest4(key[4], key[5], key[6], key[7]);
        group_best[2] <= less_than({7'd0, key[8]}, {7'd0, key[9]}) ? {4'b0001, key[8]} : {4'b0010, key[9]};
    end

    wire lt01 = less_than({7'd0, group_best[0][24:0]}, {7'd0, group_best[1][24:0]});
    wire lt02 = less_than({7'd0, group_best[0][24:0]}, {7'd0, group_best[2][24:0]});
    wire lt12 = less_than({7'd0, group_best[1][24:0]}, {7'd0, group_best[2][24:0]});

    wire [2:0] group_wins;

    assign group_wins[0] = lt01 & lt02;
    assign group_wins[1] = ~lt01 & lt12;
    assign group_wins[2] = ~group_wins[0] & ~group_wins[1];

    wire [9:0]  pass_onehot = {{2{group_wins[2]}} & group_best[2][26:25],
                               {4{group_wins[1]}} & group_best[1][28:25],
                               {4{group_wins[0]}} & group_best[0][28:25]};
    wire [3:0]  pass_slot   = {group_wins[2],
                               group_wins[1],
                               (group_wins[0] & (group_best[0][27] | group_best[0][28])) |
                               (group_wins[1] & (group_best[1][27] | group_best[1][28])),
                               (group_wins[0] & (group_best[0][26] | group_best[0][28])) |
                               (group_wins[1] & (group_best[1][26] | group_best[1][28])) |
                               (group_wins[2] & group_best[2][26])};
    wire [19:0] pass_cost   = ({20{group_wins[0]}} & group_best[0][23:4]) |
                              ({20{group_wins[1]}} & group_best[1][23:4]) |
                              ({20{group_wins[2]}} & group_best[2][23:4]);

    // The 8x8 total beats the macroblock-level choice when the last
    // quadrant's cost is below the margin left by the first three, so the
    // final decision needs no compare of its own.
    reg  [20:0] split_margin;
    wire [2:0]  below_margin;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_margin
            assign below_margin[k] = ~split_margin[20] &
                                     less_than({12'd0, group_best[k][23:4]}, {11'd0, split_margin});
        end
    endgenerate

    wire split_legal = (budget >= 4'd4);
    wire pass_split  = split_legal & (|(group_wins & below_margin));

    // ========================================================================
    // Precomputed results
    // ========================================================================

    reg [3:0]  mb_best_slot;
    reg [19:0] mb_best_cost;
    reg [9:0]  q0_best_onehot;
    reg [19:0] q0_best_cost;

    wire pass_done = stage_live[7];
    wire [2:0] pass_ctx = stage_ctx[8];

    always @(posedge clk) begin
        if (pass_done & (pass_ctx == CTX_MB)) begin
            mb_best_slot <= best_slot;
            mb_best_cost <= best_cost;
        end
        if (pass_done & (pass_ctx == 3'd0)) begin
            q0_best_onehot <= best_onehot;
            q0_best_cost   <= best_cost;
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
    wire direct0_wins  = direct0_legal & less_than({15'd0, direct_sum[0]}, {12'd0, q0_best_cost});

    always @(posedge clk) begin
        if (core_reset | final_write) begin
            chain_busy <= 1'b0;
        end else if (chain_start) begin
            chain_busy <= 1'b1;
        end
    end

    wire best_clk;

    bbmd_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (chain_start | stage_live[6]),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    reg split_wins;

    // Quadrant of the pass in the second compare stage, one-hot
    reg [3:0] pass_quadrant;

    always @(posedge clk) begin
        pass_quadrant <= {stage_ctx[6] == 3'd3, stage_ctx[6] == 3'd2,
                          stage_ctx[6] == 3'd1, stage_ctx[6] == 3'd0};
    end

    always @(posedge best_clk) begin
        if (chain_start) begin
            best_onehot <= direct0_wins ? 10'b10_0000_0000 : q0_best_onehot;
            best_sel    <= {30'd0, direct0_wins ? 10'b10_0000_0000 : q0_best_onehot};
            best_cost   <= direct0_wins ? {3'd0, direct_sum[0]} : q0_best_cost;
        end else begin
            best_onehot <= pass_onehot;
            best_sel    <= {{10{pass_quadrant[3]}} & pass_onehot,
                            {10{pass_quadrant[2]}} & pass_onehot,
                            {10{pass_quadrant[1]}} & pass_onehot,
                            {10{pass_quadrant[0]}} & pass_onehot};
            best_slot   <= pass_slot;
            best_cost   <= pass_cost;
            split_wins  <= pass_split;
        end
    end

    // Vectors, sub-type and prediction of the decided slot
    wire [1:0] decide_flags = ({2{best_sel[9]}}  & {direct_motion[61],  direct_motion[30]}) |
                              ({2{best_sel[19]}} & {direct_motion[123], direct_motion[92]}) |
                              ({2{best_sel[29]}} & {direct_motion[185], direct_motion[154]}) |
                              ({2{best_sel[39]}} & {direct_motion[247], direct_motion[216]});
    wire [1:0] decide_direct_count = {1'b0, decide_flags[1]} + {1'b0, decide_flags[0]};

    wire [2:0] decide_vectors = ({3{best_onehot[0] | best_onehot[4]}} & 3'd1) |
                                ({3{best_onehot[3] | best_onehot[7]}} & 3'd4) |
                                ({3{|{best_onehot[8], best_onehot[6:5], best_onehot[2:1]}}} & 3'd2) |
                                ({3{best_onehot[9]}} & {1'b0, decide_direct_count});
    wire [2:0] decide_sub     = ({3{best_onehot[0] | best_onehot[4] | best_onehot[8]}} & 3'd1) |
                                ({3{best_onehot[1] | best_onehot[5]}} & 3'd2) |
                                ({3{best_onehot[2] | best_onehot[6]}} & 3'd3) |
                                ({3{best_onehot[3] | best_onehot[7]}} & 3'd4);
    wire [1:0] decide_pred    = ({2{|best_onehot[3:0]}} & 2'd1) |
                                ({2{|best_onehot[7:4]}} & 2'd2) |
                                ({2{best_onehot[8]}} & 2'd3) |
                                ({2{best_onehot[9]}} & decide_flags);

    reg [4:0]  quadrant_byte [0:2];
    reg [19:0] chain_cost;

    // Sums are formed 24 bits wide, and the bits above 19 are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] chain_sum = fast_add({4'd0, chain_cost}, {4'd0, best_cost}, 1'b0);
    /* verilator lint_on UNUSEDSIGNAL */

    wire [19:0] chain_total = chain_sum[19:0];

    generate
        for (q = 0; q < 3; q = q + 1) begin : g_quadrant_byte
            always @(posedge clk) begin
                if (decide_sel[q]) begin
                    quadrant_byte[q] <= {decide_pred, decide_sub};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (issue_sel[1]) begin
            chain_cost <= best_cost;
        end else if (decide) begin
            chain_cost <= chain_total;
        end
    end

    // The quadrant 0 pass of the precompute sees no vectors in use.
    wire [3:0] used_total = used + {1'b0, decide_vectors};

    always @(posedge clk) begin
        if (core_reset | final_write) begin
            used <= 4'd0;
        end else if (decide) begin
            used <= used_total;
        end
    end

    // ========================================================================
    // Macroblock-level compare
    // ========================================================================

    // Direct 16x16 or P_Skip against the best of 16x16, 16x8 and 8x16, once
    // the direct costs are in
    wire        skip_legal   = ~b_slice | (~(|range_fail) & (direct_total <= budget));
    wire [3:0]  skip_vectors = b_slice ? direct_total : 4'd1;
    wire        skip_wins    = skip_legal & ~less_than({12'd0, mb_best_cost}, {13'd0, direct_cost_total});

    reg         first_skip;
    reg  [19:0] first_cost;
    reg  [3:0]  first_vectors;

    always @(posedge clk) begin
        if (chain_start) begin
            first_skip    <= skip_wins;
            first_cost    <= skip_wins ? {1'b0, direct_cost_total} : mb_best_cost;
            first_vectors <= skip_wins ? skip_vectors : {1'b0, slot_vectors(mb_best_slot)};
        end
    end

    // The difference is formed 24 bits wide, and bit 20 is its sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] margin = fast_add({4'd0, first_cost}, {4'd0, ~chain_cost}, 1'b1);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        split_margin <= {~margin[20], margin[19:0]};
    end

    // Then against the 8x8 total
    wire [3:0]  mb_type       = split_wins ? 4'd4 :
                                first_skip ? 4'd0 :
                                             {2'b00, mb_shape(mb_best_slot)};
    wire [3:0]  final_vectors = split_wins ? used_total : first_vectors;
    wire [19:0] final_cost    = split_wins ? chain_total : first_cost;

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
                .enable    (decide_sel[q] | mb_write),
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
            wire [4:0] chain_byte;

            if (q == 3) begin : g_last
                assign chain_byte = {decide_pred, decide_sub};
            end else begin : g_earlier
                assign chain_byte = quadrant_byte[q];
            end

            assign final_byte[q] = split_wins ? {3'd0, chain_byte} :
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
