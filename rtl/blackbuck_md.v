// ============================================================================
// blackbuck_md.v
// Top level of the Blackbuck-MD decision engine
// ============================================================================

module blackbuck_md #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [255:0] pred_data,
    input  wire [7:0]   pred_tag,
    input  wire         pred_valid,
    output wire         pred_ready,

    input  wire [63:0]  mv_data,
    input  wire         mv_valid,
    output wire         mv_ready,

    output wire [63:0]  dreq_data,
    output wire         dreq_valid,
    input  wire         dreq_ready,

    output wire [127:0] dec_data,
    output wire         dec_valid,
    input  wire         dec_ready,

    input  wire [135:0] col_data,
    input  wire         col_valid,
    output wire         col_ready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire [512:0] ref_in,
    output wire [512:0] ref_out,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ========================================================================
    // Lane count
    // ========================================================================

    // The shape stage dispatches one beat at a time, which gives a third lane
    // no shorter period, so only two lanes are built.
    generate
        if (LANES != 2) begin : g_lanes_refused
            $fatal(1, "blackbuck_md: LANES must be 2");
        end
    endgenerate

    // ========================================================================
    // Core reset
    // ========================================================================

    wire rst_n_sync;

    bbmd_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_n_sync)
    );

    reg rst_n_stage;
    reg hold0;
    reg hold1;
    reg hs_reset;
    reg core_reset;

    // The synchronizer output falls before the first edge at which rst_n is
    // low, so one plain stage places the clearing edges at 4 (handshake
    // registers) and 5 (all other logic), counted from that edge. Handshake
    // registers enter reset one edge before the logic behind them and leave
    // it one edge after, so no transfer lands in logic under reset.
    always @(posedge clk) begin
        rst_n_stage <= rst_n_sync;
        hold0       <= rst_n_stage;
        hold1       <= hold0;
        hs_reset    <= ~(hold0 & hold1);
        core_reset  <= ~(hold0 | hold1);
    end

    // ========================================================================
    // APB resets
    // ========================================================================

    wire presetn_sync;
    wire core_reset_n_pclk;

    bbmd_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (presetn_sync)
    );

    // Asynchronous assertion catches a core reset pulse shorter than a pclk
    // period, which a plain synchronizer could miss.
    bbmd_reset_sync u_core_reset_pclk (
        .clk       (pclk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_n_pclk)
    );

    // ========================================================================
    // Test control
    // ========================================================================

    // test_mode holds every clock gate open as scan_en does.
    wire gate_test = scan_en | test_mode;

    // Chains are stitched by the flow, which connects scan_in and replaces
    // these ties.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] scan_in_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 8'd0;

    // ========================================================================
    // Reference bus pass-through
    // ========================================================================

    wire [512:0] ref_mid;

    bbmd_ref_stage #(.WIDTH(513)) u_ref_west (
        .clk (clk),
        .d   (ref_in),
        .q   (ref_mid)
    );

    bbmd_ref_stage #(.WIDTH(513)) u_ref_east (
        .clk (clk),
        .d   (ref_mid),
        .q   (ref_out)
    );

    // ========================================================================
    // Internal signals
    // ========================================================================

    localparam TAG_BITS = 11;

    wire                      orig_start;
    wire                      next_b_slice;
    wire                      dreq_open;
    wire                      dreq_pred_l0;
    wire                      dreq_pred_l1;
    wire                      dreq_b_slice;
    wire                      bank_release;
    wire                      release_bank;

    wire                      status_order;
    wire                      status_mv_order;
    wire                      status_ref_mismatch;
    wire                      status_direct_range;

    wire                      cur0_ce;
    wire                      cur0_we;
    wire [5:0]                cur0_addr;
    wire [255:0]              cur0_wdata;
    wire [255:0]              cur0_rdata;
    wire                      cur1_ce;
    wire                      cur1_we;
    wire [5:0]                cur1_addr;
    wire [255:0]              cur1_wdata;
    wire [255:0]              cur1_rdata;
    wire                      l00_ce;
    wire                      l00_we;
    wire [5:0]                l00_addr;
    wire [255:0]              l00_wdata;
    wire [255:0]              l00_rdata;
    wire                      l01_ce;
    wire                      l01_we;
    wire [5:0]                l01_addr;
    wire [255:0]              l01_wdata;
    wire [255:0]              l01_rdata;

    wire [LANES-1:0]          lane_valid;
    wire [128*LANES-1:0]      lane_orig;
    wire [128*LANES-1:0]      lane_pred;
    wire [TAG_BITS*LANES-1:0] lane_tag;
    wire [LANES-1:0]          cost_valid;
    wire [16*LANES-1:0]       cost_satd;
    wire [TAG_BITS*LANES-1:0] cost_tag;

    wire                      vec_valid;
    wire                      vec_list;
    wire                      vec_bank;
    wire [5:0]                vec_index;
    wire [29:0]               vec_data;
    wire                      vec_last;
    wire                      vec_accept;

    wire                      shape_done;
    wire                      shape_bank;
    wire                      shape_b_slice;
    wire                      load_en;
    wire                      load_bank;
    wire [6:0]                load_addr;
    wire [63:0]               load_l0_data;
    wire [63:0]               load_l1_data;
    wire [63:0]               load_bi_data;
    wire [1:0]                dcost_valid;
    wire [7:0]                dcost_block;
    wire [31:0]               dcost;

    wire [5:0]                cost_ce;
    wire [5:0]                cost_we;
    wire [41:0]               cost_addr;
    wire [383:0]              cost_wdata;
    wire [383:0]              cost_rdata;

    wire                      stage_valid;
    wire                      stage_take;
    wire [170:0]              stage_mb_satd;
    wire [611:0]              stage_quad_satd;
    wire [35:0]               stage_remove;
    wire [2459:0]             stage_vectors;

    wire                      dctx_valid;
    wire [7:0]                dctx_lambda;
    wire                      dctx_b_slice;
    wire                      dctx_set;
    wire [15:0]               dctx_index;
    wire                      dctx_first;
    wire                      dctx_avail_left;
    wire                      dctx_avail_above;
    wire                      dctx_avail_above_right;
    wire                      dctx_avail_above_left;
    wire [247:0]              dctx_left;
    wire [247:0]              dctx_above;
    wire [61:0]               dctx_above_right;
    wire [61:0]               dctx_above_left;
    wire [247:0]              dctx_direct;
    wire [3:0]                dctx_range_fail;

    wire                      wb_valid;
    wire [991:0]              wb_motion;
    wire                      result_valid;
    wire [89:0]               result_header;
    wire                      result_taken;
    wire                      dec_done;
    wire                      dec_set;

    wire                      take_set;
    wire                      set_switch;
    wire                      set_in_use;
    wire                      set_armed;
    wire [15:0]               set_lambda;
    wire [5:0]                set_slice;
    wire [15:0]               set_width;
    wire [31:0]               set_count;
    wire                      scale_read;
    wire                      scale_set;
    wire [3:0]                scale_index;
    wire [15:0]               scale_entry;

    wire                      desc_valid;
    wire [60:0]               desc_data;
    wire                      desc_pop;

    wire                      col_request;
    wire                      col_rec_valid;
    wire [135:0]              col_rec_data;
    wire                      col_mem_ce;
    wire                      col_mem_we;
    wire [7:0]                col_mem_addr;
    wire [135:0]              col_mem_wdata;
    wire [135:0]              col_mem_rdata;

    wire                      nb_fetch;
    wire [7:0]                nb_col;
    wire                      nb_top;
    wire [7:0]                nb_width;
    wire                      nb_done;
    wire [7:0]                nb_wb_col;
    wire [247:0]              nb_left;
    wire [247:0]              nb_above;
    wire [61:0]               nb_above_right;
    wire [61:0]               nb_above_left;
    wire                      nb_avail_left;
    wire                      nb_avail_above;
    wire                      nb_avail_above_right;
    wire                      nb_avail_above_left;
    wire [3:0]                above_mem_ce;
    wire                      above_mem_we;
    wire [7:0]                above_mem_addr;
    wire [255:0]              above_mem_wdata;
    wire [255:0]              above_mem_rdata;

    wire                      apb_req;
    wire [9:0]                apb_req_addr;
    wire                      apb_req_write;
    wire [16:0]               apb_req_wdata;
    wire                      apb_ack;
    wire [31:0]               apb_ack_rdata;

    // ========================================================================
    // Prediction input and lanes
    // ========================================================================

    bbmd_pred_in #(
        .LANES    (LANES),
        .TAG_BITS (TAG_BITS)
    ) u_pred_in (
        .clk          (clk),
        .hs_reset     (hs_reset),
        .core_reset   (core_reset),
        .scan_en      (gate_test),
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
        .cur0_ce      (cur0_ce),
        .cur0_we      (cur0_we),
        .cur0_addr    (cur0_addr),
        .cur0_wdata   (cur0_wdata),
        .cur0_rdata   (cur0_rdata),
        .cur1_ce      (cur1_ce),
        .cur1_we      (cur1_we),
        .cur1_addr    (cur1_addr),
        .cur1_wdata   (cur1_wdata),
        .cur1_rdata   (cur1_rdata),
        .l00_ce       (l00_ce),
        .l00_we       (l00_we),
        .l00_addr     (l00_addr),
        .l00_wdata    (l00_wdata),
        .l00_rdata    (l00_rdata),
        .l01_ce       (l01_ce),
        .l01_we       (l01_we),
        .l01_addr     (l01_addr),
        .l01_wdata    (l01_wdata),
        .l01_rdata    (l01_rdata),
        .lane_valid   (lane_valid),
        .lane_orig    (lane_orig),
        .lane_pred    (lane_pred),
        .lane_tag     (lane_tag)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            bbmd_satd_lane #(
                .TAG_BITS (TAG_BITS)
            ) u_lane (
                .clk        (clk),
                .hs_reset   (hs_reset),
                .core_reset (core_reset),
                .scan_en    (gate_test),
                .in_valid   (lane_valid[lane]),
                .in_orig    (lane_orig[128*lane +: 128]),
                .in_pred    (lane_pred[128*lane +: 128]),
                .in_tag     (lane_tag[TAG_BITS*lane +: TAG_BITS]),
                .out_valid  (cost_valid[lane]),
                .out_satd   (cost_satd[16*lane +: 16]),
                .out_tag    (cost_tag[TAG_BITS*lane +: TAG_BITS])
            );
        end
    endgenerate

    // ========================================================================
    // Vectors and costs
    // ========================================================================

    bbmd_mv_in u_mv_in (
        .clk             (clk),
        .hs_reset        (hs_reset),
        .core_reset      (core_reset),
        .scan_en         (gate_test),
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

    bbmd_cost_writer #(
        .LANES    (LANES),
        .TAG_BITS (TAG_BITS)
    ) u_cost_writer (
        .clk             (clk),
        .hs_reset        (hs_reset),
        .core_reset      (core_reset),
        .scan_en         (gate_test),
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
        .cost_l0_0_addr  (cost_addr[0 +: 7]),
        .cost_l0_0_wdata (cost_wdata[0 +: 64]),
        .cost_l0_0_rdata (cost_rdata[0 +: 64]),
        .cost_l0_1_ce    (cost_ce[1]),
        .cost_l0_1_we    (cost_we[1]),
        .cost_l0_1_addr  (cost_addr[7 +: 7]),
        .cost_l0_1_wdata (cost_wdata[64 +: 64]),
        .cost_l0_1_rdata (cost_rdata[64 +: 64]),
        .cost_l1_0_ce    (cost_ce[2]),
        .cost_l1_0_we    (cost_we[2]),
        .cost_l1_0_addr  (cost_addr[14 +: 7]),
        .cost_l1_0_wdata (cost_wdata[128 +: 64]),
        .cost_l1_0_rdata (cost_rdata[128 +: 64]),
        .cost_l1_1_ce    (cost_ce[3]),
        .cost_l1_1_we    (cost_we[3]),
        .cost_l1_1_addr  (cost_addr[21 +: 7]),
        .cost_l1_1_wdata (cost_wdata[192 +: 64]),
        .cost_l1_1_rdata (cost_rdata[192 +: 64]),
        .cost_bi_0_ce    (cost_ce[4]),
        .cost_bi_0_we    (cost_we[4]),
        .cost_bi_0_addr  (cost_addr[28 +: 7]),
        .cost_bi_0_wdata (cost_wdata[256 +: 64]),
        .cost_bi_0_rdata (cost_rdata[256 +: 64]),
        .cost_bi_1_ce    (cost_ce[5]),
        .cost_bi_1_we    (cost_we[5]),
        .cost_bi_1_addr  (cost_addr[35 +: 7]),
        .cost_bi_1_wdata (cost_wdata[320 +: 64]),
        .cost_bi_1_rdata (cost_rdata[320 +: 64])
    );

    // ========================================================================
    // Decision
    // ========================================================================

    bbmd_stage_load u_stage_load (
        .clk                 (clk),
        .hs_reset            (hs_reset),
        .core_reset          (core_reset),
        .scan_en             (gate_test),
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
        .scan_en                (gate_test),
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
        .scan_en       (gate_test),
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
    // Direct derivation
    // ========================================================================

    bbmd_direct u_direct (
        .clk                    (clk),
        .hs_reset               (hs_reset),
        .core_reset             (core_reset),
        .scan_en                (gate_test),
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
        .scan_en           (gate_test),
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

    // ========================================================================
    // Sequencing and registers
    // ========================================================================

    bbmd_sequencer u_sequencer (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (gate_test),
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

    bbmd_regs u_regs (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (gate_test),
        .req                 (apb_req),
        .req_addr            (apb_req_addr),
        .req_write           (apb_req_write),
        .req_wdata           (apb_req_wdata),
        .ack                 (apb_ack),
        .ack_rdata           (apb_ack_rdata),
        .orig_start          (orig_start),
        .take_set            (take_set),
        .set_switch          (set_switch),
        .dec_done            (dec_done),
        .dec_set             (dec_set),
        .status_order        (status_order),
        .status_mv_order     (status_mv_order),
        .status_ref_mismatch (status_ref_mismatch),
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

    bbmd_apb_bridge u_apb_bridge (
        .pclk         (pclk),
        .bridge_rst_n (presetn_sync),
        .core_rst_n   (core_reset_n_pclk),
        .scan_en      (gate_test),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .req          (apb_req),
        .req_addr     (apb_req_addr),
        .req_write    (apb_req_write),
        .req_wdata    (apb_req_wdata),
        .ack          (apb_ack),
        .ack_rdata    (apb_ack_rdata)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    bbmd_sram_64x256 u_cur_mem0 (
        .clk   (clk),
        .ce    (cur0_ce),
        .we    (cur0_we),
        .addr  (cur0_addr),
        .wdata (cur0_wdata),
        .rdata (cur0_rdata)
    );

    bbmd_sram_64x256 u_cur_mem1 (
        .clk   (clk),
        .ce    (cur1_ce),
        .we    (cur1_we),
        .addr  (cur1_addr),
        .wdata (cur1_wdata),
        .rdata (cur1_rdata)
    );

    bbmd_sram_64x256 u_l0_mem0 (
        .clk   (clk),
        .ce    (l00_ce),
        .we    (l00_we),
        .addr  (l00_addr),
        .wdata (l00_wdata),
        .rdata (l00_rdata)
    );

    bbmd_sram_64x256 u_l0_mem1 (
        .clk   (clk),
        .ce    (l01_ce),
        .we    (l01_we),
        .addr  (l01_addr),
        .wdata (l01_wdata),
        .rdata (l01_rdata)
    );

    bbmd_sram_128x64 u_cost_l0_mem0 (
        .clk   (clk),
        .ce    (cost_ce[0]),
        .we    (cost_we[0]),
        .addr  (cost_addr[0 +: 7]),
        .wdata (cost_wdata[0 +: 64]),
        .rdata (cost_rdata[0 +: 64])
    );

    bbmd_sram_128x64 u_cost_l0_mem1 (
        .clk   (clk),
        .ce    (cost_ce[1]),
        .we    (cost_we[1]),
        .addr  (cost_addr[7 +: 7]),
        .wdata (cost_wdata[64 +: 64]),
        .rdata (cost_rdata[64 +: 64])
    );

    bbmd_sram_128x64 u_cost_l1_mem0 (
        .clk   (clk),
        .ce    (cost_ce[2]),
        .we    (cost_we[2]),
        .addr  (cost_addr[14 +: 7]),
        .wdata (cost_wdata[128 +: 64]),
        .rdata (cost_rdata[128 +: 64])
    );

    bbmd_sram_128x64 u_cost_l1_mem1 (
        .clk   (clk),
        .ce    (cost_ce[3]),
        .we    (cost_we[3]),
        .addr  (cost_addr[21 +: 7]),
        .wdata (cost_wdata[192 +: 64]),
        .rdata (cost_rdata[192 +: 64])
    );

    bbmd_sram_128x64 u_cost_bi_mem0 (
        .clk   (clk),
        .ce    (cost_ce[4]),
        .we    (cost_we[4]),
        .addr  (cost_addr[28 +: 7]),
        .wdata (cost_wdata[256 +: 64]),
        .rdata (cost_rdata[256 +: 64])
    );

    bbmd_sram_128x64 u_cost_bi_mem1 (
        .clk   (clk),
        .ce    (cost_ce[5]),
        .we    (cost_we[5]),
        .addr  (cost_addr[35 +: 7]),
        .wdata (cost_wdata[320 +: 64]),
        .rdata (cost_rdata[320 +: 64])
    );

    bbmd_sram_256x34 u_col_mem0 (
        .clk   (clk),
        .ce    (col_mem_ce),
        .we    (col_mem_we),
        .addr  (col_mem_addr),
        .wdata (col_mem_wdata[0 +: 34]),
        .rdata (col_mem_rdata[0 +: 34])
    );

    bbmd_sram_256x34 u_col_mem1 (
        .clk   (clk),
        .ce    (col_mem_ce),
        .we    (col_mem_we),
        .addr  (col_mem_addr),
        .wdata (col_mem_wdata[34 +: 34]),
        .rdata (col_mem_rdata[34 +: 34])
    );

    bbmd_sram_256x34 u_col_mem2 (
        .clk   (clk),
        .ce    (col_mem_ce),
        .we    (col_mem_we),
        .addr  (col_mem_addr),
        .wdata (col_mem_wdata[68 +: 34]),
        .rdata (col_mem_rdata[68 +: 34])
    );

    bbmd_sram_256x34 u_col_mem3 (
        .clk   (clk),
        .ce    (col_mem_ce),
        .we    (col_mem_we),
        .addr  (col_mem_addr),
        .wdata (col_mem_wdata[102 +: 34]),
        .rdata (col_mem_rdata[102 +: 34])
    );

    bbmd_sram_256x64 u_above_mem0 (
        .clk   (clk),
        .ce    (above_mem_ce[0]),
        .we    (above_mem_we),
        .addr  (above_mem_addr),
        .wdata (above_mem_wdata[0 +: 64]),
        .rdata (above_mem_rdata[0 +: 64])
    );

    bbmd_sram_256x64 u_above_mem1 (
        .clk   (clk),
        .ce    (above_mem_ce[1]),
        .we    (above_mem_we),
        .addr  (above_mem_addr),
        .wdata (above_mem_wdata[64 +: 64]),
        .rdata (above_mem_rdata[64 +: 64])
    );

    bbmd_sram_256x64 u_above_mem2 (
        .clk   (clk),
        .ce    (above_mem_ce[2]),
        .we    (above_mem_we),
        .addr  (above_mem_addr),
        .wdata (above_mem_wdata[128 +: 64]),
        .rdata (above_mem_rdata[128 +: 64])
    );

    bbmd_sram_256x64 u_above_mem3 (
        .clk   (clk),
        .ce    (above_mem_ce[3]),
        .we    (above_mem_we),
        .addr  (above_mem_addr),
        .wdata (above_mem_wdata[192 +: 64]),
        .rdata (above_mem_rdata[192 +: 64])
    );

endmodule
