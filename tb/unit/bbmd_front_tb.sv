// ============================================================================
// bbmd_front_tb.sv
// Prediction input, lanes, cost writer and vector input
// ============================================================================

module bbmd_front_tb;

    parameter LANES     = 2;
    parameter MBS       = 160;
    parameter GAPS      = 1;
    parameter VIOLATION = 1;
    parameter ALL_B     = 0;

    localparam TAG_BITS = 11;

    reg clk        = 1'b0;
    reg hs_reset   = 1'b1;
    reg core_reset = 1'b1;

    always #1 clk = ~clk;

    integer edge_count = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // ========================================================================
    // Units under test
    // ========================================================================

    reg  [255:0] pred_data  = 256'd0;
    reg  [7:0]   pred_tag   = 8'd0;
    reg          pred_valid = 1'b0;
    wire         pred_ready;
    wire         next_b_slice;
    wire         orig_start;
    reg          dreq_open    = 1'b0;
    reg          dreq_pred_l0 = 1'b0;
    reg          dreq_pred_l1 = 1'b0;
    reg          dreq_b_slice = 1'b0;
    reg          bank_release = 1'b0;
    reg          release_bank = 1'b0;
    wire         status_order;

    wire         cur_ce    [0:1];
    wire         cur_we    [0:1];
    wire [5:0]   cur_addr  [0:1];
    wire [255:0] cur_wdata [0:1];
    wire [255:0] cur_rdata [0:1];
    wire         l0_ce     [0:1];
    wire         l0_we     [0:1];
    wire [5:0]   l0_addr   [0:1];
    wire [255:0] l0_wdata  [0:1];
    wire [255:0] l0_rdata  [0:1];

    wire [LANES-1:0]          lane_valid;
    wire [128*LANES-1:0]      lane_orig;
    wire [128*LANES-1:0]      lane_pred;
    wire [TAG_BITS*LANES-1:0] lane_tag;
    wire [LANES-1:0]          cost_valid;
    wire [16*LANES-1:0]       cost_satd;
    wire [TAG_BITS*LANES-1:0] cost_tag;

    bbmd_pred_in #(.LANES(LANES)) u_pred_in (
        .clk          (clk),
        .hs_reset     (hs_reset),
        .core_reset   (core_reset),
        .scan_en      (1'b0),
        .pred_data    (pred_data),
        .pred_tag     (pred_tag),
        .pred_valid   (pred_valid),
        .pred_ready   (pred_ready),
        .next_b_slice (next_b_slice),
        .orig_start   (orig_start),
        .dreq_open    (dreq_open),
        .dreq_pred_l0 (dreq_pred_l0),
        .dreq_pred_l1 (dreq_pred_l1),
        .dreq_b_slice (dreq_b_slice),
        .bank_release (bank_release),
        .release_bank (release_bank),
        .status_order (status_order),
        .cur0_ce      (cur_ce[0]),
        .cur0_we      (cur_we[0]),
        .cur0_addr    (cur_addr[0]),
        .cur0_wdata   (cur_wdata[0]),
        .cur0_rdata   (cur_rdata[0]),
        .cur1_ce      (cur_ce[1]),
        .cur1_we      (cur_we[1]),
        .cur1_addr    (cur_addr[1]),
        .cur1_wdata   (cur_wdata[1]),
        .cur1_rdata   (cur_rdata[1]),
        .l00_ce       (l0_ce[0]),
        .l00_we       (l0_we[0]),
        .l00_addr     (l0_addr[0]),
        .l00_wdata    (l0_wdata[0]),
        .l00_rdata    (l0_rdata[0]),
        .l01_ce       (l0_ce[1]),
        .l01_we       (l0_we[1]),
        .l01_addr     (l0_addr[1]),
        .l01_wdata    (l0_wdata[1]),
        .l01_rdata    (l0_rdata[1]),
        .lane_valid   (lane_valid),
        .lane_orig    (lane_orig),
        .lane_pred    (lane_pred),
        .lane_tag     (lane_tag)
    );

    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            bbmd_sram_64x256 u_cur (
                .clk   (clk),
                .ce    (cur_ce[g]),
                .we    (cur_we[g]),
                .addr  (cur_addr[g]),
                .wdata (cur_wdata[g]),
                .rdata (cur_rdata[g])
            );

            bbmd_sram_64x256 u_l0 (
                .clk   (clk),
                .ce    (l0_ce[g]),
                .we    (l0_we[g]),
                .addr  (l0_addr[g]),
                .wdata (l0_wdata[g]),
                .rdata (l0_rdata[g])
            );
        end

        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            bbmd_satd_lane u_lane (
                .clk        (clk),
                .hs_reset   (hs_reset),
                .core_reset (core_reset),
                .scan_en    (1'b0),
                .in_valid   (lane_valid[g]),
                .in_orig    (lane_orig[128*g +: 128]),
                .in_pred    (lane_pred[128*g +: 128]),
                .in_tag     (lane_tag[TAG_BITS*g +: TAG_BITS]),
                .out_valid  (cost_valid[g]),
                .out_satd   (cost_satd[16*g +: 16]),
                .out_tag    (cost_tag[TAG_BITS*g +: TAG_BITS])
            );
        end
    endgenerate

    reg  [63:0] mv_data  = 64'd0;
    reg         mv_valid = 1'b0;
    wire        mv_ready;
    wire        status_mv_order;
    wire        vec_valid;
    wire        vec_list;
    wire        vec_bank;
    wire [5:0]  vec_index;
    wire [29:0] vec_data;
    wire        vec_last;
    wire        vec_accept;

    bbmd_mv_in u_mv_in (
        .clk             (clk),
        .hs_reset        (hs_reset),
        .core_reset      (core_reset),
        .scan_en         (1'b0),
        .mv_data         (mv_data),
        .mv_valid        (mv_valid),
        .mv_ready        (mv_ready),
        .bank_release    (bank_release),
        .release_bank    (release_bank),
        .status_mv_order (status_mv_order),
        .vec_valid       (vec_valid),
        .vec_list        (vec_list),
        .vec_bank        (vec_bank),
        .vec_index       (vec_index),
        .vec_data        (vec_data),
        .vec_last        (vec_last),
        .vec_accept      (vec_accept)
    );

    wire        shape_done;
    wire        shape_bank;
    wire        shape_b_slice;
    reg         load_en   = 1'b0;
    reg         load_bank = 1'b0;
    reg  [6:0]  load_addr = 7'd0;
    wire [63:0] load_l0_data;
    wire [63:0] load_l1_data;
    wire [63:0] load_bi_data;
    wire [1:0]  dcost_valid;
    wire [7:0]  dcost_block;
    wire [31:0] dcost;

    wire        cost_ce    [0:5];
    wire        cost_we    [0:5];
    wire [6:0]  cost_addr  [0:5];
    wire [63:0] cost_wdata [0:5];
    wire [63:0] cost_rdata [0:5];

    bbmd_cost_writer #(.LANES(LANES)) u_cost_writer (
        .clk             (clk),
        .hs_reset        (hs_reset),
        .core_reset      (core_reset),
        .scan_en         (1'b0),
        .cost_valid      (cost_valid),
        .cost_satd       (cost_satd),
        .cost_tag        (cost_tag),
        .vec_valid       (vec_valid),
        .vec_list        (vec_list),
        .vec_bank        (vec_bank),
        .vec_index       (vec_index),
        .vec_data        (vec_data),
        .vec_last        (vec_last),
        .vec_accept      (vec_accept),
        .shape_done      (shape_done),
        .shape_bank      (shape_bank),
        .shape_b_slice   (shape_b_slice),
        .bank_release    (bank_release),
        .release_bank    (release_bank),
        .load_en         (load_en),
        .load_bank       (load_bank),
        .load_addr       (load_addr),
        .load_l0_data    (load_l0_data),
        .load_l1_data    (load_l1_data),
        .load_bi_data    (load_bi_data),
        .dcost_valid     (dcost_valid),
        .dcost_block     (dcost_block),
        .dcost           (dcost),
        .cost_l0_0_ce    (cost_ce[0]),
        .cost_l0_0_we    (cost_we[0]),
        .cost_l0_0_addr  (cost_addr[0]),
        .cost_l0_0_wdata (cost_wdata[0]),
        .cost_l0_0_rdata (cost_rdata[0]),
        .cost_l0_1_ce    (cost_ce[1]),
        .cost_l0_1_we    (cost_we[1]),
        .cost_l0_1_addr  (cost_addr[1]),
        .cost_l0_1_wdata (cost_wdata[1]),
        .cost_l0_1_rdata (cost_rdata[1]),
        .cost_l1_0_ce    (cost_ce[2]),
        .cost_l1_0_we    (cost_we[2]),
        .cost_l1_0_addr  (cost_addr[2]),
        .cost_l1_0_wdata (cost_wdata[2]),
        .cost_l1_0_rdata (cost_rdata[2]),
        .cost_l1_1_ce    (cost_ce[3]),
        .cost_l1_1_we    (cost_we[3]),
        .cost_l1_1_addr  (cost_addr[3]),
        .cost_l1_1_wdata (cost_wdata[3]),
        .cost_l1_1_rdata (cost_rdata[3]),
        .cost_bi_0_ce    (cost_ce[4]),
        .cost_bi_0_we    (cost_we[4]),
        .cost_bi_0_addr  (cost_addr[4]),
        .cost_bi_0_wdata (cost_wdata[4]),
        .cost_bi_0_rdata (cost_rdata[4]),
        .cost_bi_1_ce    (cost_ce[5]),
        .cost_bi_1_we    (cost_we[5]),
        .cost_bi_1_addr  (cost_addr[5]),
        .cost_bi_1_wdata (cost_wdata[5]),
        .cost_bi_1_rdata (cost_rdata[5])
    );

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_cost
            bbmd_sram_128x64 u_cost (
                .clk   (clk),
                .ce    (cost_ce[g]),
                .we    (cost_we[g]),
                .addr  (cost_addr[g]),
                .wdata (cost_wdata[g]),
                .rdata (cost_rdata[g])
            );
        end
    endgenerate

    // ========================================================================
    // Macroblock content
    // ========================================================================

    // Macroblock n lives in slot n % 8. Pass 0 is the original, 1 to 14 the
    // shape passes, 15 and 16 the direct passes.
    reg [255:0] beat_data   [0:7][0:16][0:7];
    reg [29:0]  vector      [0:7][0:1][0:40];
    reg         mb_b        [0:MBS-1];
    reg         mb_l0       [0:MBS-1];
    reg         mb_l1       [0:MBS-1];
    reg         mb_early    [0:MBS-1];
    reg         mb_late     [0:MBS-1];
    integer     orig_edge   [0:7][0:7];
    integer     direct_edge [0:7][0:1][0:7];

    function automatic [255:0] random_beat(input [255:0] near, input integer spread);
        reg [255:0] value;
        integer p;
        integer pixel;
        begin
            for (p = 0; p < 32; p = p + 1) begin
                if (spread == 0) begin
                    value[8*p +: 8] = 8'($urandom);
                end else begin
                    pixel = integer'(near[8*p +: 8]) + ($urandom % (2 * spread + 1)) - spread;
                    value[8*p +: 8] = pixel < 0 ? 8'd0 : (pixel > 255 ? 8'd255 : 8'(pixel));
                end
            end
            random_beat = value;
        end
    endfunction

    task automatic fill_mb(input integer n);
        integer slot;
        integer pass;
        integer k;
        integer v;
        integer spread;
        begin
            slot = n % 8;
            for (k = 0; k < 8; k = k + 1) begin
                beat_data[slot][0][k] = random_beat(256'd0, 0);
                orig_edge[slot][k]    = 32'h3fffffff;
            end
            for (pass = 1; pass <= 16; pass = pass + 1) begin
                spread = ($urandom % 4 == 0) ? 0 : 1 + ($urandom % 40);
                for (k = 0; k < 8; k = k + 1) begin
                    beat_data[slot][pass][k] = random_beat(beat_data[slot][0][k], spread);
                end
            end
            for (v = 0; v < 41; v = v + 1) begin
                vector[slot][0][v] = 30'($urandom);
                vector[slot][1][v] = 30'($urandom);
            end
        end
    endtask

    // ========================================================================
    // Expected costs
    // ========================================================================

    function automatic integer satd(input [127:0] orig, input [127:0] pred);
        integer hadamard [0:3][0:3];
        integer diff     [0:3][0:3];
        integer left     [0:3][0:3];
        integer coef;
        integer sum;
        integer i;
        integer j;
        integer k;
        begin
            hadamard[0][0] = 1; hadamard[0][1] =  1; hadamard[0][2] =  1; hadamard[0][3] =  1;
            hadamard[1][0] = 1; hadamard[1][1] =  1; hadamard[1][2] = -1; hadamard[1][3] = -1;
            hadamard[2][0] = 1; hadamard[2][1] = -1; hadamard[2][2] = -1; hadamard[2][3] =  1;
            hadamard[3][0] = 1; hadamard[3][1] = -1; hadamard[3][2] =  1; hadamard[3][3] = -1;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    diff[i][j] = integer'(orig[8*(4*i+j) +: 8]) - integer'(pred[8*(4*i+j) +: 8]);
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    left[i][j] = 0;
                    for (k = 0; k < 4; k = k + 1) begin
                        left[i][j] = left[i][j] + hadamard[i][k] * diff[k][j];
                    end
                end
            end
            sum = 0;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    coef = 0;
                    for (k = 0; k < 4; k = k + 1) begin
                        coef = coef + left[i][k] * hadamard[j][k];
                    end
                    sum = sum + (coef < 0 ? -coef : coef);
                end
            end
            satd = sum >> 1;
        end
    endfunction

    function automatic [127:0] average(input [127:0] a, input [127:0] b);
        integer p;
        begin
            for (p = 0; p < 16; p = p + 1) begin
                average[8*p +: 8] = 8'((integer'(a[8*p +: 8]) + integer'(b[8*p +: 8]) + 1) / 2);
            end
        end
    endfunction

    // kind: 0 list 0, 1 list 1, 2 bi, 3 direct
    function automatic integer block_cost(input integer n, input integer kind, input integer shape,
                                          input integer block);
        reg [127:0] orig;
        reg [127:0] p0;
        reg [127:0] p1;
        reg [127:0] pred;
        integer slot;
        begin
            slot = n % 8;
            orig = beat_data[slot][0][block / 2][128*(block % 2) +: 128];
            if (kind == 3) begin
                p0 = beat_data[slot][15][block / 2][128*(block % 2) +: 128];
                p1 = beat_data[slot][16][block / 2][128*(block % 2) +: 128];
                if (!mb_b[n]) begin
                    pred = p0;
                end else if (mb_l0[n] && mb_l1[n]) begin
                    pred = average(p0, p1);
                end else begin
                    pred = mb_l0[n] ? p0 : p1;
                end
            end else begin
                p0 = beat_data[slot][1 + shape][block / 2][128*(block % 2) +: 128];
                p1 = beat_data[slot][8 + shape][block / 2][128*(block % 2) +: 128];
                pred = (kind == 0) ? p0 : ((kind == 1) ? p1 : average(p0, p1));
            end
            block_cost = satd(orig, pred);
        end
    endfunction

    function automatic [63:0] cost_word(input integer n, input integer kind, input integer address);
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                cost_word[16*i +: 16] = 16'(block_cost(n, kind, address / 4, 4 * (address % 4) + i));
            end
        end
    endfunction

    // ========================================================================
    // Bookkeeping shared by the drivers
    // ========================================================================

    integer errors          = 0;
    integer orig_starts     = 0;
    integer direct_done     = 0;
    integer requests        = 0;
    integer dcost_mb        = 0;
    integer dcost_count     = 0;
    reg [15:0] dcost_seen   = 16'd0;
    integer last_direct_edge [0:MBS-1];
    integer overtaken       = 0;
    integer worst_direct    = 0;
    integer shape_dones     = 0;
    integer released        = 0;
    integer order_sent      = 0;
    integer order_seen      = 0;
    integer mv_order_sent   = 0;
    integer mv_order_seen   = 0;
    integer first_mb_edge   = 0;
    integer last_mb_edge    = 0;

    task automatic fail(input string message);
        begin
            if (errors < 20) begin
                $display("FAIL at edge %0d: %s", edge_count, message);
            end
            errors = errors + 1;
        end
    endtask

    initial begin
        integer n;
        for (n = 0; n < MBS; n = n + 1) begin
            mb_b[n] = ALL_B != 0 || ($urandom % 4) != 0;
            case ($urandom % 3)
                0:       begin mb_l0[n] = 1'b1; mb_l1[n] = 1'b1; end
                1:       begin mb_l0[n] = 1'b1; mb_l1[n] = 1'b0; end
                default: begin mb_l0[n] = 1'b0; mb_l1[n] = 1'b1; end
            endcase
            if (ALL_B != 0) begin
                mb_l0[n] = 1'b1;
                mb_l1[n] = 1'b1;
            end
            if (!mb_b[n]) begin
                mb_l0[n] = 1'b1;
                mb_l1[n] = 1'b0;
            end
            mb_early[n] = VIOLATION != 0 && ($urandom % 4) == 0;
            mb_late[n]  = GAPS != 0 && n + 1 < MBS && mb_b[n] && !mb_l1[n] && ($urandom % 2) == 0;
        end
        for (n = 0; n < 3; n = n + 1) begin
            fill_mb(n);
        end
    end

    // ========================================================================
    // Prediction port driver
    // ========================================================================

    integer s_mb     = 0;
    integer s_pass   = 0;
    integer s_index  = 0;
    integer d_mb     = 0;
    integer d_pass   = 15;
    integer d_index  = 0;
    integer d_wait   = 0;
    reg     d_active = 1'b0;
    reg     offer_direct    = 1'b0;
    reg     offer_violation = 1'b0;

    function automatic integer shape_passes(input integer n);
        begin
            shape_passes = mb_b[n] ? 15 : 8;
        end
    endfunction

    always @(posedge clk) begin
        reg take_shape;
        reg take_direct;
        reg can_shape;
        reg can_direct;
        if (!core_reset) begin
            // Transfer on this edge
            if (pred_valid && pred_ready) begin
                if (offer_violation) begin
                    // nothing moves
                end else if (offer_direct) begin
                    direct_edge[d_mb % 8][d_pass - 15][d_index] = edge_count;
                    if (d_index == 7 && (d_pass == 16 || !mb_b[d_mb])) begin
                        last_direct_edge[d_mb] = edge_count;
                        d_active    = 1'b0;
                        d_mb        = d_mb + 1;
                        direct_done = direct_done + 1;
                        d_pass      = 15;
                        d_index     = 0;
                    end else if (d_index == 7) begin
                        d_pass  = 16;
                        d_index = 0;
                    end else begin
                        d_index = d_index + 1;
                    end
                end else begin
                    if (s_pass == 0) begin
                        orig_edge[s_mb % 8][s_index] = edge_count;
                    end
                    if (s_index == 7 && s_pass == shape_passes(s_mb) - 1) begin
                        s_mb    = s_mb + 1;
                        s_pass  = 0;
                        s_index = 0;
                        if (s_mb + 2 < MBS) begin
                            fill_mb(s_mb + 2);
                        end
                    end else if (s_index == 7) begin
                        s_pass  = s_pass + 1;
                        s_index = 0;
                    end else begin
                        s_index = s_index + 1;
                    end
                end
            end

            // Next offer, held until it is taken
            if (!pred_valid || pred_ready) begin
                can_shape  = (s_mb < MBS) && !(s_pass == 0 && s_index == 0 && direct_done < s_mb - 1);
                can_direct = d_active && (d_wait == 0) &&
                             !(mb_late[d_mb] && d_pass == 16 && s_mb < d_mb + 2 && !(s_mb == d_mb + 1 && s_pass > 0));
                take_direct = can_direct && (!can_shape || ($urandom % 2 == 0));
                take_shape  = can_shape && !take_direct;
                if (GAPS != 0 && ($urandom % 5 == 0)) begin
                    take_direct = 1'b0;
                    take_shape  = 1'b0;
                end
                offer_violation = 1'b0;
                if (VIOLATION != 0 && ($urandom % 97 == 0)) begin
                    pred_valid      <= 1'b1;
                    pred_tag        <= ($urandom % 2 == 0) ? 8'(8 * (17 + $urandom % 15)) : 8'(8 * 15 + 7);
                    pred_data       <= 256'(0);
                    offer_violation = 1'b1;
                    offer_direct    = 1'b0;
                    // a direct beat 7 is only legal at the end of a stream
                    if (d_active && d_pass == 15 && d_index == 7) begin
                        offer_violation = 1'b0;
                        pred_valid      <= 1'b0;
                    end else begin
                        order_sent = order_sent + 1;
                    end
                end else if (take_direct) begin
                    pred_valid   <= 1'b1;
                    pred_tag     <= 8'(8 * d_pass + d_index);
                    pred_data    <= beat_data[d_mb % 8][d_pass][d_index];
                    offer_direct = 1'b1;
                end else if (take_shape) begin
                    pred_valid   <= 1'b1;
                    pred_tag     <= 8'(8 * s_pass + s_index);
                    pred_data    <= beat_data[s_mb % 8][s_pass][s_index];
                    offer_direct = 1'b0;
                end else begin
                    pred_valid <= 1'b0;
                end
            end

            if (d_wait > 0) begin
                d_wait = d_wait - 1;
            end
        end
    end

    // Slice of the macroblock whose original comes next
    assign next_b_slice = mb_b[orig_starts % MBS];

    // ========================================================================
    // Direct request emulation
    // ========================================================================

    // Request n once its original is in and the direct costs of n-1 are in.
    // An early macroblock is requested after its first original beat, so its
    // direct beats may overtake the rest of the original. A late macroblock
    // holds its unused list-1 pass until the next original is in, so the next
    // request leaves meanwhile and its stream follows when D(n-1) ends.
    reg queued = 1'b0;

    always @(posedge clk) begin
        dreq_open <= 1'b0;
        if (!core_reset && queued && !d_active) begin
            d_active = 1'b1;
            d_wait   = GAPS != 0 ? ($urandom % 3) : 0;
            queued   = 1'b0;
        end else if (!core_reset && !queued && requests < MBS &&
                     (!d_active || (mb_late[d_mb] && d_pass == 16)) &&
                     (s_mb > requests || (s_mb == requests && (s_pass > 0 || (mb_early[requests] && s_index > 0)))) &&
                     dcost_mb >= requests && !dreq_open) begin
            dreq_open    <= 1'b1;
            dreq_b_slice <= mb_b[requests];
            dreq_pred_l0 <= mb_l0[requests];
            dreq_pred_l1 <= mb_l1[requests];
            // B slice with list 0 alone: the costs end before the list-1 pass
            last_direct_edge[requests] = 32'h3fffffff;
            if (d_active) begin
                queued = 1'b1;
            end else begin
                d_active = 1'b1;
                d_wait   = mb_early[requests] ? 0 : (GAPS != 0 ? 2 + ($urandom % 40) : 2);
            end
            requests = requests + 1;
        end
    end

    always @(posedge clk) begin
        if (orig_start) begin
            if (pred_tag === 8'hxx) begin
                fail("orig_start with unknown tag");
            end
            orig_starts = orig_starts + 1;
            if (orig_starts == 1) begin
                first_mb_edge = edge_count;
            end
        end
        if (status_order) begin
            order_seen = order_seen + 1;
        end
        if (status_mv_order) begin
            mv_order_seen = mv_order_seen + 1;
        end
    end

    // ========================================================================
    // Direct cost check
    // ========================================================================

    // A direct beat that overtook its original word is costed against
    // whichever word the memory held, so only its arrival is checked.
    task automatic check_dcost(input integer block, input integer cost);
        integer expected;
        integer beat;
        integer costed_pass;
        reg     early_word;
        begin
            expected    = block_cost(dcost_mb, 3, 0, block);
            beat        = block / 2;
            costed_pass = (mb_b[dcost_mb] && mb_l1[dcost_mb]) ? 1 : 0;
            early_word  = mb_early[dcost_mb] &&
                          orig_edge[dcost_mb % 8][beat] > direct_edge[dcost_mb % 8][costed_pass][beat];
            if (dcost_seen[block]) begin
                fail($sformatf("mb %0d direct block %0d twice", dcost_mb, block));
            end
            if (early_word) begin
                overtaken = overtaken + 1;
            end else if (cost != expected) begin
                fail($sformatf("mb %0d direct block %0d cost %0d expected %0d",
                               dcost_mb, block, cost, expected));
            end
            dcost_seen[block] = 1'b1;
            dcost_count = dcost_count + 1;
        end
    endtask

    // Both costs of a beat come in one cycle, blocks 2k and 2k+1 on lanes
    // 0 and 1.
    always @(posedge clk) begin
        if (!core_reset && dcost_valid != 2'b00) begin
            if (dcost_valid != 2'b11 || dcost_block[3:0] % 2 != 0 ||
                dcost_block[7:4] != dcost_block[3:0] + 4'd1) begin
                fail($sformatf("mb %0d direct pair split: valid %b blocks %0d and %0d", dcost_mb,
                               dcost_valid, dcost_block[3:0], dcost_block[7:4]));
            end
            if (dcost_valid[0]) begin
                check_dcost(integer'(dcost_block[3:0]), integer'(dcost[15:0]));
            end
            if (dcost_valid[1]) begin
                check_dcost(integer'(dcost_block[7:4]), integer'(dcost[31:16]));
            end
            if (dcost_count >= 16) begin
                if (edge_count - last_direct_edge[dcost_mb] - 1 > worst_direct) begin
                    worst_direct = edge_count - last_direct_edge[dcost_mb] - 1;
                end
                dcost_mb    = dcost_mb + 1;
                dcost_count = 0;
                dcost_seen  = 16'd0;
            end
        end
    end

    // ========================================================================
    // Vector port driver
    // ========================================================================

    integer v_mb    = 0;
    integer v_step  = 0;
    integer v_order [0:81];
    integer v_total = 0;
    reg     v_dummy = 1'b0;
    reg     v_bad   = 1'b0;

    function automatic [63:0] vector_beat(input integer n, input integer list, input integer v,
                                          input [29:0] value, input last);
        integer shape;
        integer part;
        begin
            if (v == 0)       begin shape = 0; part = 0;      end
            else if (v < 3)   begin shape = 1; part = v - 1;  end
            else if (v < 5)   begin shape = 2; part = v - 3;  end
            else if (v < 9)   begin shape = 3; part = v - 5;  end
            else if (v < 17)  begin shape = 4; part = v - 9;  end
            else if (v < 25)  begin shape = 5; part = v - 17; end
            else              begin shape = 6; part = v - 25; end
            vector_beat = {24'd0, last, 1'(n % 2), 4'(part), 3'(shape), 1'(list), value};
        end
    endfunction

    task automatic shuffle_vectors(input integer n);
        integer i;
        integer j;
        integer t;
        begin
            v_total = mb_b[n] ? 82 : 41;
            for (i = 0; i < v_total; i = i + 1) begin
                v_order[i] = i;
            end
            for (i = v_total - 1; i > 0; i = i - 1) begin
                j = $urandom % (i + 1);
                t = v_order[i];
                v_order[i] = v_order[j];
                v_order[j] = t;
            end
        end
    endtask

    initial begin
        shuffle_vectors(0);
    end

    always @(posedge clk) begin
        integer list;
        integer v;
        if (!core_reset) begin
            if (mv_valid && mv_ready) begin
                if (v_bad) begin
                    v_bad = 1'b0;
                end else if (v_dummy) begin
                    v_dummy = 1'b0;
                end else begin
                    v_step = v_step + 1;
                    if (v_step == v_total) begin
                        v_mb   = v_mb + 1;
                        v_step = 0;
                        if (v_mb < MBS) begin
                            shuffle_vectors(v_mb);
                        end
                    end
                end
            end
            if (!mv_valid || mv_ready) begin
                // The vectors of n+2 follow the shape stream of n+1 in use,
                // and the slot of n+2 is filled once S(n) has ended.
                if (v_mb < MBS && v_mb < s_mb + 2 && (GAPS == 0 || $urandom % 4 != 0)) begin
                    list = v_order[v_step] / 41;
                    v    = v_order[v_step] % 41;
                    mv_valid <= 1'b1;
                    if (VIOLATION != 0 && $urandom % 101 == 0) begin
                        mv_data <= vector_beat(v_mb + 1, list, v, 30'd0, 1'b1);
                        v_bad = 1'b1;
                        mv_order_sent = mv_order_sent + 1;
                    end else if ($urandom % 16 == 0) begin
                        mv_data <= vector_beat(v_mb, list, v, 30'($urandom), 1'b0);
                        v_dummy = 1'b1;
                    end else begin
                        mv_data <= vector_beat(v_mb, list, v, vector[v_mb % 8][list][v],
                                               v_step == v_total - 1);
                    end
                end else begin
                    mv_valid <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Decision emulation: read back every word, then release
    // ========================================================================

    // A read issued on edge t is checked on edge t+2
    integer load_mb    = 0;
    integer load_step  = -1;
    integer load_wait  = 0;
    integer issued1    = -1;
    integer issued2    = -1;

    always @(posedge clk) begin
        integer address;
        bank_release <= 1'b0;
        load_en      <= 1'b0;
        if (!core_reset) begin
            if (shape_done) begin
                if (shape_bank !== 1'(shape_dones % 2) || shape_b_slice !== mb_b[shape_dones]) begin
                    fail($sformatf("shape_done %0d bank %0d slice %0d", shape_dones, shape_bank,
                                   shape_b_slice));
                end
                shape_dones = shape_dones + 1;
                if (s_mb < shape_dones - 1) begin
                    fail("shape_done before the shape stream ended");
                end
            end

            if (issued2 >= 0) begin
                address = issued2;
                if (address < 32) begin
                    if (load_l0_data !== cost_word(load_mb, 0, address)) begin
                        fail($sformatf("mb %0d list-0 word %0d %h expected %h", load_mb, address,
                                       load_l0_data, cost_word(load_mb, 0, address)));
                    end
                    if (mb_b[load_mb] && load_l1_data !== cost_word(load_mb, 1, address)) begin
                        fail($sformatf("mb %0d list-1 word %0d", load_mb, address));
                    end
                    if (mb_b[load_mb] && address < 16 && load_bi_data !== cost_word(load_mb, 2, address)) begin
                        fail($sformatf("mb %0d bi word %0d %h expected %h", load_mb, address,
                                       load_bi_data, cost_word(load_mb, 2, address)));
                    end
                end else begin
                    if (load_l0_data[30:0] !== {1'b1, vector[load_mb % 8][0][address - 32]}) begin
                        fail($sformatf("mb %0d list-0 vector %0d", load_mb, address - 32));
                    end
                    if (mb_b[load_mb] && load_l1_data[30:0] !== {1'b1, vector[load_mb % 8][1][address - 32]}) begin
                        fail($sformatf("mb %0d list-1 vector %0d", load_mb, address - 32));
                    end
                    if (!mb_b[load_mb] && load_l1_data[30] !== 1'b0) begin
                        fail($sformatf("mb %0d list-1 vector %0d written in a P slice", load_mb,
                                       address - 32));
                    end
                end
            end
            issued2 = issued1;
            issued1 = -1;

            if (load_step < 0 && shape_dones > load_mb) begin
                load_step = 0;
            end
            if (load_step >= 0) begin
                if (load_step < 28 + 41) begin
                    address = load_step < 28 ? load_step : load_step - 28 + 32;
                    load_en   <= 1'b1;
                    load_bank <= 1'(load_mb % 2);
                    load_addr <= 7'(address);
                    issued1   = address;
                    load_step = load_step + 1;
                end else if (load_step == 28 + 41) begin
                    load_wait = GAPS != 0 ? $urandom % 60 : 0;
                    load_step = load_step + 1;
                end else if (load_wait > 0) begin
                    load_wait = load_wait - 1;
                end else begin
                    bank_release <= 1'b1;
                    release_bank <= 1'(load_mb % 2);
                    released  = released + 1;
                    load_mb   = load_mb + 1;
                    load_step = -1;
                    last_mb_edge = edge_count;
                end
            end
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        repeat (3) @(posedge clk);
        core_reset <= 1'b0;
        @(posedge clk);
        hs_reset <= 1'b0;
        fork
            begin
                wait (released == MBS && dcost_mb == MBS);
            end
            begin
                repeat (MBS * 2000) @(posedge clk);
                fail("timeout");
            end
        join_any
        repeat (4) @(posedge clk);
        if (order_seen != order_sent) begin
            fail($sformatf("status_order %0d pulses for %0d bad beats", order_seen, order_sent));
        end
        if (mv_order_seen != mv_order_sent) begin
            fail($sformatf("status_mv_order %0d pulses for %0d bad vectors", mv_order_seen,
                           mv_order_sent));
        end
        if (worst_direct > 7) begin
            fail($sformatf("last direct cost %0d cycles after the last direct beat", worst_direct));
        end
        $display("front: LANES %0d, %0d macroblocks, %0d cycles each, last direct cost %0d cycles after the port, %0d bad beats, %0d bad vectors, %0d direct blocks ahead of their original, %0d errors",
                 LANES, MBS, (last_mb_edge - first_mb_edge) / MBS, worst_direct, order_sent,
                 mv_order_sent, overtaken, errors);
        if (errors == 0) begin
            $display("PASS bbmd_front LANES=%0d GAPS=%0d", LANES, GAPS);
        end else begin
            $display("FAIL bbmd_front LANES=%0d GAPS=%0d", LANES, GAPS);
        end
        $finish;
    end

endmodule
