// ============================================================================
// bbmd_sequencer.v
// Picture positions, set selection and descriptor queue
// ============================================================================

module bbmd_sequencer (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        orig_start,
    output reg         next_b_slice,

    input  wire        set_in_use,
    input  wire        set_armed,
    input  wire [15:0] set_lambda,
    input  wire [5:0]  set_slice,
    input  wire [15:0] set_width,
    input  wire [31:0] set_count,
    output wire        take_set,
    output wire        set_switch,

    output wire        desc_valid,
    output wire [60:0] desc_data,
    input  wire        desc_pop
);

    // ========================================================================
    // Picture position
    // ========================================================================

    // spent is set while the set in use has given all of its COUNT
    // macroblocks, so the next original starts a picture. It comes out of
    // reset set, which makes the first macroblock take the armed set.
    reg        spent;
    reg [15:0] mb_index;
    reg [7:0]  mb_col;
    reg [15:0] mb_row;

    reg [15:0] following_index;
    reg [7:0]  following_col;
    reg [15:0] following_row;

    // Picture size of the set in use, registered twice on its way to the
    // compares. The reset values are those of a set after reset.
    reg [7:0]  use_width;
    reg [15:0] use_count;
    reg        count_zero;
    reg [15:0] last_index;
    reg        width_zero;
    reg [7:0]  last_col;

    always @(posedge clk) begin
        if (core_reset) begin
            use_width  <= 8'd1;
            use_count  <= 16'd1;
            count_zero <= 1'b0;
            last_index <= 16'd0;
            width_zero <= 1'b0;
            last_col   <= 8'd0;
        end else begin
            use_width  <= set_in_use ? set_width[15:8]  : set_width[7:0];
            use_count  <= set_in_use ? set_count[31:16] : set_count[15:0];
            count_zero <= (use_count == 16'd0);
            last_index <= use_count - 16'd1;
            width_zero <= (use_width == 8'd0);
            last_col   <= use_width - 8'd1;
        end
    end

    // The position is compared with the registered picture size, so spent
    // and the following position settle four cycles after an original
    // starts. Originals are at least eight beats apart.
    wire [15:0] index_plus = mb_index + 16'd1;
    wire [7:0]  col_plus   = mb_col + 8'd1;
    wire        row_end    = width_zero | (mb_col >= last_col);

    always @(posedge clk) begin
        if (core_reset) begin
            spent <= 1'b1;
        end else if (!orig_start) begin
            spent <= count_zero | (mb_index >= last_index);
        end

        following_index <= index_plus;
        if (row_end) begin
            following_col <= 8'd0;
            following_row <= mb_row + 16'd1;
        end else begin
            following_col <= col_plus;
            following_row <= mb_row;
        end
    end

    // ========================================================================
    // Set taken by the next macroblock
    // ========================================================================

    assign take_set   = (spent & set_armed) ? ~set_in_use : set_in_use;
    assign set_switch = orig_start & spent & set_armed;

    wire [7:0]  take_lambda = take_set ? set_lambda[15:8] : set_lambda[7:0];
    wire [2:0]  take_slice  = take_set ? set_slice[5:3]   : set_slice[2:0];
    wire [7:0]  take_width  = take_set ? set_width[15:8]  : set_width[7:0];

    wire [15:0] start_index = spent ? 16'd0 : following_index;
    wire [7:0]  start_col   = spent ? 8'd0  : following_col;
    wire [15:0] start_row   = spent ? 16'd0 : following_row;

    always @(posedge clk) begin
        if (core_reset) begin
            mb_index     <= 16'd0;
            mb_col       <= 8'd0;
            mb_row       <= 16'd0;
            next_b_slice <= 1'b0;
        end else begin
            if (orig_start) begin
                mb_index <= start_index;
                mb_col   <= start_col;
                mb_row   <= start_row;
            end
            next_b_slice <= take_slice[0];
        end
    end

    // ========================================================================
    // Descriptor queue
    // ========================================================================

    wire [60:0] descriptor = {spent, start_index, start_row, start_col,
                              take_width, take_set, take_slice, take_lambda};

    reg  [1:0] write_ptr;
    reg  [1:0] read_ptr;
    reg  [2:0] fill;

    wire push = orig_start & (fill != 3'd4);
    wire pop  = desc_pop & (fill != 3'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            fill      <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            if (push & ~pop) begin
                fill <= fill + 3'd1;
            end else if (pop & ~push) begin
                fill <= fill - 3'd1;
            end
        end
    end

    wire [243:0] entries;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [60:0] entry;

            bbmd_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push & (write_ptr == i)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= descriptor;
            end

            assign entries[61*i +: 61] = entry;
        end
    endgenerate

    assign desc_valid = (fill != 3'd0);
    assign desc_data  = entries[61*read_ptr +: 61];

endmodule
