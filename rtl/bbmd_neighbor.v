// ============================================================================
// bbmd_neighbor.v
// Above-row memory, left neighbour and forwarding
// ============================================================================

module bbmd_neighbor (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         fetch_start,
    input  wire [7:0]   fetch_col,
    input  wire         fetch_top,
    input  wire [7:0]   fetch_width,
    output reg          fetch_done,

    input  wire         wb_valid,
    // Only the right column and the bottom row are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [991:0] wb_motion,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   wb_col,

    output wire [247:0] left,
    output wire [247:0] above,
    output wire [61:0]  above_right,
    output wire [61:0]  above_left,
    output reg          avail_left,
    output reg          avail_above,
    output reg          avail_above_right,
    output reg          avail_above_left,

    output wire [3:0]   mem_ce,
    output wire         mem_we,
    output wire [7:0]   mem_addr,
    output wire [255:0] mem_wdata,
    // Bits 63:62 of every word are padding.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] mem_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    // ========================================================================
    // Write-back register
    // ========================================================================

    // Blocks (3, y) for the left neighbour and (x, 3) for the above row, in
    // luma4x4BlkIdx order 5, 7, 13, 15 and 10, 11, 14, 15.
    wire [247:0] wb_right_column = {wb_motion[62*15 +: 62], wb_motion[62*13 +: 62],
                                    wb_motion[62*7 +: 62],  wb_motion[62*5 +: 62]};
    wire [247:0] wb_bottom_row   = {wb_motion[62*15 +: 62], wb_motion[62*14 +: 62],
                                    wb_motion[62*11 +: 62], wb_motion[62*10 +: 62]};

    reg  [247:0] left_q;
    reg  [247:0] bottom_q;
    reg  [7:0]   bottom_col;
    wire         wb_clk;

    bbmd_clock_gate u_wb_gate (
        .clk       (clk),
        .enable    (wb_valid),
        .scan_en   (scan_en),
        .gated_clk (wb_clk)
    );

    always @(posedge wb_clk) begin
        left_q     <= wb_right_column;
        bottom_q   <= wb_bottom_row;
        bottom_col <= wb_col;
    end

    reg write_pending;

    always @(posedge clk) begin
        if (core_reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= wb_valid;
        end
    end

    // ========================================================================
    // Fetch sequence
    // ========================================================================

    // Step 1 reads the four memories at the column, step 2 reads memory 0
    // at the column to the right. A pending write goes first.
    reg  [1:0] step;
    reg  [7:0] col_q;
    reg  [7:0] width_q;
    reg        top_q;

    wire read_above = (step == 2'd1) & ~write_pending;
    wire read_right = (step == 2'd2) & ~write_pending;

    reg  got_above;
    reg  got_right;

    always @(posedge clk) begin
        if (core_reset) begin
            step       <= 2'd0;
            got_above  <= 1'b0;
            got_right  <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            if (fetch_start) begin
                step <= 2'd1;
            end else if (read_above) begin
                step <= 2'd2;
            end else if (read_right) begin
                step <= 2'd0;
            end
            got_above  <= read_above;
            got_right  <= read_right;
            fetch_done <= (fetch_done & ~fetch_start) | got_right;
        end
    end

    always @(posedge clk) begin
        if (fetch_start) begin
            col_q   <= fetch_col;
            width_q <= fetch_width;
            top_q   <= fetch_top;
        end
    end

    // ========================================================================
    // Above row registers
    // ========================================================================

    reg  [247:0] above_q;
    reg  [61:0]  above_right_q;
    reg  [61:0]  above_left_q;
    wire         above_clk;

    bbmd_clock_gate u_above_gate (
        .clk       (clk),
        .enable    (got_above | got_right | fetch_start),
        .scan_en   (scan_en),
        .gated_clk (above_clk)
    );

    // Block (3, 3) of the previous macroblock's above neighbour is the
    // above-left neighbour of the next one whenever that is available,
    // because its column has been overwritten by then.
    always @(posedge above_clk) begin
        if (fetch_start) begin
            above_left_q <= above_q[62*3 +: 62];
        end
        if (got_above) begin
            above_q <= {mem_rdata[192 +: 62], mem_rdata[128 +: 62],
                        mem_rdata[64 +: 62],  mem_rdata[0 +: 62]};
        end
        if (got_right) begin
            above_right_q <= mem_rdata[0 +: 62];
        end
    end

    // ========================================================================
    // Availability and forwarding
    // ========================================================================

    reg forward_above;
    reg forward_right;

    wire [8:0] right_col = {1'b0, col_q} + 9'd1;

    always @(posedge clk) begin
        avail_left        <= (col_q != 8'd0);
        avail_above       <= ~top_q;
        avail_above_right <= ~top_q & (right_col < {1'b0, width_q});
        avail_above_left  <= ~top_q & (col_q != 8'd0);
        forward_above     <= ~top_q & (width_q == 8'd1);
        forward_right     <= ~top_q & (width_q == 8'd2) & (col_q == 8'd0);
    end

    // In pictures one or two macroblocks wide the above or above-right
    // macroblock is the one just decided, which is not yet in memory.
    assign left        = left_q;
    assign above       = forward_above ? bottom_q : above_q;
    assign above_right = forward_right ? bottom_q[0 +: 62] : above_right_q;
    assign above_left  = above_left_q;

    // ========================================================================
    // Memories
    // ========================================================================

    assign mem_ce    = write_pending ? 4'b1111 :
                       read_above    ? 4'b1111 :
                       read_right    ? 4'b0001 :
                                       4'b0000;
    assign mem_we    = write_pending;
    assign mem_addr  = write_pending ? bottom_col :
                       read_right    ? right_col[7:0] :
                                       col_q;
    assign mem_wdata = {2'b00, bottom_q[62*3 +: 62], 2'b00, bottom_q[62*2 +: 62],
                        2'b00, bottom_q[62*1 +: 62], 2'b00, bottom_q[62*0 +: 62]};

endmodule
