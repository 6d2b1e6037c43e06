// ============================================================================
// bbmd_pred_in.v
// Prediction port, stream order, stores and lane dispatch
// ============================================================================

module bbmd_pred_in #(
    parameter LANES    = 2,
    parameter TAG_BITS = 11
) (
    input  wire                      clk,
    input  wire                      hs_reset,
    input  wire                      core_reset,
    input  wire                      scan_en,

    input  wire [255:0]              pred_data,
    input  wire [7:0]                pred_tag,
    input  wire                      pred_valid,
    output reg                       pred_ready,

    input  wire                      next_b_slice,
    output wire                      orig_start,

    input  wire                      dreq_open,
    input  wire                      dreq_pred_l0,
    input  wire                      dreq_pred_l1,
    input  wire                      dreq_b_slice,

    input  wire                      bank_release,
    input  wire                      release_bank,
    output reg                       status_order,

    output wire                      cur0_ce,
    output wire                      cur0_we,
    output wire [5:0]                cur0_addr,
    output wire [255:0]              cur0_wdata,
    input  wire [255:0]              cur0_rdata,

    output wire                      cur1_ce,
    output wire                      cur1_we,
    output wire [5:0]                cur1_addr,
    output wire [255:0]              cur1_wdata,
    input  wire [255:0]              cur1_rdata,

    output wire                      l00_ce,
    output wire                      l00_we,
    output wire [5:0]                l00_addr,
    output wire [255:0]              l00_wdata,
    input  wire [255:0]              l00_rdata,

    output wire                      l01_ce,
    output wire                      l01_we,
    output wire [5:0]                l01_addr,
    output wire [255:0]              l01_wdata,
    input  wire [255:0]              l01_rdata,

    output reg  [LANES-1:0]          lane_valid,
    output wire [128*LANES-1:0]      lane_orig,
    output wire [128*LANES-1:0]      lane_pred,
    output wire [TAG_BITS*LANES-1:0] lane_tag
);

    localparam       DEPTH       = 4;
    localparam [3:0] DEPTH_COUNT = DEPTH;
    localparam [2:0] LANE_COUNT  = LANES[2:0];

    // Lane tag kinds
    localparam KIND_L0     = 2'd0;
    localparam KIND_L1     = 2'd1;
    localparam KIND_BI     = 2'd2;
    localparam KIND_DIRECT = 2'd3;

    integer i;
    genvar  lane;

    // ========================================================================
    // Port register
    // ========================================================================

    wire port_clk;

    bbmd_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (pred_ready),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    reg [255:0] port_data;
    reg [7:0]   port_tag;
    reg         port_valid;
    reg         port_taken;

    always @(posedge port_clk) begin
        port_data <= pred_data;
        port_tag  <= pred_tag;
    end

    always @(posedge clk) begin
        port_valid <= pred_valid;
    end

    // port_taken is pred_ready as the sender saw it at the edge
    always @(posedge clk) begin
        if (hs_reset) begin
            port_taken <= 1'b0;
        end else begin
            port_taken <= pred_ready;
        end
    end

    wire       beat;
    wire [4:0] beat_pass;
    wire [2:0] beat_index;

    assign beat       = port_valid & port_taken;
    assign beat_pass  = port_tag[7:3];
    assign beat_index = port_tag[2:0];

    // ========================================================================
    // Stream positions and order check
    // ========================================================================

    // Shape stream: expected pass (0 to 14) and beat, bank of its macroblock
    reg [3:0] shape_pass;
    reg [2:0] shape_index;
    reg       shape_parity;
    reg       shape_b;

    // Direct stream: open after the request, list-1 pass flag and beat
    reg       direct_open;
    reg       direct_second;
    reg [2:0] direct_index;
    reg       direct_parity;
    reg       direct_b;
    reg       direct_l0;
    reg       direct_l1;

    // Direct stream still owed by the macroblock of each bank
    reg [1:0] direct_pending;

    // Request of n+1 that came while D(n) was still open
    reg       open_pending;
    reg       pending_b;
    reg       pending_l0;
    reg       pending_l1;

    wire shape_first;
    wire shape_ok;
    wire direct_ok;
    wire direct_last;

    assign shape_first = (shape_pass == 4'd0) & (shape_index == 3'd0);

    assign shape_ok = beat &
                      (beat_pass == {1'b0, shape_pass}) &
                      (beat_index == shape_index) &
                      ~(shape_first & direct_pending[shape_parity]);

    assign direct_ok = beat &
                       direct_open &
                       (beat_pass == (direct_second ? 5'd16 : 5'd15)) &
                       (beat_index == direct_index);

    assign direct_last = (beat_index == 3'd7) & (direct_second | ~direct_b);

    // The request of n+1 can leave while the unused list-1 pass of D(n) is
    // still arriving, so it opens the stream only once D(n) has ended.
    wire open_request;
    wire stream_free;
    wire start_open;
    wire open_b;
    wire open_l0;
    wire open_l1;

    assign open_request = dreq_open | open_pending;
    assign stream_free  = ~direct_open | (direct_ok & direct_last);
    assign start_open   = open_request & stream_free;
    assign open_b       = open_pending ? pending_b : dreq_b_slice;
    assign open_l0      = open_pending ? pending_l0 : dreq_pred_l0;
    assign open_l1      = open_pending ? pending_l1 : dreq_pred_l1;

    assign orig_start = shape_ok & shape_first;

    // Originals and the list-0 beats of shapes 0 to 3 are written at once,
    // and every prediction beat is queued for the lanes.
    wire original_write;
    wire shape_store;
    wire shape_push;

    assign original_write = shape_ok & (shape_pass == 4'd0);
    assign shape_store    = shape_ok & (shape_pass >= 4'd1) & (shape_pass <= 4'd4);
    assign shape_push     = shape_ok & (shape_pass != 4'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            shape_pass   <= 4'd0;
            shape_index  <= 3'd0;
            shape_parity <= 1'b0;
            shape_b      <= 1'b0;
        end else if (shape_ok) begin
            shape_index <= shape_index + 3'd1;
            if (shape_first) begin
                shape_b <= next_b_slice;
            end
            if (shape_index == 3'd7) begin
                if ((shape_pass == 4'd7 & ~shape_b) | (shape_pass == 4'd14)) begin
                    shape_pass   <= 4'd0;
                    shape_parity <= ~shape_parity;
                end else begin
                    shape_pass <= shape_pass + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            direct_open   <= 1'b0;
            direct_second <= 1'b0;
            direct_index  <= 3'd0;
            direct_parity <= 1'b0;
            direct_b      <= 1'b0;
            direct_l0     <= 1'b0;
            direct_l1     <= 1'b0;
        end else begin
            if (direct_ok) begin
                direct_index <= direct_index + 3'd1;
                if (direct_last) begin
                    direct_open   <= 1'b0;
                    direct_parity <= ~direct_parity;
                end else if (beat_index == 3'd7) begin
                    direct_second <= 1'b1;
                end
            end
            if (start_open) begin
                direct_open   <= 1'b1;
                direct_second <= 1'b0;
                direct_index  <= 3'd0;
                direct_b      <= open_b;
                direct_l0     <= open_l0;
                direct_l1     <= open_l1;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            open_pending <= 1'b0;
        end else if (start_open) begin
            open_pending <= 1'b0;
        end else if (dreq_open) begin
            open_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (dreq_open) begin
            pending_b  <= dreq_b_slice;
            pending_l0 <= dreq_pred_l0;
            pending_l1 <= dreq_pred_l1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            direct_pending <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (orig_start & (shape_parity == i[0])) begin
                    direct_pending[i] <= 1'b1;
                end else if (direct_ok & direct_last & (direct_parity == i[0])) begin
                    direct_pending[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            status_order <= 1'b0;
        end else begin
            status_order <= beat & ~shape_ok & ~direct_ok;
        end
    end

    // ========================================================================
    // Direct beats
    // ========================================================================

    // Both lists: the list-0 pass is stored and the list-1 pass is averaged
    // with it. One list: that list's pass is costed as it is and the other
    // pass is dropped.
    wire direct_both;
    wire direct_store;
    wire direct_costed;

    assign direct_both   = direct_b & direct_l0 & direct_l1;
    assign direct_store  = direct_ok & ~direct_second & direct_both;
    assign direct_costed = direct_ok & (direct_second ? direct_l1 : ((direct_l0 | ~direct_b) & ~direct_both));

    // Port accesses: original writes, list-0 stores and direct stores
    wire       port_cur;
    wire       port_l0;
    wire       port_bank;
    wire [1:0] port_shape;
    wire [5:0] port_l0_addr;

    assign port_cur     = original_write;
    assign port_l0      = shape_store | direct_store;
    assign port_bank    = (original_write | shape_store) ? shape_parity : direct_parity;
    assign port_shape   = shape_pass[1:0] - 2'd1;
    assign port_l0_addr = shape_store ? {1'b0, port_shape, beat_index} : {3'b100, beat_index};

    // The original word, and for two lists the stored list-0 word, of the
    // next costed beat are read into registers ahead of it, so a costed beat
    // goes to the lanes at the edge after the port register. A beat whose
    // words are late waits in the hold register, a second one in the port
    // register with pred_ready low. Costed beats leave in order and the last
    // one of a stream always finds its words (pacing below), so none is left
    // when the next stream opens.
    reg [3:0] cost_count;
    reg       hold_valid;
    reg       hold_port;
    reg       orig_ok;
    reg       orig_busy;
    reg       orig_parked;
    reg       l0_ok;
    reg       l0_busy;
    reg       l0_parked;

    wire direct_ready;
    wire dispatch_hold;
    wire dispatch_port;
    wire direct_dispatch;

    assign direct_ready    = orig_ok & (l0_ok | ~direct_both);
    assign dispatch_hold   = hold_valid & direct_ready;
    assign dispatch_port   = direct_costed & ~hold_valid & direct_ready;
    assign direct_dispatch = dispatch_hold | dispatch_port;

    wire hold_load;
    wire hold_valid_next;
    wire hold_port_next;

    assign hold_load       = (direct_costed & ~dispatch_port & (~hold_valid | dispatch_hold)) |
                             (hold_port & dispatch_hold);
    assign hold_valid_next = hold_load | (hold_valid & ~dispatch_hold);
    assign hold_port_next  = (direct_costed & hold_valid & ~dispatch_hold) | (hold_port & ~dispatch_hold);

    // With the words of beat j in the registers, the words of beat j+1 are
    // read as well and left on the memory output until beat j leaves. The
    // read of the beat after them is issued at the edge that moves the
    // memory output into the registers, so costed beats leave back to back.
    // Any other access to the memory spoils a parked word.
    wire       fetch_live;
    wire [2:0] orig_index;
    wire [2:0] l0_index;

    // Words fetched ahead of the next costed beat
    wire [3:0] orig_fetched;
    wire [3:0] l0_fetched;

    assign orig_fetched = cost_count + {3'd0, orig_ok} + {3'd0, orig_busy | orig_parked};
    assign l0_fetched   = cost_count + {3'd0, l0_ok} + {3'd0, l0_busy | l0_parked};

    assign fetch_live = ~cost_count[3];
    assign orig_index = orig_fetched[2:0];
    assign l0_index   = l0_fetched[2:0];

    // Next word on the memory output in this cycle
    wire orig_ahead;
    wire l0_ahead;

    assign orig_ahead = orig_parked | (orig_busy & orig_ok);
    assign l0_ahead   = l0_parked | (l0_busy & l0_ok);

    // Port writes to the word that the registers hold after this edge load
    // their data into them. For an original this keeps the words of the last
    // costed beat valid until it arrives. For a direct list-0 store it gives
    // the first averaged beat its word without a read, which would otherwise
    // wait for the last store.
    wire [3:0] held_count;
    wire       orig_hit;
    wire       l0_hit;

    assign held_count = cost_count + {3'd0, direct_dispatch};
    assign orig_hit   = ~held_count[3] & original_write & (shape_parity == direct_parity) &
                        (beat_index == held_count[2:0]);
    assign l0_hit     = ~held_count[3] & direct_store & (beat_index == held_count[2:0]);

    wire orig_load;
    wire l0_load;
    wire orig_ok_next;
    wire l0_ok_next;

    assign orig_load    = (orig_busy & ~orig_ok) | (direct_dispatch & orig_ahead);
    assign l0_load      = (l0_busy & ~l0_ok) | (direct_dispatch & l0_ahead);
    assign orig_ok_next = ~start_open & (orig_hit | orig_load | (orig_ok & ~direct_dispatch));
    assign l0_ok_next   = ~start_open & (l0_hit | l0_load | (l0_ok & ~direct_dispatch));

    // Reads wait for port writes to the same memory
    wire orig_read;
    wire l0_read;

    assign orig_read = fetch_live & ~orig_fetched[3] & ((~orig_busy & ~orig_parked) | orig_load) &
                       ~(port_cur & (port_bank == direct_parity));
    assign l0_read   = fetch_live & direct_both & ~l0_fetched[3] & ((~l0_busy & ~l0_parked) | l0_load) &
                       ~(port_l0 & (port_bank == direct_parity));

    wire hold_clk;
    wire orig_clk;
    wire l0_clk;

    bbmd_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    bbmd_clock_gate u_orig_gate (
        .clk       (clk),
        .enable    (orig_load | orig_hit),
        .scan_en   (scan_en),
        .gated_clk (orig_clk)
    );

    bbmd_clock_gate u_l0_gate (
        .clk       (clk),
        .enable    (l0_load | l0_hit),
        .scan_en   (scan_en),
        .gated_clk (l0_clk)
    );

    reg [255:0] hold_data;
    reg [255:0] fetch_orig;
    reg [255:0] fetch_l0;

    always @(posedge hold_clk) begin
        hold_data <= port_data;
    end

    always @(posedge orig_clk) begin
        fetch_orig <= orig_hit ? port_data : (direct_parity ? cur1_rdata : cur0_rdata);
    end

    always @(posedge l0_clk) begin
        fetch_l0 <= l0_hit ? port_data : (direct_parity ? l01_rdata : l00_rdata);
    end

    // ========================================================================
    // Shape queue
    // ========================================================================

    wire [255:0] queue_data  [0:DEPTH-1];
    wire [3:0]   queue_pass  [0:DEPTH-1];
    wire [2:0]   queue_index [0:DEPTH-1];
    wire         queue_bank  [0:DEPTH-1];
    wire         queue_b     [0:DEPTH-1];
    reg [1:0]   queue_read;
    reg [1:0]   queue_write;
    reg [2:0]   queue_count;

    wire [DEPTH-1:0] queue_clk;

    generate
        for (lane = 0; lane < DEPTH; lane = lane + 1) begin : g_queue
            bbmd_clock_gate u_queue_gate (
                .clk       (clk),
                .enable    (shape_push & (queue_write == lane)),
                .scan_en   (scan_en),
                .gated_clk (queue_clk[lane])
            );

            reg [255:0] data_q;
            reg [3:0]   pass_q;
            reg [2:0]   index_q;
            reg         bank_q;
            reg         b_q;

            always @(posedge queue_clk[lane]) begin
                data_q  <= port_data;
                pass_q  <= shape_pass;
                index_q <= shape_index;
                bank_q  <= shape_parity;
                b_q     <= shape_first ? next_b_slice : shape_b;
            end

            assign queue_data[lane]  = data_q;
            assign queue_pass[lane]  = pass_q;
            assign queue_index[lane] = index_q;
            assign queue_bank[lane]  = bank_q;
            assign queue_b[lane]     = b_q;
        end
    endgenerate

    wire [255:0] head_data;
    wire [3:0]   head_pass;
    wire [2:0]   head_index;
    wire         head_bank;
    wire         head_b;
    wire         head_list1;
    wire [2:0]   head_shape;
    wire         head_bi;

    assign head_data     = queue_data[queue_read];
    assign head_pass     = queue_pass[queue_read];
    assign head_index    = queue_index[queue_read];
    assign head_bank     = queue_bank[queue_read];
    assign head_b        = queue_b[queue_read];
    assign head_list1    = (head_pass >= 4'd8);
    assign head_shape    = head_list1 ? head_pass[2:0] : head_pass[2:0] - 3'd1;
    assign head_bi       = head_list1 & (head_shape <= 3'd3);


    // ========================================================================
    // Bank ownership
    // ========================================================================

    // A bank is taken by the first prediction beat of its macroblock and
    // given back by the decision once it has read the costs.
    reg [1:0] bank_busy;

    // ========================================================================
    // Shape stage and lane allocation
    // ========================================================================

    // The stage holds one prediction beat until its blocks are dispatched:
    // blocks 2k and 2k+1 in its own list, then for list 1 of shapes 0 to 3
    // the two bi-predictive blocks. The list-0 word is registered in the
    // cycle after its read, so the bi-predictive blocks leave one cycle
    // later at the earliest. The original word stays on the memory output
    // meanwhile. Another access to the same memory overwrites it, so the
    // stage then reads it again.
    reg [255:0] stage_data;
    reg [255:0] stage_l0;
    reg         stage_valid;
    reg         stage_stale;
    reg         stage_l0_busy;
    reg         stage_l0_ok;
    reg [2:0]   stage_index;
    reg         stage_bank;
    reg         stage_b;
    reg         stage_list1;
    reg [2:0]   stage_shape;
    reg [2:0]   stage_total;
    reg [2:0]   stage_next;

    wire [2:0] direct_lanes;
    wire [2:0] shape_lanes;
    wire       stage_bi;
    wire [2:0] stage_limit;
    wire [3:0] stage_reach;
    wire       cur_taken_stage;
    wire       cur_taken_head;
    wire       l0_taken_head;
    wire       stage_finish;
    wire       stage_reread;
    wire       pop;

    assign direct_lanes = direct_dispatch ? 3'd2 : 3'd0;
    assign shape_lanes  = LANE_COUNT - direct_lanes;
    assign stage_bi     = stage_list1 & (stage_shape <= 3'd3);
    assign stage_limit  = (stage_bi & ~stage_l0_ok) ? 3'd2 : stage_total;
    assign stage_reach  = {1'b0, stage_next} + {1'b0, shape_lanes};

    // Port writes come first, then direct fetches, then the stage
    assign cur_taken_stage = (port_cur & (port_bank == stage_bank)) | (orig_read & (direct_parity == stage_bank));
    assign cur_taken_head  = (port_cur & (port_bank == head_bank)) | (orig_read & (direct_parity == head_bank));
    assign l0_taken_head   = (port_l0 & (port_bank == head_bank)) | (l0_read & (direct_parity == head_bank));

    // The direct beat of this cycle decides late, so both outcomes are ready
    wire [3:0] reach_free;
    wire [3:0] reach_direct;
    wire       finish_free;
    wire       finish_direct;

    assign reach_free    = {1'b0, stage_next} + {1'b0, LANE_COUNT};
    assign reach_direct  = {1'b0, stage_next} + {1'b0, LANE_COUNT} - 4'd2;
    assign finish_free   = ~stage_valid |
                           (~stage_stale & (stage_limit == stage_total) & (reach_free >= {1'b0, stage_total}));
    assign finish_direct = ~stage_valid |
                           (~stage_stale & (stage_limit == stage_total) & (reach_direct >= {1'b0, stage_total}));
    assign stage_finish  = direct_dispatch ? finish_direct : finish_free;

    assign stage_reread = stage_valid & stage_stale & ~cur_taken_stage;

    assign pop = (queue_count != 3'd0) &
                 stage_finish &
                 ~cur_taken_head &
                 ~(head_bi & l0_taken_head) &
                 ~((head_pass == 4'd1) & (head_index == 3'd0) & bank_busy[head_bank]);

    always @(posedge clk) begin
        if (core_reset) begin
            bank_busy <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (pop & (head_pass == 4'd1) & (head_index == 3'd0) & (head_bank == i[0])) begin
                    bank_busy[i] <= 1'b1;
                end else if (bank_release & (release_bank == i[0])) begin
                    bank_busy[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (shape_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, shape_push} - {2'd0, pop};
        end
    end

    wire stage_load;
    wire stage_clk;
    wire stage_l0_clk;

    assign stage_load = pop;

    bbmd_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    bbmd_clock_gate u_stage_l0_gate (
        .clk       (clk),
        .enable    (stage_l0_busy),
        .scan_en   (scan_en),
        .gated_clk (stage_l0_clk)
    );

    always @(posedge stage_clk) begin
        stage_data  <= head_data;
        stage_index <= head_index;
        stage_bank  <= head_bank;
        stage_b     <= head_b;
        stage_list1 <= head_list1;
        stage_shape <= head_shape;
        stage_total <= head_bi ? 3'd4 : 3'd2;
    end

    always @(posedge stage_l0_clk) begin
        stage_l0 <= stage_bank ? l01_rdata : l00_rdata;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            stage_valid   <= 1'b0;
            stage_stale   <= 1'b0;
            stage_next    <= 3'd0;
            stage_l0_busy <= 1'b0;
            stage_l0_ok   <= 1'b0;
        end else begin
            stage_l0_busy <= pop & head_bi;
            stage_l0_ok   <= ~stage_load & (stage_l0_busy | stage_l0_ok);
            if (stage_load) begin
                stage_valid <= 1'b1;
                stage_stale <= 1'b0;
                stage_next  <= 3'd0;
            end else if (stage_valid) begin
                if (stage_finish) begin
                    stage_valid <= 1'b0;
                end else if (stage_stale) begin
                    stage_stale <= ~stage_reread;
                end else begin
                    stage_next  <= (stage_reach >= {1'b0, stage_limit}) ? stage_limit : stage_reach[2:0];
                    stage_stale <= cur_taken_stage;
                end
            end
        end
    end

    // ========================================================================
    // Memory access
    // ========================================================================

    // Shape side: the popped head, or the stage reading its original again
    wire       shape_cur;
    wire       shape_l0;
    wire       shape_bank;
    wire [2:0] shape_index_sel;

    assign shape_cur       = pop | stage_reread;
    assign shape_l0        = pop & head_bi;
    assign shape_bank      = stage_stale ? stage_bank : head_bank;
    assign shape_index_sel = stage_stale ? stage_index : head_index;

    wire [5:0] shape_l0_addr;
    wire [5:0] fetch_l0_addr;

    assign shape_l0_addr = {1'b0, head_shape[1:0], head_index};
    assign fetch_l0_addr = {3'b100, l0_index};

    // Port, fetch and shape accesses of each memory and bank
    wire [1:0] port_hit;
    wire [1:0] fetch_hit;
    wire [1:0] shape_hit;

    assign port_hit  = {port_bank, ~port_bank};
    assign fetch_hit = {direct_parity, ~direct_parity};
    assign shape_hit = {shape_bank, ~shape_bank};

    wire [1:0] cur_port;
    wire [1:0] cur_fetch;
    wire [1:0] cur_shape;
    wire [1:0] l0_port;
    wire [1:0] l0_fetch;
    wire [1:0] l0_shape;

    assign cur_port  = port_hit & {2{port_cur}};
    assign cur_fetch = fetch_hit & {2{orig_read}};
    assign cur_shape = shape_hit & {2{shape_cur}};
    assign l0_port   = port_hit & {2{port_l0}};
    assign l0_fetch  = fetch_hit & {2{l0_read}};
    assign l0_shape  = shape_hit & {2{shape_l0}};

    assign cur0_ce    = cur_port[0] | cur_fetch[0] | cur_shape[0];
    assign cur0_we    = cur_port[0];
    assign cur0_addr  = cur_port[0]  ? {3'b000, beat_index} :
                        cur_fetch[0] ? {3'b000, orig_index} :
                                       {3'b000, shape_index_sel};
    assign cur0_wdata = port_data;

    assign cur1_ce    = cur_port[1] | cur_fetch[1] | cur_shape[1];
    assign cur1_we    = cur_port[1];
    assign cur1_addr  = cur_port[1]  ? {3'b000, beat_index} :
                        cur_fetch[1] ? {3'b000, orig_index} :
                                       {3'b000, shape_index_sel};
    assign cur1_wdata = port_data;

    assign l00_ce     = l0_port[0] | l0_fetch[0] | l0_shape[0];
    assign l00_we     = l0_port[0];
    assign l00_addr   = l0_port[0]  ? port_l0_addr :
                        l0_fetch[0] ? fetch_l0_addr :
                                      shape_l0_addr;
    assign l00_wdata  = port_data;

    assign l01_ce     = l0_port[1] | l0_fetch[1] | l0_shape[1];
    assign l01_we     = l0_port[1];
    assign l01_addr   = l0_port[1]  ? port_l0_addr :
                        l0_fetch[1] ? fetch_l0_addr :
                                      shape_l0_addr;
    assign l01_wdata  = port_data;

    // ========================================================================
    // Direct fetch state
    // ========================================================================

    wire orig_spoiled;
    wire l0_spoiled;

    assign orig_spoiled = (port_cur & (port_bank == direct_parity)) | (shape_cur & (shape_bank == direct_parity));
    assign l0_spoiled   = (port_l0 & (port_bank == direct_parity)) | (shape_l0 & (head_bank == direct_parity));

    always @(posedge clk) begin
        if (core_reset) begin
            cost_count  <= 4'd8;
            hold_valid  <= 1'b0;
            hold_port   <= 1'b0;
            orig_ok     <= 1'b0;
            orig_busy   <= 1'b0;
            orig_parked <= 1'b0;
            l0_ok       <= 1'b0;
            l0_busy     <= 1'b0;
            l0_parked   <= 1'b0;
        end else begin
            cost_count  <= start_open ? 4'd0 : cost_count + {3'd0, direct_dispatch};
            hold_valid  <= hold_valid_next;
            hold_port   <= hold_port_next;
            orig_ok     <= orig_ok_next;
            orig_busy   <= orig_read & ~start_open;
            orig_parked <= ~start_open & ~direct_dispatch & orig_ahead & ~orig_spoiled;
            l0_ok       <= l0_ok_next;
            l0_busy     <= l0_read & ~start_open;
            l0_parked   <= ~start_open & ~direct_dispatch & l0_ahead & ~l0_spoiled;
        end
    end

    // ========================================================================
    // Predictions
    // ========================================================================

    wire [255:0] direct_l1_word;
    wire [255:0] direct_pred;
    wire [255:0] stage_orig;
    wire [255:0] stage_bi_pred;

    assign direct_l1_word = hold_valid ? hold_data : port_data;
    assign stage_orig     = stage_bank ? cur1_rdata : cur0_rdata;

    bbmd_bi_average u_direct_average (
        .pred_l0 (fetch_l0),
        .pred_l1 (direct_l1_word),
        .use_l0  (direct_both),
        .use_l1  (1'b1),
        .pred    (direct_pred)
    );

    bbmd_bi_average u_shape_average (
        .pred_l0 (stage_l0),
        .pred_l1 (stage_data),
        .use_l0  (1'b1),
        .use_l1  (1'b1),
        .pred    (stage_bi_pred)
    );

    // ========================================================================
    // Lane inputs
    // ========================================================================

    // Direct blocks take the lowest lanes and never wait for the stage.
    // Shape blocks fill the lanes above them in order, which keeps the blocks
    // of every kind in order at the cost writer.
    wire stage_dispatch;

    assign stage_dispatch = stage_valid & ~stage_stale;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [2:0] LANE_ID = lane;

            wire [2:0]          position;
            wire                from_direct;
            wire                from_stage;
            wire                next_valid;
            wire [127:0]        next_orig;
            wire [127:0]        next_pred;
            wire [TAG_BITS-1:0] next_tag;
            wire [127:0]        stage_half_orig;
            wire [127:0]        stage_half_pred;
            wire [1:0]          stage_kind;

            assign position    = stage_next + LANE_ID - direct_lanes;
            assign from_direct = (LANE_ID < direct_lanes);
            assign from_stage  = ~from_direct & stage_dispatch & (position < stage_limit);
            assign next_valid  = from_direct | from_stage;

            assign stage_half_orig = position[0] ? stage_orig[255:128] : stage_orig[127:0];
            assign stage_half_pred = position[1] ? (position[0] ? stage_bi_pred[255:128] : stage_bi_pred[127:0]) :
                                                   (position[0] ? stage_data[255:128]    : stage_data[127:0]);
            assign stage_kind      = position[1] ? KIND_BI : (stage_list1 ? KIND_L1 : KIND_L0);

            if (lane < 2) begin : g_direct
                assign next_orig = from_direct ? fetch_orig[128*lane+127:128*lane] : stage_half_orig;
                assign next_pred = from_direct ? direct_pred[128*lane+127:128*lane] : stage_half_pred;
                assign next_tag  = from_direct ?
                                   {direct_b, direct_parity, KIND_DIRECT, 3'd0, cost_count[2:0], LANE_ID[0]} :
                                   {stage_b, stage_bank, stage_kind, stage_shape, stage_index, position[0]};
            end else begin : g_shape_only
                assign next_orig = stage_half_orig;
                assign next_pred = stage_half_pred;
                assign next_tag  = {stage_b, stage_bank, stage_kind, stage_shape, stage_index, position[0]};
            end

            wire lane_clk;

            bbmd_clock_gate u_lane_gate (
                .clk       (clk),
                .enable    (next_valid),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            reg [127:0]        orig_q;
            reg [127:0]        pred_q;
            reg [TAG_BITS-1:0] tag_q;

            always @(posedge lane_clk) begin
                orig_q <= next_orig;
                pred_q <= next_pred;
                tag_q  <= next_tag;
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    lane_valid[lane] <= 1'b0;
                end else begin
                    lane_valid[lane] <= next_valid;
                end
            end

            assign lane_orig[128*lane+127:128*lane]                 = orig_q;
            assign lane_pred[128*lane+127:128*lane]                 = pred_q;
            assign lane_tag[TAG_BITS*lane+TAG_BITS-1:TAG_BITS*lane] = tag_q;
        end
    endgenerate

    // ========================================================================
    // Direct cost pacing
    // ========================================================================

    // The last costed beat of a stream must find its words fetched to reach
    // its cost within seven cycles of the port, so pred_ready is dropped in
    // front of it until they are, and every other cycle while the beat before
    // it is due.

    // Direct position after this cycle's beat
    wire       next_open;
    wire       next_second;
    wire [2:0] next_index;
    wire       next_costed_second;

    assign next_open          = start_open | (direct_open & ~(direct_ok & direct_last));
    assign next_second        = ~start_open & (direct_second | (direct_ok & (beat_index == 3'd7)));
    assign next_index         = start_open ? 3'd0 : (direct_ok ? direct_index + 3'd1 : direct_index);
    assign next_costed_second = start_open ? (open_b & open_l1) : (direct_b & direct_l1);

    // Words of the last costed beat in the registers two cycles from now
    wire last_fetched;

    assign last_fetched = (cost_count + {3'd0, direct_dispatch} == 4'd7) &
                          (orig_ok_next | orig_read) &
                          (~direct_both | l0_ok_next | l0_read);

    wire last_due;
    wire before_last_due;
    wire pace_ok;

    assign last_due        = next_open & (next_second == next_costed_second) & (next_index == 3'd7);
    assign before_last_due = next_open & (next_second == next_costed_second) & (next_index == 3'd6);
    assign pace_ok         = last_due ? last_fetched :
                             (before_last_due ? ~pred_ready : 1'b1);

    // ========================================================================
    // Ready
    // ========================================================================

    // Two beats can still arrive after this decision: the one on the next
    // edge and the one that the new value admits. A costed direct beat that
    // arrives while the hold register stays full must wait in the port
    // register, so the port closes one cycle ahead.
    wire [2:0] count_next;
    wire       space_ok;
    wire       hold_ok;

    assign count_next = queue_count + {2'd0, shape_push} - {2'd0, pop};
    assign space_ok   = ({1'b0, count_next} + {3'd0, pred_ready} + 4'd1) <= DEPTH_COUNT;
    assign hold_ok    = ~hold_port_next & ~(hold_valid_next & ~(orig_ok_next & (l0_ok_next | ~direct_both)));

    always @(posedge clk) begin
        if (hs_reset) begin
            pred_ready <= 1'b0;
        end else begin
            pred_ready <= space_ok & pace_ok & hold_ok;
        end
    end

endmodule
