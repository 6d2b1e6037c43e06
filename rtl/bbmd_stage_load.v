// ============================================================================
// bbmd_stage_load.v
// Cost and vector load, partition sums of one macroblock
// ============================================================================

module bbmd_stage_load (
    input  wire          clk,
    /* verilator lint_off UNUSEDSIGNAL */
    // No handshake output sits behind this unit, so hs_reset has no load.
    input  wire          hs_reset,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          core_reset,
    input  wire          scan_en,

    input  wire          shape_done,
    input  wire          shape_bank,
    input  wire          shape_b_slice,

    output reg           load_en,
    output reg           load_bank,
    output wire [6:0]    load_addr,
    input  wire [63:0]   load_l0_data,
    input  wire [63:0]   load_l1_data,
    input  wire [63:0]   load_bi_data,

    output reg           bank_release,
    output reg           release_bank,
    output reg           status_ref_mismatch,

    output reg           stage_valid,
    input  wire          stage_take,
    output wire [170:0]  stage_mb_satd,
    output wire [611:0]  stage_quad_satd,
    output wire [35:0]   stage_remove,
    output wire [2459:0] stage_vectors
);

    localparam LAST_READ = 7'd68;

    // ========================================================================
    // Pending request
    // ========================================================================

    // A shape_done can arrive while the previous macroblock is still held
    // for the decision, so one request is kept until the registers are free.
    reg pending;
    reg pending_bank;
    reg pending_b_slice;

    reg       loading;
    reg       load_done;
    reg [6:0] read_index;
    reg       b_slice;

    wire start = pending & ~loading & (~stage_valid | stage_take);

    always @(posedge clk) begin
        if (core_reset) begin
            pending <= 1'b0;
        end else if (shape_done) begin
            pending <= 1'b1;
        end else if (start) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (shape_done) begin
            pending_bank    <= shape_bank;
            pending_b_slice <= shape_b_slice;
        end
    end

    // ========================================================================
    // Read sequence
    // ========================================================================

    // Cost words 0 to 27 first, then vector words 32 to 72.
    assign load_addr = (read_index < 7'd28) ? read_index : read_index + 7'd4;

    always @(posedge clk) begin
        if (core_reset) begin
            loading    <= 1'b0;
            load_en    <= 1'b0;
            read_index <= 7'd0;
        end else if (start) begin
            loading    <= 1'b1;
            load_en    <= 1'b1;
            read_index <= 7'd0;
        end else if (load_en) begin
            if (read_index == LAST_READ) begin
                load_en <= 1'b0;
            end else begin
                read_index <= read_index + 7'd1;
            end
        end else if (load_done) begin
            loading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            load_bank <= 1'b0;
        end else if (start) begin
            load_bank <= pending_bank;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            b_slice <= pending_b_slice;
        end
    end

    // ========================================================================
    // Read data register
    // ========================================================================

    reg       data_valid;
    reg [6:0] data_index;
    reg       word_valid;
    reg [6:0] word_index;

    wire capture_last = word_valid & (word_index == LAST_READ);

    always @(posedge clk) begin
        if (core_reset) begin
            data_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            data_valid <= load_en;
            word_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        data_index <= read_index;
        word_index <= data_index;
    end

    wire data_clk;

    bbmd_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    reg [63:0] l0_word;
    reg [63:0] l1_word;
    reg [63:0] bi_word;

    // List-1 and bi-predictive words carry nothing in a P slice.
    always @(posedge data_clk) begin
        l0_word <= load_l0_data;
        l1_word <= b_slice ? load_l1_data : 64'd0;
        bi_word <= b_slice ? load_bi_data : 64'd0;
    end

    // ========================================================================
    // Quadrant sums of one cost word
    // ========================================================================

    // Every sum is split at a byte boundary and its halves are added in
    // separate cycles, so that no carry runs over more than twelve bits.
    wire cost_word = word_valid & (word_index < 7'd28);
    wire vector_word = word_valid & ~(word_index < 7'd28);

    // Low and high bytes of the four costs, summed apart. The sum of four
    // blocks is kept modulo 2^17, so the high part needs nine bits.
    function [18:0] half_sums;
        input [63:0] word;
        begin
            half_sums = {{1'b0, word[15:8]} + {1'b0, word[31:24]} +
                         {1'b0, word[47:40]} + {1'b0, word[63:56]},
                         {2'b00, word[7:0]} + {2'b00, word[23:16]} +
                         {2'b00, word[39:32]} + {2'b00, word[55:48]}};
        end
    endfunction

    // Both halves joined into the sum of four blocks
    function [16:0] joined;
        input [18:0] halves;
        begin
            joined = {halves[18:10] + {7'd0, halves[9:8]}, halves[7:0]};
        end
    endfunction

    reg       half_valid;
    reg [4:0] half_index;
    reg       sum_valid;
    reg [2:0] sum_shape;

    always @(posedge clk) begin
        if (core_reset) begin
            half_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            half_valid <= cost_word;
            sum_valid  <= half_valid;
        end
    end

    always @(posedge clk) begin
        half_index <= word_index[4:0];
        sum_shape  <= half_index[4:2];
    end

    wire half_clk;
    wire sum_clk;

    bbmd_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (cost_word),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
    );

    bbmd_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (half_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    reg [18:0] l0_half;
    reg [18:0] l1_half;
    reg [18:0] bi_half;

    always @(posedge half_clk) begin
        l0_half <= half_sums(l0_word);
        l1_half <= half_sums(l1_word);
        bi_half <= half_sums(bi_word);
    end

    reg [16:0] l0_sum;
    reg [16:0] l1_sum;
    reg [16:0] bi_sum;

    always @(posedge sum_clk) begin
        l0_sum <= joined(l0_half);
        l1_sum <= joined(l1_half);
        bi_sum <= joined(bi_half);
    end

    wire [2:0]  half_shape    = half_index[4:2];
    wire [1:0]  half_quadrant = half_index[1:0];

    // ========================================================================
    // Macroblock sums of shapes 0 to 2
    // ========================================================================

    // The halves of the four quadrants are accumulated apart and joined
    // when the macroblock sum is shifted in.
    wire shape_word = half_valid & (half_shape < 3'd3);
    wire shape_acc_clk;
    wire mb_shift_clk;

    reg  mb_shift_load;

    always @(posedge clk) begin
        if (core_reset) begin
            mb_shift_load <= 1'b0;
        end else begin
            mb_shift_load <= shape_word & (half_quadrant == 2'd3);
        end
    end

    bbmd_clock_gate u_shape_acc_gate (
        .clk       (clk),
        .enable    (shape_word),
        .scan_en   (scan_en),
        .gated_clk (shape_acc_clk)
    );

    bbmd_clock_gate u_mb_shift_gate (
        .clk       (clk),
        .enable    (mb_shift_load),
        .scan_en   (scan_en),
        .gated_clk (mb_shift_clk)
    );

    // Each accumulator holds {high bytes, low bytes} as 11 and 12 bits. The
    // macroblock sum is kept modulo 2^19.
    reg  [22:0] l0_acc;
    reg  [22:0] l1_acc;
    reg  [22:0] bi_acc;

    function [22:0] accumulated;
        input [22:0] total;
        input [18:0] halves;
        input        first;
        begin
            accumulated[11:0]  = (first ? 12'd0 : total[11:0])  + {2'b00, halves[9:0]};
            accumulated[22:12] = (first ? 11'd0 : total[22:12]) + {2'b00, halves[18:10]};
        end
    endfunction

    function [18:0] macroblock_sum;
        input [22:0] total;
        begin
            macroblock_sum = {total[22:12] + {7'd0, total[11:8]}, total[7:0]};
        end
    endfunction

    wire first_quadrant = (half_quadrant == 2'd0);

    always @(posedge shape_acc_clk) begin
        l0_acc <= accumulated(l0_acc, l0_half, first_quadrant);
        l1_acc <= accumulated(l1_acc, l1_half, first_quadrant);
        bi_acc <= accumulated(bi_acc, bi_half, first_quadrant);
    end

    // Shape 2 is shifted in last, so it ends in the top entry.
    reg [170:0] mb_shift;

    always @(posedge mb_shift_clk) begin
        mb_shift <= {macroblock_sum(bi_acc), macroblock_sum(l1_acc), macroblock_sum(l0_acc),
                     mb_shift[170:57]};
    end

    assign stage_mb_satd = mb_shift;

    // ========================================================================
    // Quadrant sums of shapes 3 to 6
    // ========================================================================

    wire sub_word = sum_valid & ~(sum_shape < 3'd3);
    wire quad_shift_clk;
    wire bi_shift_clk;

    bbmd_clock_gate u_quad_shift_gate (
        .clk       (clk),
        .enable    (sub_word),
        .scan_en   (scan_en),
        .gated_clk (quad_shift_clk)
    );

    bbmd_clock_gate u_bi_shift_gate (
        .clk       (clk),
        .enable    (sub_word & (sum_shape == 3'd3)),
        .scan_en   (scan_en),
        .gated_clk (bi_shift_clk)
    );

    // Entry e = 4 * (shape - 3) + quadrant holds {list 1, list 0}.
    reg [543:0] quad_shift;
    reg [67:0]  bi_shift;

    always @(posedge quad_shift_clk) begin
        quad_shift <= {l1_sum, l0_sum, quad_shift[543:34]};
    end

    always @(posedge bi_shift_clk) begin
        bi_shift <= {bi_sum, bi_shift[67:17]};
    end

    genvar q;
    genvar s;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quad_satd
            for (s = 0; s < 4; s = s + 1) begin : g_shape
                assign stage_quad_satd[17*(9*q+s)   +: 17] = quad_shift[34*(4*s+q)      +: 17];
                assign stage_quad_satd[17*(9*q+s+4) +: 17] = quad_shift[34*(4*s+q) + 17 +: 17];
            end
            assign stage_quad_satd[17*(9*q+8) +: 17] = bi_shift[17*q +: 17];
        end
    endgenerate

    // ========================================================================
    // Vectors
    // ========================================================================

    wire vector_clk;

    bbmd_clock_gate u_vector_gate (
        .clk       (clk),
        .enable    (vector_word),
        .scan_en   (scan_en),
        .gated_clk (vector_clk)
    );

    // Vector v arrives in order, so a shift register of 41 entries of
    // {list 1, list 0} replaces an addressed write.
    reg [2459:0] vector_shift;

    always @(posedge vector_clk) begin
        vector_shift <= {l1_word[29:0], l0_word[29:0], vector_shift[2459:60]};
    end

    genvar v;
    generate
        for (v = 0; v < 41; v = v + 1) begin : g_vectors
            assign stage_vectors[30*v        +: 30] = vector_shift[60*v      +: 30];
            assign stage_vectors[30*(41+v)   +: 30] = vector_shift[60*v + 30 +: 30];
        end
    endgenerate

    // ========================================================================
    // Reference mismatch inside a quadrant
    // ========================================================================

    // Vector v of list l has its reference index at bits 29:26.
    function [3:0] ref_of;
        input [2459:0] vectors;
        input integer  list;
        input integer  index;
        begin
            ref_of = vectors[30*(41*list+index) + 26 +: 4];
        end
    endfunction

    genvar l;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_remove
            for (l = 0; l < 2; l = l + 1) begin : g_list
                assign stage_remove[9*q + 4*l] =
                    1'b0;
                assign stage_remove[9*q + 4*l + 1] =
                    ref_of(stage_vectors, l, 9 + 2*q) != ref_of(stage_vectors, l, 10 + 2*q);
                assign stage_remove[9*q + 4*l + 2] =
                    ref_of(stage_vectors, l, 17 + 2*q) != ref_of(stage_vectors, l, 18 + 2*q);
                assign stage_remove[9*q + 4*l + 3] =
                    (ref_of(stage_vectors, l, 25 + 4*q) != ref_of(stage_vectors, l, 26 + 4*q)) |
                    (ref_of(stage_vectors, l, 25 + 4*q) != ref_of(stage_vectors, l, 27 + 4*q)) |
                    (ref_of(stage_vectors, l, 25 + 4*q) != ref_of(stage_vectors, l, 28 + 4*q));
            end
            assign stage_remove[9*q + 8] = 1'b0;
        end
    endgenerate

    // ========================================================================
    // Completion, bank release and status
    // ========================================================================

    always @(posedge clk) begin
        if (core_reset) begin
            load_done <= 1'b0;
        end else begin
            load_done <= capture_last;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            stage_valid         <= 1'b0;
            bank_release        <= 1'b0;
            status_ref_mismatch <= 1'b0;
        end else begin
            bank_release        <= capture_last;
            status_ref_mismatch <= load_done & (|stage_remove);
            if (load_done) begin
                stage_valid <= 1'b1;
            end else if (stage_take) begin
                stage_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            release_bank <= 1'b0;
        end else if (capture_last) begin
            release_bank <= load_bank;
        end
    end

endmodule
