// ============================================================================
// bbmd_dec_out.v
// Decision beats on the south port
// ============================================================================

module bbmd_dec_out (
    input  wire         clk,
    input  wire         hs_reset,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         result_valid,
    input  wire [89:0]  result_header,
    input  wire [991:0] result_motion,
    output reg          result_taken,

    output reg  [127:0] dec_data,
    output reg          dec_valid,
    input  wire         dec_ready,

    output reg          dec_done,
    output reg          dec_set
);

    // ========================================================================
    // Vector groups
    // ========================================================================

    // The vectors are listed as eight groups, group g = 2 * j + list, where
    // j is the quadrant of an 8x8 macroblock or the partition of the others.
    // A group holds 0, 1, 2 or 4 vectors of consecutive sub-partitions.
    wire [3:0] mb_type = result_header[3:0];
    wire       b_slice = result_header[88];

    // Used flag and vector of each block and list, index 2 * block + list
    wire [31:0] used_flags;
    wire [29:0] list_vector [0:31];

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_block
            assign list_vector[2*n]     = result_motion[62*n +: 30];
            assign list_vector[2*n + 1] = result_motion[62*n + 31 +: 30];
            assign used_flags[2*n]      = result_motion[62*n + 30];
            assign used_flags[2*n + 1]  = result_motion[62*n + 61];
        end
    endgenerate

    reg [3:0] group_base  [0:7];
    reg [2:0] group_size  [0:7];
    reg [2:0] group_sub   [0:7];

    integer   g;
    reg [3:0] quadrant_base;
    always @(*) begin
        for (g = 0; g < 8; g = g + 1) begin
            quadrant_base = {g[2:1], 2'b00};
            group_sub[g]  = 3'd0;
            group_base[g] = 4'd0;
            group_size[g] = 3'd0;
            case (mb_type)
                4'd0: begin
                    // P_Skip lists its one vector, direct 16x16 those of
                    // each quadrant.
                    group_base[g] = quadrant_base;
                    if (b_slice | (g == 0))
                        group_size[g] = {2'b00, used_flags[{quadrant_base, g[0]}]};
                end
                4'd1, 4'd2, 4'd3: begin
                    group_base[g] = (g < 2)          ? 4'd0 :
                                    (mb_type == 4'd2) ? 4'd8 :
                                                        4'd4;
                    if (g < 2 || (g < 4 && mb_type != 4'd1))
                        group_size[g] = {2'b00, used_flags[{group_base[g], g[0]}]};
                end
                default: begin
                    group_sub[g]  = result_header[8 + 8*(g/2) +: 3];
                    group_base[g] = quadrant_base;
                    if (used_flags[{quadrant_base, g[0]}])
                        group_size[g] = (group_sub[g] == 3'd4) ? 3'd4 :
                                        (group_sub[g] >= 3'd2) ? 3'd2 :
                                                                 3'd1;
                end
            endcase
        end
    end

    wire [7:0] group_nonempty;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_nonempty
            assign group_nonempty[n] = (group_size[n] != 3'd0);
        end
    endgenerate

    // Lowest group of a mask, 8 when the mask is empty
    function [3:0] first_group;
        input [7:0] mask;
        integer     j;
        begin
            first_group = 4'd8;
            for (j = 7; j >= 0; j = j - 1)
                if (mask[j])
                    first_group = j[3:0];
        end
    endfunction


    // ========================================================================
    // Group table of the macroblock
    // ========================================================================

    reg        busy;
    reg        beat_ready;
    reg        padding;

    wire start = result_valid & ~busy & ~result_taken & ~beat_ready;

    // The table is held from the start, so that the entry generator works
    // from its own registers. An 8x4 group steps by two blocks.
    reg [3:0] table_base   [0:7];
    reg [2:0] table_size   [0:7];
    reg [7:0] table_stride;
    reg [7:0] table_nonempty;

    wire table_clk;

    bbmd_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    integer e;
    always @(posedge table_clk) begin
        for (e = 0; e < 8; e = e + 1) begin
            table_base[e]   <= group_base[e];
            table_size[e]   <= group_size[e];
            table_stride[e] <= (group_sub[e] == 3'd2);
        end
        table_nonempty <= group_nonempty;
    end

    // ========================================================================
    // Entry generator
    // ========================================================================

    // One entry a cycle into the entry register, which the beat buffer reads
    // one cycle later. The entry is held one-hot by block and list, because
    // its select spreads over the whole motion word.
    reg        header_pending;
    reg        generating;
    reg [2:0]  group;
    reg [1:0]  part;
    reg        entry_valid;
    reg        entry_last;
    reg        entry_list;
    reg [31:0] entry_select;

    wire       beat_shift;

    // Generation begins one cycle after the start, from the held table.
    reg        table_loaded;

    always @(posedge clk) begin
        if (core_reset) begin
            table_loaded <= 1'b0;
        end else begin
            table_loaded <= start;
        end
    end

    wire [3:0] first = first_group(table_nonempty);

    wire [3:0] part_block = table_base[group] +
                            (table_stride[group] ? {1'b0, part, 1'b0} : {2'b00, part});
    wire [3:0] following  = first_group(table_nonempty & (8'hfe << group));
    wire       part_last  = ({1'b0, part} + 3'd1 == table_size[group]);
    wire       group_last = part_last & following[3];

    wire       entry_free = ~entry_valid | (beat_shift & ~padding);
    wire       produce    = generating & entry_free;

    always @(posedge clk) begin
        if (core_reset) begin
            generating  <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            if (table_loaded) begin
                generating <= ~first[3];
                group      <= first[2:0];
                part       <= 2'd0;
            end else if (produce) begin
                if (part_last) begin
                    part  <= 2'd0;
                    group <= following[2:0];
                end else begin
                    part <= part + 2'd1;
                end
                if (group_last) begin
                    generating <= 1'b0;
                end
            end

            if (produce) begin
                entry_valid <= 1'b1;
            end else if (beat_shift & ~padding) begin
                entry_valid <= 1'b0;
            end
        end
    end

    wire entry_clk;

    bbmd_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (produce),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry_select <= 32'd1 << {part_block, group[0]};
        entry_list   <= group[0];
        entry_last   <= group_last;
    end

    // ========================================================================
    // Beat buffer
    // ========================================================================

    // No beat leaves while the handshake register is held in reset.
    wire out_load    = (~dec_valid | dec_ready) & ~hs_reset;
    wire send_header = busy & header_pending & out_load;
    wire send_beat   = ~send_header & beat_ready & out_load;

    reg [1:0]  fill;
    reg        beat_last;
    reg [127:0] beat_data;

    // Entries, then zero entries to complete the last beat
    assign beat_shift = ~beat_ready & (entry_valid | padding);

    wire beat_full = beat_shift & (fill == 2'd3);
    reg  [29:0] entry_vector;

    integer v;
    always @(*) begin
        entry_vector = 30'd0;
        for (v = 0; v < 32; v = v + 1)
            entry_vector = entry_vector | ({30{entry_select[v]}} & list_vector[v]);
    end

    wire [31:0] entry = {1'b0, entry_list, entry_vector};

    always @(posedge clk) begin
        if (core_reset) begin
            busy           <= 1'b0;
            header_pending <= 1'b0;
            padding        <= 1'b0;
            fill           <= 2'd0;
            beat_ready     <= 1'b0;
            beat_last      <= 1'b0;
            result_taken   <= 1'b0;
        end else begin
            result_taken <= 1'b0;

            if (start) begin
                busy           <= 1'b1;
                header_pending <= 1'b1;
            end else if (send_header) begin
                header_pending <= 1'b0;
            end

            if (beat_shift) begin
                fill <= fill + 2'd1;
                if (~padding & entry_last & (fill != 2'd3)) begin
                    padding <= 1'b1;
                end else if (padding & (fill == 2'd3)) begin
                    padding <= 1'b0;
                end
            end

            if (beat_full) begin
                beat_ready <= 1'b1;
                beat_last  <= padding | entry_last;
            end else if (send_beat) begin
                beat_ready <= 1'b0;
            end

            // The header has left and every entry is in the beat buffer.
            if (busy & ~table_loaded & ~generating & ~entry_valid & ~padding & ~header_pending) begin
                busy         <= 1'b0;
                result_taken <= 1'b1;
            end
        end
    end

    wire beat_clk;

    bbmd_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_shift),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= {padding ? 32'd0 : entry, beat_data[127:32]};
    end

    // ========================================================================
    // Output register
    // ========================================================================

    wire out_clk;

    bbmd_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (send_header | send_beat),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    reg out_last;
    reg out_set;
    reg beat_set;

    always @(posedge out_clk) begin
        dec_data <= send_header ? {38'd0, result_header} : beat_data;
        out_last <= send_beat & beat_last;
        out_set  <= beat_set;
    end

    always @(posedge clk) begin
        if (start) begin
            beat_set <= result_header[89];
        end
    end

    always @(posedge clk) begin
        if (hs_reset) begin
            dec_valid <= 1'b0;
        end else if (out_load) begin
            dec_valid <= send_header | send_beat;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            dec_done <= 1'b0;
        end else begin
            dec_done <= dec_valid & dec_ready & out_last;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            dec_set <= 1'b0;
        end else begin
            dec_set <= out_set;
        end
    end

endmodule
