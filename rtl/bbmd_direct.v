// ============================================================================
// bbmd_direct.v
// Spatial, temporal and P_Skip derivation, direct request
// ============================================================================

module bbmd_direct (
    input  wire         clk,
    input  wire         hs_reset,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         desc_valid,
    input  wire [60:0]  desc_data,
    output wire         desc_pop,

    output wire         scale_read,
    output wire         scale_set,
    output wire [3:0]   scale_index,
    input  wire [15:0]  scale_entry,

    output reg          col_request,
    input  wire         col_rec_valid,
    input  wire [135:0] col_rec_data,

    output reg          nb_fetch,
    output wire [7:0]   nb_col,
    output wire         nb_top,
    output wire [7:0]   nb_width,
    input  wire         nb_done,
    output wire [7:0]   nb_wb_col,
    input  wire [247:0] nb_left,
    input  wire [247:0] nb_above,
    input  wire [61:0]  nb_above_right,
    input  wire [61:0]  nb_above_left,
    input  wire         nb_avail_left,
    input  wire         nb_avail_above,
    input  wire         nb_avail_above_right,
    input  wire         nb_avail_above_left,

    input  wire         wb_valid,

    output reg          dctx_valid,
    output reg  [7:0]   dctx_lambda,
    output reg          dctx_b_slice,
    output reg          dctx_set,
    output reg  [15:0]  dctx_index,
    output reg          dctx_first,
    output reg          dctx_avail_left,
    output reg          dctx_avail_above,
    output reg          dctx_avail_above_right,
    output reg          dctx_avail_above_left,
    output wire [247:0] dctx_left,
    output reg  [247:0] dctx_above,
    output reg  [61:0]  dctx_above_right,
    output reg  [61:0]  dctx_above_left,
    output reg  [247:0] dctx_direct,
    output reg  [3:0]   dctx_range_fail,

    output reg  [63:0]  dreq_data,
    output reg          dreq_valid,
    input  wire         dreq_ready,
    output reg          dreq_open,
    output wire         dreq_pred_l0,
    output wire         dreq_pred_l1,
    output wire         dreq_b_slice,

    output reg          status_direct_range
);

    // ========================================================================
    // Control states
    // ========================================================================

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_GATHER  = 3'd1;
    localparam [2:0] S_SCALE   = 3'd2;
    localparam [2:0] S_READY   = 3'd3;
    localparam [2:0] S_DERIVE1 = 3'd4;
    localparam [2:0] S_DERIVE2 = 3'd5;

    reg  [2:0] state;
    reg  [3:0] scale_step;
    reg        record_have;
    reg        wb_outstanding;
    reg  [2:0] beats_left;
    reg  [1:0] beat_next;
    reg        first_beat;

    // ========================================================================
    // Next macroblock
    // ========================================================================

    reg  [7:0]  next_lambda;
    reg         next_b_slice;
    reg         next_spatial;
    reg         next_long_term;
    reg         next_set;
    reg  [7:0]  next_width;
    reg  [7:0]  next_col;
    reg         next_top;
    reg  [15:0] next_index;
    reg         next_first;
    wire        next_clk;

    assign desc_pop = (state == S_IDLE) & desc_valid;

    bbmd_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (desc_pop),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always @(posedge next_clk) begin
        next_lambda    <= desc_data[7:0];
        next_b_slice   <= desc_data[8];
        next_spatial   <= desc_data[9];
        next_long_term <= desc_data[10];
        next_set       <= desc_data[11];
        next_width     <= desc_data[19:12];
        next_col       <= desc_data[27:20];
        next_top       <= (desc_data[43:28] == 16'd0);
        next_index     <= desc_data[59:44];
        next_first     <= desc_data[60];
    end

    assign nb_col   = next_col;
    assign nb_top   = next_top;
    assign nb_width = next_width;

    wire temporal = next_b_slice & ~next_spatial;

    // ========================================================================
    // Colocated record
    // ========================================================================

    reg  [123:0] record;
    wire         record_clk;
    wire         record_take = (state == S_GATHER) & col_rec_valid;

    bbmd_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_take),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    integer r;

    always @(posedge record_clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            record[31*r +: 31] <= col_rec_data[34*r +: 31];
        end
    end

    // Record fields of quadrant q: [13:0] x, [25:14] y, [29:26] refIdxCol,
    // [30] intra.
    reg [3:0] col_zero;

    integer z;

    always @(*) begin
        for (z = 0; z < 4; z = z + 1) begin
            col_zero[z] = ~next_long_term & ~record[31*z + 30] &
                          (record[31*z + 26 +: 4] == 4'd0) &
                          (($signed(record[31*z +: 14]) >= -14'sd1) &
                           ($signed(record[31*z +: 14]) <=  14'sd1)) &
                          (($signed(record[31*z + 14 +: 12]) >= -12'sd1) &
                           ($signed(record[31*z + 14 +: 12]) <=  12'sd1));
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    wire gathered = nb_done & (record_have | ~next_b_slice);
    wire sender_idle = (beats_left == 3'd0) & ~dreq_valid;
    wire go = (state == S_READY) & ~wb_outstanding & sender_idle & ~hs_reset;
    wire derive_done = (state == S_DERIVE2);

    always @(posedge clk) begin
        if (core_reset) begin
            state       <= S_IDLE;
            scale_step  <= 4'd0;
            record_have <= 1'b0;
            nb_fetch    <= 1'b0;
            col_request <= 1'b0;
        end else begin
            nb_fetch    <= desc_pop;
            col_request <= desc_pop & desc_data[8];

            case (state)
                S_IDLE: begin
                    record_have <= 1'b0;
                    if (desc_valid) begin
                        state <= S_GATHER;
                    end
                end
                S_GATHER: begin
                    if (record_take) begin
                        record_have <= 1'b1;
                    end
                    if (~nb_fetch & gathered) begin
                        state      <= temporal ? S_SCALE : S_READY;
                        scale_step <= 4'd0;
                    end
                end
                S_SCALE: begin
                    scale_step <= scale_step + 4'd1;
                    if (scale_step == 4'd14) begin
                        state <= S_READY;
                    end
                end
                S_READY: begin
                    if (go) begin
                        state <= S_DERIVE1;
                    end
                end
                S_DERIVE1: begin
                    state <= S_DERIVE2;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            wb_outstanding <= 1'b0;
        end else if (derive_done) begin
            wb_outstanding <= 1'b1;
        end else if (wb_valid) begin
            wb_outstanding <= 1'b0;
        end
    end

    // ========================================================================
    // Temporal scaling
    // ========================================================================

    // One component a cycle, x then y of quadrants 0 to 3. The table index
    // is registered in bbmd_regs, so the entry arrives a cycle after the
    // read.
    wire       issue      = (state == S_SCALE) & (scale_step < 4'd8);
    wire [1:0] issue_quad = scale_step[2:1];
    wire       issue_y    = scale_step[0];

    // Intra flag and refIdxCol of the issued quadrant
    wire [4:0] issue_col = record[31*issue_quad + 26 +: 5];

    assign scale_read  = issue;
    assign scale_set   = next_set;
    assign scale_index = issue_col[4] ? 4'd0 : issue_col[3:0];

    reg        ta_valid;
    reg  [1:0] ta_quad;
    reg        ta_y;

    always @(posedge clk) begin
        if (core_reset) begin
            ta_valid <= 1'b0;
        end else begin
            ta_valid <= issue;
        end
        ta_quad <= issue_quad;
        ta_y    <= issue_y;
    end

    // Entry and component
    wire        ta_intra = record[31*ta_quad + 30];
    wire [13:0] ta_col_x = record[31*ta_quad +: 14];
    wire [11:0] ta_col_y = record[31*ta_quad + 14 +: 12];

    wire [13:0] ta_mv = ta_intra ? 14'd0 :
                        ta_y     ? {{2{ta_col_y[11]}}, ta_col_y} :
                                   ta_col_x;

    reg         t1_valid;
    reg  [1:0]  t1_quad;
    reg         t1_y;
    reg  [10:0] t1_factor;
    reg         t1_long_term;
    reg  [3:0]  t1_ref;
    reg  [13:0] t1_mv;

    always @(posedge clk) begin
        if (core_reset) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= ta_valid;
        end
        t1_quad      <= ta_quad;
        t1_y         <= ta_y;
        t1_factor    <= scale_entry[10:0];
        t1_long_term <= scale_entry[15];
        t1_ref       <= ta_intra ? 4'd0 : scale_entry[14:11];
        t1_mv        <= ta_mv;
    end

    // Radix-4 Booth digits of the vector component select 0, 1 or 2 times
    // the factor. A negative digit inverts its term and adds one at the
    // digit position. Bit 7 of the same word carries the rounding 128.
    wire [181:0] terms;
    wire [6:0]   negative;
    wire [14:0]  digits = {t1_mv, 1'b0};

    genvar d;
    generate
        for (d = 0; d < 7; d = d + 1) begin : g_digit
            wire [2:0]  bits = digits[2*d +: 3];
            wire        one  = bits[1] ^ bits[0];
            wire        two  = (bits == 3'b100) | (bits == 3'b011);
            wire [11:0] magnitude = one ? {t1_factor[10], t1_factor} :
                                    two ? {t1_factor, 1'b0} :
                                          12'd0;
            wire [11:0] signed_magnitude = bits[2] ? ~magnitude : magnitude;
            wire [25:0] extended = {{14{signed_magnitude[11]}}, signed_magnitude};

            assign terms[26*d +: 26] = extended << (2*d);
            assign negative[d]       = bits[2];
        end
    endgenerate

    wire [25:0] term_fix = {13'd0, negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b1,
                            negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    // Eight terms to two in four carry-save levels, {carry, sum} each
    function [51:0] compress;
        input [25:0] first;
        input [25:0] second;
        input [25:0] third;
        begin
            compress = {((first & second) | (first & third) | (second & third)) << 1,
                        first ^ second ^ third};
        end
    endfunction

    wire [51:0] level1_0 = compress(terms[0 +: 26],  terms[26 +: 26],  terms[52 +: 26]);
    wire [51:0] level1_1 = compress(terms[78 +: 26], terms[104 +: 26], terms[130 +: 26]);
    wire [51:0] level2_0 = compress(level1_0[25:0],  level1_0[51:26],  level1_1[25:0]);
    wire [51:0] level2_1 = compress(level1_1[51:26], terms[156 +: 26], term_fix);
    wire [51:0] level3   = compress(level2_0[25:0],  level2_0[51:26],  level2_1[25:0]);
    wire [51:0] level4   = compress(level3[25:0],    level3[51:26],    level2_1[51:26]);

    reg         t2_valid;
    reg  [1:0]  t2_quad;
    reg         t2_y;
    reg         t2_long_term;
    reg  [3:0]  t2_ref;
    reg  [13:0] t2_mv;
    reg  [25:0] t2_sum;
    reg  [25:0] t2_carry;

    always @(posedge clk) begin
        if (core_reset) begin
            t2_valid <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
        end
        t2_quad      <= t1_quad;
        t2_y         <= t1_y;
        t2_long_term <= t1_long_term;
        t2_ref       <= t1_ref;
        t2_mv        <= t1_mv;
        t2_sum       <= level4[25:0];
        t2_carry     <= level4[51:26];
    end

    // Final add in two halves of 13 bits. The low byte is the fraction that
    // the shift by 8 drops, so only bits 12 to 8 of the low half are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] low_half = {1'b0, t2_sum[12:0]} + {1'b0, t2_carry[12:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg         t3_valid;
    reg  [1:0]  t3_quad;
    reg         t3_y;
    reg         t3_long_term;
    reg  [3:0]  t3_ref;
    reg  [13:0] t3_mv;
    reg  [12:0] t3_sum;
    reg  [12:0] t3_carry;
    reg  [5:0]  t3_low;

    always @(posedge clk) begin
        if (core_reset) begin
            t3_valid <= 1'b0;
        end else begin
            t3_valid <= t2_valid;
        end
        t3_quad      <= t2_quad;
        t3_y         <= t2_y;
        t3_long_term <= t2_long_term;
        t3_ref       <= t2_ref;
        t3_mv        <= t2_mv;
        t3_sum       <= t2_sum[25:13];
        t3_carry     <= t2_carry[25:13];
        t3_low       <= low_half[13:8];
    end

    wire [12:0] high_half = t3_sum + t3_carry + {12'd0, t3_low[5]};
    wire [17:0] scaled    = {high_half, t3_low[4:0]};

    reg         t4_valid;
    reg  [1:0]  t4_quad;
    reg         t4_y;
    reg         t4_long_term;
    reg  [3:0]  t4_ref;
    reg  [13:0] t4_mv;
    reg  [17:0] t4_l0;

    always @(posedge clk) begin
        if (core_reset) begin
            t4_valid <= 1'b0;
        end else begin
            t4_valid <= t3_valid;
        end
        t4_quad      <= t3_quad;
        t4_y         <= t3_y;
        t4_long_term <= t3_long_term;
        t4_ref       <= t3_ref;
        t4_mv        <= t3_mv;
        t4_l0        <= t3_long_term ? {{4{t3_mv[13]}}, t3_mv} : scaled;
    end

    // List 1 is mvL0 - mvCol, again in two halves. A component fits its
    // field when every bit above the field equals the field's sign.
    wire [9:0] l1_low_half = {1'b0, t4_l0[8:0]} - {1'b0, t4_mv[8:0]};

    wire [4:0] l0_upper_x = t4_l0[17:13];
    wire [6:0] l0_upper_y = t4_l0[17:11];
    wire       l0_fits    = t4_y ? ((l0_upper_y == 7'd0) | (l0_upper_y == 7'h7F)) :
                                   ((l0_upper_x == 5'd0) | (l0_upper_x == 5'h1F));
    wire [13:0] l0_limit  = t4_y ? (t4_l0[17] ? 14'h3800 : 14'h07FF) :
                                   (t4_l0[17] ? 14'h2000 : 14'h1FFF);

    reg         t5_valid;
    reg  [1:0]  t5_quad;
    reg         t5_y;
    reg         t5_long_term;
    reg  [3:0]  t5_ref;
    reg  [13:0] t5_l0;
    reg         t5_l0_fail;
    reg  [8:0]  t5_l0_high;
    reg  [4:0]  t5_mv_high;
    reg  [9:0]  t5_l1_low;

    always @(posedge clk) begin
        if (core_reset) begin
            t5_valid <= 1'b0;
        end else begin
            t5_valid <= t4_valid;
        end
        t5_quad      <= t4_quad;
        t5_y         <= t4_y;
        t5_long_term <= t4_long_term;
        t5_ref       <= t4_ref;
        t5_l0        <= l0_fits ? t4_l0[13:0] : l0_limit;
        t5_l0_fail   <= ~l0_fits;
        t5_l0_high   <= t4_l0[17:9];
        t5_mv_high   <= t4_mv[13:9];
        t5_l1_low    <= l1_low_half;
    end

    // The borrow of the low half is its bit 9.
    wire [8:0]  l1_high_half = t5_l0_high - {{4{t5_mv_high[4]}}, t5_mv_high} -
                               {8'd0, t5_l1_low[9]};
    wire [17:0] l1_full      = t5_long_term ? 18'd0 : {l1_high_half, t5_l1_low[8:0]};

    reg         t6_valid;
    reg  [1:0]  t6_quad;
    reg         t6_y;
    reg  [3:0]  t6_ref;
    reg  [13:0] t6_l0;
    reg         t6_l0_fail;
    reg  [17:0] t6_l1;

    always @(posedge clk) begin
        if (core_reset) begin
            t6_valid <= 1'b0;
        end else begin
            t6_valid <= t5_valid;
        end
        t6_quad    <= t5_quad;
        t6_y       <= t5_y;
        t6_ref     <= t5_ref;
        t6_l0      <= t5_l0;
        t6_l0_fail <= t5_l0_fail;
        t6_l1      <= l1_full;
    end

    wire [4:0]  l1_upper_x = t6_l1[17:13];
    wire [6:0]  l1_upper_y = t6_l1[17:11];
    wire        l1_fits    = t6_y ? ((l1_upper_y == 7'd0) | (l1_upper_y == 7'h7F)) :
                                    ((l1_upper_x == 5'd0) | (l1_upper_x == 5'h1F));
    wire [13:0] l1_limit   = t6_y ? (t6_l1[17] ? 14'h3800 : 14'h07FF) :
                                    (t6_l1[17] ? 14'h2000 : 14'h1FFF);
    wire [13:0] l1_clamped = l1_fits ? t6_l1[13:0] : l1_limit;

    wire        out_of_range = t6_l0_fail | ~l1_fits;

    // ========================================================================
    // Temporal results
    // ========================================================================

    reg  [55:0] temporal_l0x;
    reg  [47:0] temporal_l0y;
    reg  [55:0] temporal_l1x;
    reg  [47:0] temporal_l1y;
    reg  [15:0] temporal_ref;
    reg  [3:0]  temporal_fail;
    wire        temporal_clk;

    bbmd_clock_gate u_temporal_gate (
        .clk       (clk),
        .enable    (t6_valid),
        .scan_en   (scan_en),
        .gated_clk (temporal_clk)
    );

    integer t;

    always @(posedge temporal_clk) begin
        for (t = 0; t < 4; t = t + 1) begin
            if (t6_quad == t[1:0]) begin
                if (t6_y) begin
                    temporal_l0y[12*t +: 12] <= t6_l0[11:0];
                    temporal_l1y[12*t +: 12] <= l1_clamped[11:0];
                    temporal_fail[t]         <= temporal_fail[t] | out_of_range;
                end else begin
                    temporal_l0x[14*t +: 14] <= t6_l0;
                    temporal_l1x[14*t +: 14] <= l1_clamped;
                    temporal_ref[4*t +: 4]   <= t6_ref;
                    temporal_fail[t]         <= out_of_range;
                end
            end
        end
    end

    // ========================================================================
    // Stage 1: neighbour frame
    // ========================================================================

    // Neighbours of the whole macroblock: A left (3, 0), B above (0, 3),
    // C above-right (0, 3), or D above-left (3, 3) in its place. A list word
    // is cleared when its neighbour is missing or does not use the list, so
    // its bit 30 alone says whether it takes part.
    wire [61:0] c_source = nb_avail_above_right ? nb_above_right : nb_above_left;
    wire        c_in   = nb_avail_above_right | nb_avail_above_left;

    wire [61:0] a_words = {nb_avail_left  & nb_left[61]  ? nb_left[61:31]  : 31'd0,
                           nb_avail_left  & nb_left[30]  ? nb_left[30:0]   : 31'd0};
    wire [61:0] b_words = {nb_avail_above & nb_above[61] ? nb_above[61:31] : 31'd0,
                           nb_avail_above & nb_above[30] ? nb_above[30:0]  : 31'd0};
    wire [61:0] c_words = {c_in & c_source[61]           ? c_source[61:31] : 31'd0,
                           c_in & c_source[30]           ? c_source[30:0]  : 31'd0};

    reg  [61:0] frame_a;
    reg  [61:0] frame_b;
    reg  [61:0] frame_c;
    reg         frame_avail_a;
    reg         frame_avail_b;
    reg         frame_avail_c;
    wire        frame_clk;

    bbmd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (go),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always @(posedge frame_clk) begin
        frame_a       <= a_words;
        frame_b       <= b_words;
        frame_c       <= c_words;
        frame_avail_a <= nb_avail_left;
        frame_avail_b <= nb_avail_above;
        frame_avail_c <= c_in;
    end

    // ========================================================================
    // Stage 2: reference indices and 16x16 predictors
    // ========================================================================

    // The spatial reference index is the smallest among the neighbours that
    // use the list (MinPositive), so a neighbour matches it exactly when its
    // own index is not above that of any other taking part. The matches come
    // from three compares in parallel instead of a compare after the
    // minimum. List 0 of a P slice matches index 0.
    wire only_a = frame_avail_a & ~frame_avail_b & ~frame_avail_c;

    // Signed compares in two halves, so that no carry chain runs the full
    // width of a component
    function less_x;
        input [13:0] first;
        input [13:0] second;
        begin
            less_x = ($signed(first[13:7]) < $signed(second[13:7])) |
                     ((first[13:7] == second[13:7]) & (first[6:0] < second[6:0]));
        end
    endfunction

    function less_y;
        input [11:0] first;
        input [11:0] second;
        begin
            less_y = ($signed(first[11:6]) < $signed(second[11:6])) |
                     ((first[11:6] == second[11:6]) & (first[5:0] < second[5:0]));
        end
    endfunction

    wire [7:0]  ref_index;
    wire [1:0]  ref_ok;
    wire [27:0] mvp_x;
    wire [23:0] mvp_y;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_list
            wire [30:0] a = frame_a[31*l +: 31];
            wire [30:0] b = frame_b[31*l +: 31];
            wire [30:0] c = frame_c[31*l +: 31];

            wire [3:0] a_ref = a[29:26];
            wire [3:0] b_ref = b[29:26];
            wire [3:0] c_ref = c[29:26];

            wire a_min = a[30] & (~b[30] | (a_ref <= b_ref)) & (~c[30] | (a_ref <= c_ref));
            wire b_min = b[30] & (~a[30] | (b_ref <= a_ref)) & (~c[30] | (b_ref <= c_ref));
            wire c_min = c[30] & (~a[30] | (c_ref <= a_ref)) & (~b[30] | (c_ref <= b_ref));

            wire use_min = (l == 1) | next_b_slice;
            wire a_match = use_min ? a_min : (a[30] & (a_ref == 4'd0));
            wire b_match = use_min ? b_min : (b[30] & (b_ref == 4'd0));
            wire c_match = use_min ? c_min : (c[30] & (c_ref == 4'd0));

            // Median of three: A when it lies between B and C, otherwise C
            // or B by their own order
            wire signed [13:0] ax = a[13:0];
            wire signed [13:0] bx = b[13:0];
            wire signed [13:0] cx = c[13:0];
            wire signed [11:0] ay = a[25:14];
            wire signed [11:0] by = b[25:14];
            wire signed [11:0] cy = c[25:14];

            wire ab_x = less_x(ax, bx);
            wire ac_x = less_x(ax, cx);
            wire bc_x = less_x(bx, cx);
            wire ab_y = less_y(ay, by);
            wire ac_y = less_y(ay, cy);
            wire bc_y = less_y(by, cy);

            // With B and C both missing and A present, B and C copy A, so
            // the median and the single-match rule both give A. The result
            // is an AND-OR of the three vectors with one-hot selects.
            wire pick_a = only_a | (a_match & ~b_match & ~c_match);
            wire pick_b = ~only_a & ~a_match & b_match & ~c_match;
            wire pick_c = ~only_a & ~a_match & ~b_match & c_match;
            wire median = ~pick_a & ~pick_b & ~pick_c;

            wire x_from_a = pick_a | (median & (ab_x ^ ac_x));
            wire x_from_c = pick_c | (median & ~(ab_x ^ ac_x) & (ab_x ^ bc_x));
            wire x_from_b = ~x_from_a & ~x_from_c;
            wire y_from_a = pick_a | (median & (ab_y ^ ac_y));
            wire y_from_c = pick_c | (median & ~(ab_y ^ ac_y) & (ab_y ^ bc_y));
            wire y_from_b = ~y_from_a & ~y_from_c;

            assign mvp_x[14*l +: 14] = ({14{x_from_a}} & ax) | ({14{x_from_b}} & bx) |
                                       ({14{x_from_c}} & cx);
            assign mvp_y[12*l +: 12] = ({12{y_from_a}} & ay) | ({12{y_from_b}} & by) |
                                       ({12{y_from_c}} & cy);

            assign ref_index[4*l +: 4] = a_min ? a_ref :
                                         b_min ? b_ref :
                                                 c_ref;
            assign ref_ok[l]           = a[30] | b[30] | c[30];
        end
    endgenerate

    // P_Skip takes vector 0 when A or B is missing, or either is a
    // list-0 reference 0 with a zero vector.
    wire a_still   = frame_a[30] & (frame_a[29:0] == 30'd0);
    wire b_still   = frame_b[30] & (frame_b[29:0] == 30'd0);
    wire skip_zero = ~frame_avail_a | ~frame_avail_b | a_still | b_still;

    // Loaded every cycle, because the frame holds still from the start of
    // the derivation to its output.
    reg  [3:0]  s2_ref0;
    reg         s2_ref0_ok;
    reg  [3:0]  s2_ref1;
    reg         s2_ref1_ok;
    reg         s2_skip_zero;
    reg  [13:0] s2_mvp0_x;
    reg  [11:0] s2_mvp0_y;
    reg  [13:0] s2_mvp1_x;
    reg  [11:0] s2_mvp1_y;

    always @(posedge clk) begin
        s2_ref0      <= next_b_slice ? ref_index[3:0] : 4'd0;
        s2_ref0_ok   <= ref_ok[0];
        s2_ref1      <= ref_index[7:4];
        s2_ref1_ok   <= ref_ok[1];
        s2_skip_zero <= skip_zero;
        s2_mvp0_x    <= mvp_x[13:0];
        s2_mvp0_y    <= mvp_y[11:0];
        s2_mvp1_x    <= mvp_x[27:14];
        s2_mvp1_y    <= mvp_y[23:12];
    end

    // ========================================================================
    // Stage 3: motion of each quadrant
    // ========================================================================

    // Motion word: [13:0] x0, [25:14] y0, [29:26] ref0, [30] used0,
    // [44:31] x1, [56:45] y1, [60:57] ref1, [61] used1.
    reg [247:0] direct_next;
    reg [3:0]   fail_next;

    integer q;

    always @(*) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (~next_b_slice) begin
                direct_next[62*q +: 62] = {31'd0, 1'b1, 4'd0,
                                           s2_skip_zero ? 26'd0 : {s2_mvp0_y, s2_mvp0_x}};
                fail_next[q] = 1'b0;
            end else if (temporal) begin
                direct_next[62*q +: 62] = {1'b1, 4'd0, temporal_l1y[12*q +: 12], temporal_l1x[14*q +: 14],
                                           1'b1, temporal_ref[4*q +: 4],
                                           temporal_l0y[12*q +: 12], temporal_l0x[14*q +: 14]};
                fail_next[q] = temporal_fail[q];
            end else if (~s2_ref0_ok & ~s2_ref1_ok) begin
                direct_next[62*q +: 62] = {1'b1, 30'd0, 1'b1, 30'd0};
                fail_next[q] = 1'b0;
            end else begin
                if (~s2_ref0_ok) begin
                    direct_next[62*q +: 31] = 31'd0;
                end else if ((s2_ref0 == 4'd0) & col_zero[q]) begin
                    direct_next[62*q +: 31] = {1'b1, 30'd0};
                end else begin
                    direct_next[62*q +: 31] = {1'b1, s2_ref0, s2_mvp0_y, s2_mvp0_x};
                end
                if (~s2_ref1_ok) begin
                    direct_next[62*q + 31 +: 31] = 31'd0;
                end else if ((s2_ref1 == 4'd0) & col_zero[q]) begin
                    direct_next[62*q + 31 +: 31] = {1'b1, 30'd0};
                end else begin
                    direct_next[62*q + 31 +: 31] = {1'b1, s2_ref1, s2_mvp1_y, s2_mvp1_x};
                end
                fail_next[q] = 1'b0;
            end
        end
    end

    // ========================================================================
    // Decision context
    // ========================================================================

    reg  [7:0] dctx_col;
    wire       dctx_clk;

    bbmd_clock_gate u_dctx_gate (
        .clk       (clk),
        .enable    (derive_done),
        .scan_en   (scan_en),
        .gated_clk (dctx_clk)
    );

    always @(posedge dctx_clk) begin
        dctx_lambda            <= next_lambda;
        dctx_b_slice           <= next_b_slice;
        dctx_set               <= next_set;
        dctx_index             <= next_index;
        dctx_first             <= next_first;
        dctx_col               <= next_col;
        dctx_avail_left        <= nb_avail_left;
        dctx_avail_above       <= nb_avail_above;
        dctx_avail_above_right <= nb_avail_above_right;
        dctx_avail_above_left  <= nb_avail_above_left;
        dctx_above             <= nb_above;
        dctx_above_right       <= nb_above_right;
        dctx_above_left        <= nb_above_left;
        dctx_direct            <= direct_next;
        dctx_range_fail        <= fail_next;
    end

    // The left neighbour register changes only at the next write-back, so
    // it is passed on without a copy.
    assign dctx_left = nb_left;
    assign nb_wb_col = dctx_col;

    always @(posedge clk) begin
        if (core_reset) begin
            dctx_valid          <= 1'b0;
            status_direct_range <= 1'b0;
        end else begin
            dctx_valid          <= derive_done;
            status_direct_range <= derive_done & (|fail_next);
        end
    end

    // ========================================================================
    // Request beats
    // ========================================================================

    wire advance   = dreq_valid & dreq_ready;
    wire load_next = advance & (beats_left != 3'd0);
    wire data_clk;

    bbmd_clock_gate u_dreq_gate (
        .clk       (clk),
        .enable    (derive_done | load_next),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    wire [61:0] beat_motion = derive_done ? direct_next[61:0] :
                                            dctx_direct[62*beat_next +: 62];
    wire [1:0]  beat_quad   = derive_done ? 2'd0 : beat_next;

    always @(posedge data_clk) begin
        dreq_data <= {beat_quad, beat_motion[61], beat_motion[30],
                      beat_motion[60:31], beat_motion[29:0]};
    end

    always @(posedge clk) begin
        if (hs_reset) begin
            dreq_valid <= 1'b0;
        end else if (derive_done) begin
            dreq_valid <= 1'b1;
        end else if (advance) begin
            dreq_valid <= (beats_left != 3'd0);
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            beats_left <= 3'd0;
            beat_next  <= 2'd0;
            first_beat <= 1'b0;
            dreq_open  <= 1'b0;
        end else begin
            if (derive_done) begin
                beats_left <= 3'd3;
                beat_next  <= 2'd1;
            end else if (load_next) begin
                beats_left <= beats_left - 3'd1;
                beat_next  <= beat_next + 2'd1;
            end

            if (derive_done) begin
                first_beat <= 1'b1;
            end else if (advance) begin
                first_beat <= 1'b0;
            end

            dreq_open <= advance & first_beat;
        end
    end

    assign dreq_pred_l0 = dctx_direct[30];
    assign dreq_pred_l1 = dctx_direct[61];
    assign dreq_b_slice = dctx_b_slice;

endmodule
