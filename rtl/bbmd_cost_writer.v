// ============================================================================
// bbmd_cost_writer.v
// Cost words, vector writes and cost memory reads
// ============================================================================

module bbmd_cost_writer #(
    parameter LANES    = 2,
    parameter TAG_BITS = 11
) (
    input  wire                      clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                      hs_reset,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                      core_reset,
    input  wire                      scan_en,

    input  wire [LANES-1:0]          cost_valid,
    input  wire [16*LANES-1:0]       cost_satd,
    input  wire [TAG_BITS*LANES-1:0] cost_tag,

    input  wire                      vec_valid,
    input  wire                      vec_list,
    input  wire                      vec_bank,
    input  wire [5:0]                vec_index,
    input  wire [29:0]               vec_data,
    input  wire                      vec_last,
    output wire                      vec_accept,

    output reg                       shape_done,
    output reg                       shape_bank,
    output reg                       shape_b_slice,
    input  wire                      bank_release,
    input  wire                      release_bank,

    input  wire                      load_en,
    input  wire                      load_bank,
    input  wire [6:0]                load_addr,
    output wire [63:0]               load_l0_data,
    output wire [63:0]               load_l1_data,
    output wire [63:0]               load_bi_data,

    output wire [1:0]                dcost_valid,
    output wire [7:0]                dcost_block,
    output wire [31:0]               dcost,

    output wire                      cost_l0_0_ce,
    output wire                      cost_l0_0_we,
    output wire [6:0]                cost_l0_0_addr,
    output wire [63:0]               cost_l0_0_wdata,
    input  wire [63:0]               cost_l0_0_rdata,

    output wire                      cost_l0_1_ce,
    output wire                      cost_l0_1_we,
    output wire [6:0]                cost_l0_1_addr,
    output wire [63:0]               cost_l0_1_wdata,
    input  wire [63:0]               cost_l0_1_rdata,

    output wire                      cost_l1_0_ce,
    output wire                      cost_l1_0_we,
    output wire [6:0]                cost_l1_0_addr,
    output wire [63:0]               cost_l1_0_wdata,
    input  wire [63:0]               cost_l1_0_rdata,

    output wire                      cost_l1_1_ce,
    output wire                      cost_l1_1_we,
    output wire [6:0]                cost_l1_1_addr,
    output wire [63:0]               cost_l1_1_wdata,
    input  wire [63:0]               cost_l1_1_rdata,

    output wire                      cost_bi_0_ce,
    output wire                      cost_bi_0_we,
    output wire [6:0]                cost_bi_0_addr,
    output wire [63:0]               cost_bi_0_wdata,
    input  wire [63:0]               cost_bi_0_rdata,

    output wire                      cost_bi_1_ce,
    output wire                      cost_bi_1_we,
    output wire [6:0]                cost_bi_1_addr,
    output wire [63:0]               cost_bi_1_wdata,
    input  wire [63:0]               cost_bi_1_rdata
);

    localparam [1:0] KIND_DIRECT = 2'd3;

    // Words per macroblock: 28 list-0, and 28 list-1 and 16 bi in a B slice
    localparam [6:0] WORDS_P = 7'd28;
    localparam [6:0] WORDS_B = 7'd72;

    integer i;
    integer j;
    genvar  kind;

    // ========================================================================
    // Lane results
    // ========================================================================

    wire [15:0] lane_satd  [0:LANES-1];
    wire [3:0]  lane_block [0:LANES-1];
    wire [2:0]  lane_shape [0:LANES-1];
    wire [1:0]  lane_kind  [0:LANES-1];
    wire        lane_bank  [0:LANES-1];
    wire        lane_b     [0:LANES-1];

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_unpack
            wire [TAG_BITS-1:0] tag;

            assign tag              = cost_tag[TAG_BITS*lane+TAG_BITS-1:TAG_BITS*lane];
            assign lane_satd[lane]  = cost_satd[16*lane+15:16*lane];
            assign lane_block[lane] = tag[3:0];
            assign lane_shape[lane] = tag[6:4];
            assign lane_kind[lane]  = tag[8:7];
            assign lane_bank[lane]  = tag[9];
            assign lane_b[lane]     = tag[10];
        end
    endgenerate

    // ========================================================================
    // Cost words, one assembler per kind (list 0, list 1, bi)
    // ========================================================================

    // The lanes of one cycle carry at most one beat of each kind, blocks 2k
    // and 2k+1 in that order, so a word completes with the block in slot 3
    // and never shares a cycle with blocks of the next word.
    wire [2:0]  write_valid;
    wire [2:0]  write_bank;
    wire [2:0]  write_b;
    wire [4:0]  write_addr [0:2];
    wire [63:0] write_data [0:2];

    generate
        for (kind = 0; kind < 3; kind = kind + 1) begin : g_kind
            localparam [1:0] KIND_ID = kind;

            reg  [15:0] slot_cost [0:2];
            reg  [63:0] word;
            reg         complete;
            reg         word_bank;
            reg         word_b;
            reg  [4:0]  word_addr;

            integer hit_lane;
            integer hit_slot;
            integer load_lane;
            integer load_slot;

            always @(*) begin
                word      = {16'd0, slot_cost[2], slot_cost[1], slot_cost[0]};
                complete  = 1'b0;
                word_bank = 1'b0;
                word_b    = 1'b0;
                word_addr = 5'd0;
                for (hit_lane = 0; hit_lane < LANES; hit_lane = hit_lane + 1) begin
                    if (cost_valid[hit_lane] & (lane_kind[hit_lane] == KIND_ID)) begin
                        for (hit_slot = 0; hit_slot < 4; hit_slot = hit_slot + 1) begin
                            if (lane_block[hit_lane][1:0] == hit_slot[1:0]) begin
                                word[16*hit_slot +: 16] = lane_satd[hit_lane];
                            end
                        end
                        if (lane_block[hit_lane][1:0] == 2'd3) begin
                            complete  = 1'b1;
                            word_bank = lane_bank[hit_lane];
                            word_b    = lane_b[hit_lane];
                            word_addr = {lane_shape[hit_lane], lane_block[hit_lane][3:2]};
                        end
                    end
                end
            end

            always @(posedge clk) begin
                for (load_lane = 0; load_lane < LANES; load_lane = load_lane + 1) begin
                    for (load_slot = 0; load_slot < 3; load_slot = load_slot + 1) begin
                        if (cost_valid[load_lane] & (lane_kind[load_lane] == KIND_ID) &
                            (lane_block[load_lane][1:0] == load_slot[1:0])) begin
                            slot_cost[load_slot] <= lane_satd[load_lane];
                        end
                    end
                end
            end

            // Word register in front of the memory pins
            wire word_clk;

            bbmd_clock_gate u_word_gate (
                .clk       (clk),
                .enable    (complete),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            reg [63:0] data_q;
            reg [4:0]  addr_q;
            reg        bank_q;
            reg        b_q;
            reg        valid_q;

            always @(posedge word_clk) begin
                data_q <= word;
                addr_q <= word_addr;
                bank_q <= word_bank;
                b_q    <= word_b;
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= complete;
                end
            end

            assign write_valid[kind] = valid_q;
            assign write_bank[kind]  = bank_q;
            assign write_b[kind]     = b_q;
            assign write_addr[kind]  = addr_q;
            assign write_data[kind]  = data_q;
        end
    endgenerate

    // ========================================================================
    // Vector writes
    // ========================================================================

    // A cost word and a vector for the same memory: the cost word goes first
    // and the vector is accepted a cycle later.
    wire vec_conflict;

    assign vec_conflict = vec_list ? (write_valid[1] & (write_bank[1] == vec_bank)) :
                                     (write_valid[0] & (write_bank[0] == vec_bank));
    assign vec_accept   = vec_valid & ~vec_conflict;

    wire [63:0] vec_word;
    wire [6:0]  vec_addr;

    assign vec_word = {33'd0, 1'b1, vec_data};
    assign vec_addr = {1'b0, vec_index} + 7'd32;

    // Written bits live in flops and are merged into the read data, so a
    // release clears them in one cycle instead of 41 memory writes.
    reg [40:0] written_l0 [0:1];
    reg [40:0] written_l1 [0:1];

    always @(posedge clk) begin
        if (core_reset) begin
            written_l0[0] <= 41'd0;
            written_l0[1] <= 41'd0;
            written_l1[0] <= 41'd0;
            written_l1[1] <= 41'd0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (bank_release & (release_bank == i[0])) begin
                    written_l0[i] <= 41'd0;
                    written_l1[i] <= 41'd0;
                end
                for (j = 0; j < 41; j = j + 1) begin
                    if (vec_accept & (vec_bank == i[0]) & (vec_index == j[5:0])) begin
                        if (vec_list) begin
                            written_l1[i][j] <= 1'b1;
                        end else begin
                            written_l0[i][j] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // ========================================================================
    // Memory pins
    // ========================================================================

    wire [1:0] load_hit;

    assign load_hit = {load_en & load_bank, load_en & ~load_bank};

    wire [1:0] l0_cost_hit;
    wire [1:0] l1_cost_hit;
    wire [1:0] bi_cost_hit;
    wire [1:0] l0_vec_hit;
    wire [1:0] l1_vec_hit;

    assign l0_cost_hit = {write_valid[0] & write_bank[0], write_valid[0] & ~write_bank[0]};
    assign l1_cost_hit = {write_valid[1] & write_bank[1], write_valid[1] & ~write_bank[1]};
    assign bi_cost_hit = {write_valid[2] & write_bank[2], write_valid[2] & ~write_bank[2]};
    assign l0_vec_hit  = {vec_accept & ~vec_list & vec_bank, vec_accept & ~vec_list & ~vec_bank};
    assign l1_vec_hit  = {vec_accept & vec_list & vec_bank, vec_accept & vec_list & ~vec_bank};

    assign cost_l0_0_ce    = load_hit[0] | l0_cost_hit[0] | l0_vec_hit[0];
    assign cost_l0_0_we    = l0_cost_hit[0] | l0_vec_hit[0];
    assign cost_l0_0_addr  = load_hit[0] ? load_addr : (l0_cost_hit[0] ? {2'b00, write_addr[0]} : vec_addr);
    assign cost_l0_0_wdata = l0_cost_hit[0] ? write_data[0] : vec_word;

    assign cost_l0_1_ce    = load_hit[1] | l0_cost_hit[1] | l0_vec_hit[1];
    assign cost_l0_1_we    = l0_cost_hit[1] | l0_vec_hit[1];
    assign cost_l0_1_addr  = load_hit[1] ? load_addr : (l0_cost_hit[1] ? {2'b00, write_addr[0]} : vec_addr);
    assign cost_l0_1_wdata = l0_cost_hit[1] ? write_data[0] : vec_word;

    assign cost_l1_0_ce    = load_hit[0] | l1_cost_hit[0] | l1_vec_hit[0];
    assign cost_l1_0_we    = l1_cost_hit[0] | l1_vec_hit[0];
    assign cost_l1_0_addr  = load_hit[0] ? load_addr : (l1_cost_hit[0] ? {2'b00, write_addr[1]} : vec_addr);
    assign cost_l1_0_wdata = l1_cost_hit[0] ? write_data[1] : vec_word;

    assign cost_l1_1_ce    = load_hit[1] | l1_cost_hit[1] | l1_vec_hit[1];
    assign cost_l1_1_we    = l1_cost_hit[1] | l1_vec_hit[1];
    assign cost_l1_1_addr  = load_hit[1] ? load_addr : (l1_cost_hit[1] ? {2'b00, write_addr[1]} : vec_addr);
    assign cost_l1_1_wdata = l1_cost_hit[1] ? write_data[1] : vec_word;

    assign cost_bi_0_ce    = load_hit[0] | bi_cost_hit[0];
    assign cost_bi_0_we    = bi_cost_hit[0];
    assign cost_bi_0_addr  = load_hit[0] ? load_addr : {2'b00, write_addr[2]};
    assign cost_bi_0_wdata = write_data[2];

    assign cost_bi_1_ce    = load_hit[1] | bi_cost_hit[1];
    assign cost_bi_1_we    = bi_cost_hit[1];
    assign cost_bi_1_addr  = load_hit[1] ? load_addr : {2'b00, write_addr[2]};
    assign cost_bi_1_wdata = write_data[2];

    // ========================================================================
    // Cost reads for the decision
    // ========================================================================

    reg load_bank_q;
    reg load_vector_q;
    reg written_l0_q;
    reg written_l1_q;

    wire        load_vector;
    wire [5:0]  load_slot;
    wire [63:0] slots_l0;
    wire [63:0] slots_l1;

    assign load_vector = (load_addr >= 7'd32) & (load_addr <= 7'd72);
    assign load_slot   = load_addr[5:0] - 6'd32;
    assign slots_l0    = {23'd0, written_l0[load_bank]};
    assign slots_l1    = {23'd0, written_l1[load_bank]};

    always @(posedge clk) begin
        if (load_en) begin
            load_bank_q   <= load_bank;
            load_vector_q <= load_vector;
            written_l0_q  <= slots_l0[load_slot];
            written_l1_q  <= slots_l1[load_slot];
        end
    end

    wire [63:0] read_l0;
    wire [63:0] read_l1;

    assign read_l0 = load_bank_q ? cost_l0_1_rdata : cost_l0_0_rdata;
    assign read_l1 = load_bank_q ? cost_l1_1_rdata : cost_l1_0_rdata;

    assign load_l0_data = load_vector_q ? {read_l0[63:31], written_l0_q, read_l0[29:0]} : read_l0;
    assign load_l1_data = load_vector_q ? {read_l1[63:31], written_l1_q, read_l1[29:0]} : read_l1;
    assign load_bi_data = load_bank_q ? cost_bi_1_rdata : cost_bi_0_rdata;

    // ========================================================================
    // Shape completion
    // ========================================================================

    reg [6:0] words_done [0:1];
    reg [1:0] bank_b;
    reg [1:0] vectors_done;
    reg       done_next;

    wire [1:0] costs_done;

    assign costs_done[0] = (words_done[0] == (bank_b[0] ? WORDS_B : WORDS_P));
    assign costs_done[1] = (words_done[1] == (bank_b[1] ? WORDS_B : WORDS_P));

    wire finish;

    assign finish = costs_done[done_next] & vectors_done[done_next];

    always @(posedge clk) begin
        if (core_reset) begin
            words_done[0] <= 7'd0;
            words_done[1] <= 7'd0;
            bank_b        <= 2'b00;
            vectors_done  <= 2'b00;
            done_next     <= 1'b0;
            shape_done    <= 1'b0;
            shape_bank    <= 1'b0;
            shape_b_slice <= 1'b0;
        end else begin
            shape_done <= finish;
            if (finish) begin
                shape_bank    <= done_next;
                shape_b_slice <= bank_b[done_next];
                done_next     <= ~done_next;
            end
            for (i = 0; i < 2; i = i + 1) begin
                if (finish & (done_next == i[0])) begin
                    words_done[i]   <= 7'd0;
                    vectors_done[i] <= 1'b0;
                end else begin
                    words_done[i] <= words_done[i] +
                                     {6'd0, write_valid[0] & (write_bank[0] == i[0])} +
                                     {6'd0, write_valid[1] & (write_bank[1] == i[0])} +
                                     {6'd0, write_valid[2] & (write_bank[2] == i[0])};
                    if (vec_accept & vec_last & (vec_bank == i[0])) begin
                        vectors_done[i] <= 1'b1;
                    end
                end
                for (j = 0; j < 3; j = j + 1) begin
                    if (write_valid[j] & (write_bank[j] == i[0])) begin
                        bank_b[i] <= write_b[j];
                    end
                end
            end
        end
    end

    // ========================================================================
    // Direct costs
    // ========================================================================

    // Direct blocks use lanes 0 and 1 only, and the decision takes both
    // costs of a beat in the cycle they arrive.
    assign dcost_valid[0] = cost_valid[0] & (lane_kind[0] == KIND_DIRECT);
    assign dcost_valid[1] = cost_valid[1] & (lane_kind[1] == KIND_DIRECT);
    assign dcost_block    = {lane_block[1], lane_block[0]};
    assign dcost          = {lane_satd[1], lane_satd[0]};

endmodule
