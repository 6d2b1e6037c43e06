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
                    if (scale_step == 4'd10) begin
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

    // One component a cycle, x then y of quadrants 0 to 3. The product is
    // split into two 11 x 7 halves, summed in the next stage.
    wire       issue      = (state == S_SCALE) & (scale_step < 4'd8);
    wire [1:0] issue_quad = scale_step[2:1];
    wire       issue_y    = scale_step[0];

    wire [30:0] issue_record = record[31*issue_quad +: 31];
    wire        issue_intra  = issue_record[30];

    assign scale_read  = issue;
    assign scale_set   = next_set;
    assign scale_index = issue_intra ? 4'd0 : issue_record[29:26];

    wire [13:0] issue_mv = issue_intra ? 14'd0 :
                           issue_y     ? {{2{issue_record[25]}}, issue_record[25:14]} :
                                         issue_record[13:0];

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
            t1_valid <= issue;
        end
        t1_quad      <= issue_quad;
        t1_y         <= issue_y;
        t1_factor    <= scale_entry[10:0];
        t1_long_term <= scale_entry[15];
        t1_ref       <= issue_intra ? 4'd0 : scale_entry[14:11];
        t1_mv        <= issue_mv;
    end

    wire signed [10:0] factor   = t1_factor;
    wire signed [7:0]  mv_low   = {1'b0, t1_mv[6:0]};
    wire signed [6:0]  mv_high  = t1_mv[13:7];
    wire signed [18:0] part_low  = factor * mv_low;
    wire signed [17:0] part_high = factor * mv_high;

    reg                t2_valid;
    reg  [1:0]         t2_quad;
    reg                t2_y;
    reg                t2_long_term;
    reg  [3:0]         t2_ref;
    reg  [13:0]        t2_mv;
    reg  signed [18:0] t2_low;
    reg  signed [17:0] t2_high;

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
        t2_low       <= part_low;
        t2_high      <= part_high;
    end

    // The low byte is the fraction that the shift by 8 drops.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] product = {t2_high[17], t2_high, 7'd0} + {{7{t2_low[18]}}, t2_low} + 26'd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [17:0] scaled = product[25:8];

    reg                t3_valid;
    reg  [1:0]         t3_quad;
    reg                t3_y;
    reg                t3_long_term;
    reg  [3:0]         t3_ref;
    reg  [13:0]        t3_mv;
    reg  signed [17:0] t3_l0;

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
        t3_l0        <= t2_long_term ? {{4{t2_mv[13]}}, t2_mv} : scaled;
    end

    wire signed [17:0] col_mv = {{4{t3_mv[13]}}, t3_mv};
    wire signed [17:0] t3_l1  = t3_long_term ? 18'sd0 : (t3_l0 - col_mv);

    wire signed [17:0] limit_high = t3_y ? 18'sd2047  : 18'sd8191;
    wire signed [17:0] limit_low  = t3_y ? -18'sd2048 : -18'sd8192;

    wire l0_high = (t3_l0 > limit_high);
    wire l0_low  = (t3_l0 < limit_low);
    wire l1_high = (t3_l1 > limit_high);
    wire l1_low  = (t3_l1 < limit_low);

    wire [13:0] l0_clamped = l0_high ? limit_high[13:0] : l0_low ? limit_low[13:0] : t3_l0[13:0];
    wire [13:0] l1_clamped = l1_high ? limit_high[13:0] : l1_low ? limit_low[13:0] : t3_l1[13:0];
    wire        out_of_range = l0_high | l0_low | l1_high | l1_low;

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
        .enable    (t3_valid),
        .scan_en   (scan_en),
        .gated_clk (temporal_clk)
    );

    integer t;

    always @(posedge temporal_clk) begin
        for (t = 0; t < 4; t = t + 1) begin
            if (t3_quad == t[1:0]) begin
                if (t3_y) begin
                    temporal_l0y[12*t +: 12] <= l0_clamped[11:0];
                    temporal_l1y[12*t +: 12] <= l1_clamped[11:0];
                    temporal_fail[t]         <= temporal_fail[t] | out_of_range;
                end else begin
                    temporal_l0x[14*t +: 14] <= l0_clamped;
                    temporal_l1x[14*t +: 14] <= l1_clamped;
                    temporal_ref[4*t +: 4]   <= t3_ref;
                    temporal_fail[t]         <= out_of_range;
                end
            end
        end
    end

    // ========================================================================
    // Stage 1: reference indices
    // ========================================================================

    // Neighbours of the whole macroblock: A left (3, 0), B above (0, 3),
    // C above-right (0, 3), D above-left (3, 3) in place of C.
    wire [61:0] nb_a = nb_left[61:0];
    wire [61:0] nb_b = nb_above[61:0];
    wire [4:0] nb_c0 = nb_avail_above_right ? nb_above_right[30:26] : nb_above_left[30:26];
    wire [4:0] nb_c1 = nb_avail_above_right ? nb_above_right[61:57] : nb_above_left[61:57];
    wire       c_in  = nb_avail_above_right | nb_avail_above_left;

    wire [3:0] a0_ref = nb_a[29:26];
    wire [3:0] b0_ref = nb_b[29:26];
    wire [3:0] c0_ref = nb_c0[3:0];
    wire [3:0] a1_ref = nb_a[60:57];
    wire [3:0] b1_ref = nb_b[60:57];
    wire [3:0] c1_ref = nb_c1[3:0];

    wire       a0_ok = nb_avail_left  & nb_a[30];
    wire       b0_ok = nb_avail_above & nb_b[30];
    wire       c0_ok = c_in           & nb_c0[4];
    wire       a1_ok = nb_avail_left  & nb_a[61];
    wire       b1_ok = nb_avail_above & nb_b[61];
    wire       c1_ok = c_in           & nb_c1[4];

    // MinPositive on (valid, index): the smaller of two valid indices, else
    // whichever is valid.
    wire [3:0] bc0_ref = (b0_ok & c0_ok) ? ((b0_ref < c0_ref) ? b0_ref : c0_ref) :
                         b0_ok           ? b0_ref : c0_ref;
    wire       bc0_ok  = b0_ok | c0_ok;
    wire [3:0] ref0    = (a0_ok & bc0_ok) ? ((a0_ref < bc0_ref) ? a0_ref : bc0_ref) :
                         a0_ok            ? a0_ref : bc0_ref;
    wire       ref0_ok = a0_ok | bc0_ok;

    wire [3:0] bc1_ref = (b1_ok & c1_ok) ? ((b1_ref < c1_ref) ? b1_ref : c1_ref) :
                         b1_ok           ? b1_ref : c1_ref;
    wire       bc1_ok  = b1_ok | c1_ok;
    wire [3:0] ref1    = (a1_ok & bc1_ok) ? ((a1_ref < bc1_ref) ? a1_ref : bc1_ref) :
                         a1_ok            ? a1_ref : bc1_ref;
    wire       ref1_ok = a1_ok | bc1_ok;

    // P_Skip takes vector 0 when A or B is missing, or either is a
    // list-0 reference 0 with a zero vector.
    wire a_still = nb_a[30] & (nb_a[29:26] == 4'd0) & (nb_a[25:0] == 26'd0);
    wire b_still = nb_b[30] & (nb_b[29:26] == 4'd0) & (nb_b[25:0] == 26'd0);
    wire skip_zero = ~nb_avail_left | ~nb_avail_above | a_still | b_still;

    reg  [3:0] s1_ref0;
    reg        s1_ref0_ok;
    reg  [3:0] s1_ref1;
    reg        s1_ref1_ok;
    reg        s1_skip_zero;

    always @(posedge clk) begin
        if (go) begin
            s1_ref0      <= next_b_slice ? ref0 : 4'd0;
            s1_ref0_ok   <= ref0_ok;
            s1_ref1      <= ref1;
            s1_ref1_ok   <= ref1_ok;
            s1_skip_zero <= skip_zero;
        end
    end

    // ========================================================================
    // Stage 2: 16x16 predictors
    // ========================================================================

    wire [13:0] mvp0_x;
    wire [11:0] mvp0_y;
    wire [13:0] mvp1_x;
    wire [11:0] mvp1_y;

    bbmd_mv_pred u_pred_l0 (
        .a_avail (nb_avail_left),
        .a_used  (nb_a[30]),
        .a_ref   (nb_a[29:26]),
        .a_x     (nb_a[13:0]),
        .a_y     (nb_a[25:14]),
        .b_avail (nb_avail_above),
        .b_used  (nb_b[30]),
        .b_ref   (nb_b[29:26]),
        .b_x     (nb_b[13:0]),
        .b_y     (nb_b[25:14]),
        .c_avail (nb_avail_above_right),
        .c_used  (nb_above_right[30]),
        .c_ref   (nb_above_right[29:26]),
        .c_x     (nb_above_right[13:0]),
        .c_y     (nb_above_right[25:14]),
        .d_avail (nb_avail_above_left),
        .d_used  (nb_above_left[30]),
        .d_ref   (nb_above_left[29:26]),
        .d_x     (nb_above_left[13:0]),
        .d_y     (nb_above_left[25:14]),
        .ref_idx (s1_ref0),
        .mode    (3'd0),
        .mvp_x   (mvp0_x),
        .mvp_y   (mvp0_y)
    );

    bbmd_mv_pred u_pred_l1 (
        .a_avail (nb_avail_left),
        .a_used  (nb_a[61]),
        .a_ref   (nb_a[60:57]),
        .a_x     (nb_a[44:31]),
        .a_y     (nb_a[56:45]),
        .b_avail (nb_avail_above),
        .b_used  (nb_b[61]),
        .b_ref   (nb_b[60:57]),
        .b_x     (nb_b[44:31]),
        .b_y     (nb_b[56:45]),
        .c_avail (nb_avail_above_right),
        .c_used  (nb_above_right[61]),
        .c_ref   (nb_above_right[60:57]),
        .c_x     (nb_above_right[44:31]),
        .c_y     (nb_above_right[56:45]),
        .d_avail (nb_avail_above_left),
        .d_used  (nb_above_left[61]),
        .d_ref   (nb_above_left[60:57]),
        .d_x     (nb_above_left[44:31]),
        .d_y     (nb_above_left[56:45]),
        .ref_idx (s1_ref1),
        .mode    (3'd0),
        .mvp_x   (mvp1_x),
        .mvp_y   (mvp1_y)
    );

    reg [13:0] s2_mvp0_x;
    reg [11:0] s2_mvp0_y;
    reg [13:0] s2_mvp1_x;
    reg [11:0] s2_mvp1_y;

    always @(posedge clk) begin
        if (state == S_DERIVE1) begin
            s2_mvp0_x <= mvp0_x;
            s2_mvp0_y <= mvp0_y;
            s2_mvp1_x <= mvp1_x;
            s2_mvp1_y <= mvp1_y;
        end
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
                                           s1_skip_zero ? 26'd0 : {s2_mvp0_y, s2_mvp0_x}};
                fail_next[q] = 1'b0;
            end else if (temporal) begin
                direct_next[62*q +: 62] = {1'b1, 4'd0, temporal_l1y[12*q +: 12], temporal_l1x[14*q +: 14],
                                           1'b1, temporal_ref[4*q +: 4],
                                           temporal_l0y[12*q +: 12], temporal_l0x[14*q +: 14]};
                fail_next[q] = temporal_fail[q];
            end else if (~s1_ref0_ok & ~s1_ref1_ok) begin
                direct_next[62*q +: 62] = {1'b1, 30'd0, 1'b1, 30'd0};
                fail_next[q] = 1'b0;
            end else begin
                if (~s1_ref0_ok) begin
                    direct_next[62*q +: 31] = 31'd0;
                end else if ((s1_ref0 == 4'd0) & col_zero[q]) begin
                    direct_next[62*q +: 31] = {1'b1, 30'd0};
                end else begin
                    direct_next[62*q +: 31] = {1'b1, s1_ref0, s2_mvp0_y, s2_mvp0_x};
                end
                if (~s1_ref1_ok) begin
                    direct_next[62*q + 31 +: 31] = 31'd0;
                end else if ((s1_ref1 == 4'd0) & col_zero[q]) begin
                    direct_next[62*q + 31 +: 31] = {1'b1, 30'd0};
                end else begin
                    direct_next[62*q + 31 +: 31] = {1'b1, s1_ref1, s2_mvp1_y, s2_mvp1_x};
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
