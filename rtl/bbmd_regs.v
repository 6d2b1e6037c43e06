// ============================================================================
// bbmd_regs.v
// Register map, parameter sets and status
// ============================================================================

module bbmd_regs (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         req,
    input  wire [9:0]   req_addr,
    input  wire         req_write,
    input  wire [16:0]  req_wdata,
    output reg          ack,
    output reg  [31:0]  ack_rdata,

    input  wire         orig_start,
    input  wire         take_set,
    input  wire         set_switch,
    input  wire         dec_done,
    input  wire         dec_set,

    input  wire         status_order,
    input  wire         status_mv_order,
    input  wire         status_ref_mismatch,
    input  wire         status_direct_range,

    output reg          set_in_use,
    output reg          set_armed,
    output wire [15:0]  set_lambda,
    output wire [5:0]   set_slice,
    output wire [15:0]  set_width,
    output wire [31:0]  set_count,

    input  wire         scale_read,
    input  wire         scale_set,
    input  wire [3:0]   scale_index,
    output wire [15:0]  scale_entry
);

    // ========================================================================
    // Addresses (word index)
    // ========================================================================

    localparam [9:0] ADDR_ID       = 10'h000;
    localparam [9:0] ADDR_STATUS   = 10'h001;
    localparam [9:0] ADDR_SET_CTRL = 10'h002;
    localparam [9:0] ADDR_MB_DONE  = 10'h003;
    localparam [9:0] ADDR_LAMBDA   = 10'h004;
    localparam [9:0] ADDR_SLICE    = 10'h005;
    localparam [9:0] ADDR_WIDTH    = 10'h006;
    localparam [9:0] ADDR_COUNT    = 10'h007;

    localparam [31:0] ID_VALUE = 32'h424D_4401;

    // ========================================================================
    // Request crossing
    // ========================================================================

    wire req_sync;

    bbmd_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    // req_taken comes out of reset set, so a request that is already high
    // when the core leaves reset is ignored until the bridge drops it.
    reg req_taken;
    reg pending;
    reg parked;

    // A held write that the bridge abandoned waits in the parked slot, so
    // that the access slot serves the requests after an APB reset. A later
    // write to the sets or SET_CTRL stays at the bridge until the parked
    // write is performed, so that such writes keep their order.
    wire request_set_write = req_write &
                             (((req_addr[9:3] == 7'd0) & req_addr[2]) |
                              (req_addr[9:4] == 6'd1) |
                              (req_addr == ADDR_SET_CTRL));
    wire restore;
    wire accept = req_sync & ~req_taken & ~pending & ~restore &
                  ~(parked & request_set_write);

    // ========================================================================
    // Captured request
    // ========================================================================

    reg  [9:0]  access_addr;
    reg         access_write;
    reg  [16:0] access_wdata;
    reg  [9:0]  parked_addr;
    reg  [16:0] parked_wdata;
    wire        capture_clk;

    bbmd_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (accept | restore),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        access_addr  <= restore ? parked_addr  : req_addr;
        access_write <= restore | req_write;
        access_wdata <= restore ? parked_wdata : req_wdata;
    end

    // ========================================================================
    // Decode and hold
    // ========================================================================

    wire in_set_space = ((access_addr[9:3] == 7'd0) & access_addr[2]) |
                        (access_addr[9:4] == 6'd1);
    wire is_scale     = (access_addr[9:4] == 6'd1);

    reg  [3:0] in_flight0;
    reg  [3:0] in_flight1;

    wire next_set  = ~set_in_use;
    wire next_busy = next_set ? (in_flight1 != 4'd0) : (in_flight0 != 4'd0);

    // A write to the next set or to SET_CTRL waits while that set still has
    // macroblocks in the engine. No access is performed in an orig_start
    // cycle, because the set in use may switch at that edge. A SCALE read
    // waits until the registered table index holds its own address, which
    // takes a cycle of the pending access without a read by the direct unit
    // or a set switch.
    reg  table_own;

    wire held       = access_write & (in_set_space | (access_addr == ADDR_SET_CTRL)) &
                      next_busy;
    wire scale_wait = is_scale & ~access_write & ~table_own;
    wire perform    = pending & ~held & ~orig_start & ~scale_wait;

    // A parked write returns to the access slot once its set is free and no
    // accepted request is open, so that ack and ack_rdata stay with the
    // bridge's access. A request that waits unaccepted goes after it.
    wire park = pending & held & ~(req_taken & req_sync);

    assign restore = parked & ~pending & ~next_busy & ~req_taken & ~ack;

    always @(posedge clk) begin
        if (park) begin
            parked_addr  <= access_addr;
            parked_wdata <= access_wdata;
        end
    end

    wire write_op = perform & access_write;

    always @(posedge clk) begin
        if (core_reset) begin
            req_taken <= 1'b1;
            pending   <= 1'b0;
            parked    <= 1'b0;
            ack       <= 1'b0;
        end else begin
            if (~req_sync) begin
                req_taken <= 1'b0;
            end else if (accept) begin
                req_taken <= 1'b1;
            end

            if (accept | restore) begin
                pending <= 1'b1;
            end else if (perform | park) begin
                pending <= 1'b0;
            end

            if (park) begin
                parked <= 1'b1;
            end else if (restore) begin
                parked <= 1'b0;
            end

            // An access whose request was dropped completes without an
            // acknowledgement.
            if (perform & req_taken & req_sync) begin
                ack <= 1'b1;
            end else if (~req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Macroblocks in flight per set
    // ========================================================================

    // The end of a decision is counted a cycle late, which only delays the
    // release of a held write by that cycle.
    reg dec_done_q;
    reg dec_set_q;

    always @(posedge clk) begin
        if (core_reset) begin
            dec_done_q <= 1'b0;
        end else begin
            dec_done_q <= dec_done;
        end
        dec_set_q <= dec_set;
    end

    wire start0 = orig_start & ~take_set;
    wire start1 = orig_start &  take_set;
    wire done0  = dec_done_q & ~dec_set_q;
    wire done1  = dec_done_q &  dec_set_q;

    always @(posedge clk) begin
        if (core_reset) begin
            in_flight0 <= 4'd0;
            in_flight1 <= 4'd0;
        end else begin
            if (start0 & ~done0) begin
                in_flight0 <= in_flight0 + 4'd1;
            end else if (done0 & ~start0) begin
                in_flight0 <= in_flight0 - 4'd1;
            end

            if (start1 & ~done1) begin
                in_flight1 <= in_flight1 + 4'd1;
            end else if (done1 & ~start1) begin
                in_flight1 <= in_flight1 - 4'd1;
            end
        end
    end

    // ========================================================================
    // Set control
    // ========================================================================

    always @(posedge clk) begin
        if (core_reset) begin
            set_in_use <= 1'b0;
            set_armed  <= 1'b0;
        end else if (set_switch) begin
            set_in_use <= ~set_in_use;
            set_armed  <= 1'b0;
        end else if (write_op & (access_addr == ADDR_SET_CTRL) & access_wdata[0]) begin
            set_armed  <= 1'b1;
        end
    end

    // ========================================================================
    // Parameter sets
    // ========================================================================

    wire [511:0] scale_table;

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            wire write_here = write_op & in_set_space & (next_set == s[0]);
            wire set_clk;

            bbmd_clock_gate u_set_gate (
                .clk       (clk),
                .enable    (core_reset | write_here),
                .scan_en   (scan_en),
                .gated_clk (set_clk)
            );

            reg [7:0]   lambda;
            reg [2:0]   slice_bits;
            reg [7:0]   width;
            reg [15:0]  count;
            reg [255:0] scale;

            integer e;

            always @(posedge set_clk) begin
                if (core_reset) begin
                    lambda     <= 8'd0;
                    slice_bits <= 3'd0;
                    width      <= 8'd1;
                    count      <= 16'd1;
                    scale      <= 256'd0;
                end else begin
                    if (access_addr == ADDR_LAMBDA) begin
                        lambda <= access_wdata[7:0];
                    end
                    if (access_addr == ADDR_SLICE) begin
                        slice_bits <= access_wdata[2:0];
                    end
                    if (access_addr == ADDR_WIDTH) begin
                        width <= access_wdata[7:0];
                    end
                    if (access_addr == ADDR_COUNT) begin
                        count <= access_wdata[15:0];
                    end
                    for (e = 0; e < 16; e = e + 1) begin
                        if (is_scale & (access_addr[3:0] == e[3:0])) begin
                            scale[16*e +: 16] <= {access_wdata[16:12], access_wdata[10:0]};
                        end
                    end
                end
            end

            assign set_lambda[8*s +: 8]      = lambda;
            assign set_slice[3*s +: 3]       = slice_bits;
            assign set_width[8*s +: 8]       = width;
            assign set_count[16*s +: 16]     = count;
            assign scale_table[256*s +: 256] = scale;
        end
    endgenerate

    // Table index
    reg  [4:0] table_select;

    always @(posedge clk) begin
        table_select <= scale_read ? {scale_set, scale_index} :
                                     {next_set, access_addr[3:0]};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            table_own <= 1'b0;
        end else begin
            table_own <= pending & ~scale_read & ~orig_start;
        end
    end

    assign scale_entry = scale_table[{table_select, 4'd0} +: 16];

    // ========================================================================
    // Status and macroblock counter
    // ========================================================================

    reg  [3:0]  status;
    reg  [15:0] mb_done;

    wire [3:0] status_events = {status_direct_range, status_ref_mismatch,
                                status_mv_order, status_order};
    wire [3:0] status_clear  = (write_op & (access_addr == ADDR_STATUS)) ?
                               access_wdata[3:0] : 4'd0;

    // An event in the cycle of a clearing write stays set.
    always @(posedge clk) begin
        if (core_reset) begin
            status  <= 4'd0;
            mb_done <= 16'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
            if (dec_done_q) begin
                mb_done <= mb_done + 16'd1;
            end
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (is_scale) begin
            read_word = {15'd0, scale_entry[15:11], 1'b0, scale_entry[10:0]};
        end else begin
            case (access_addr)
                ADDR_ID:       read_word = ID_VALUE;
                ADDR_STATUS:   read_word = {28'd0, status};
                ADDR_SET_CTRL: read_word = {23'd0, set_in_use, 7'd0, set_armed};
                ADDR_MB_DONE:  read_word = {16'd0, mb_done};
                ADDR_LAMBDA:   read_word = {24'd0, set_lambda[8*next_set +: 8]};
                ADDR_SLICE:    read_word = {29'd0, set_slice[3*next_set +: 3]};
                ADDR_WIDTH:    read_word = {24'd0, set_width[8*next_set +: 8]};
                ADDR_COUNT:    read_word = {16'd0, set_count[16*next_set +: 16]};
                default:       read_word = 32'd0;
            endcase
        end
    end

    wire read_clk;

    bbmd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (perform),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // Stable while ack is high, which qualifies it in pclk.
    always @(posedge read_clk) begin
        ack_rdata <= access_write ? 32'd0 : read_word;
    end

endmodule
