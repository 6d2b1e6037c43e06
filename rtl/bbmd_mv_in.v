// ============================================================================
// bbmd_mv_in.v
// Vector port, order check and vector writes
// ============================================================================

module bbmd_mv_in (
    input  wire        clk,
    input  wire        hs_reset,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire [63:0] mv_data,
    input  wire        mv_valid,
    output reg         mv_ready,

    input  wire        bank_release,
    input  wire        release_bank,
    output reg         status_mv_order,

    output wire        vec_valid,
    output wire        vec_list,
    output wire        vec_bank,
    output wire [5:0]  vec_index,
    output wire [29:0] vec_data,
    output wire        vec_last,
    input  wire        vec_accept
);

    localparam       DEPTH       = 4;
    localparam [3:0] DEPTH_COUNT = DEPTH;

    integer i;
    genvar  entry;

    // ========================================================================
    // Port register
    // ========================================================================

    wire port_clk;

    bbmd_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (mv_ready),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    reg [63:0] port_data;
    reg        port_valid;
    reg        port_taken;

    always @(posedge port_clk) begin
        port_data <= mv_data;
    end

    always @(posedge clk) begin
        port_valid <= mv_valid;
    end

    always @(posedge clk) begin
        if (hs_reset) begin
            port_taken <= 1'b0;
        end else begin
            port_taken <= mv_ready;
        end
    end

    // ========================================================================
    // Field check
    // ========================================================================

    wire        beat;
    wire [2:0]  beat_shape;
    wire [3:0]  beat_part;
    wire        beat_parity;
    wire        beat_last;
    wire [23:0] beat_reserved;

    assign beat          = port_valid & port_taken;
    assign beat_shape    = port_data[33:31];
    assign beat_part     = port_data[37:34];
    assign beat_parity   = port_data[38];
    assign beat_last     = port_data[39];
    assign beat_reserved = port_data[63:40];

    // Vector number: partitions of shapes 0 to 6 counted in order
    reg [5:0] base;
    reg [4:0] parts;

    always @(*) begin
        case (beat_shape)
            3'd0:    begin base = 6'd0;  parts = 5'd1;  end
            3'd1:    begin base = 6'd1;  parts = 5'd2;  end
            3'd2:    begin base = 6'd3;  parts = 5'd2;  end
            3'd3:    begin base = 6'd5;  parts = 5'd4;  end
            3'd4:    begin base = 6'd9;  parts = 5'd8;  end
            3'd5:    begin base = 6'd17; parts = 5'd8;  end
            3'd6:    begin base = 6'd25; parts = 5'd16; end
            default: begin base = 6'd0;  parts = 5'd0;  end
        endcase
    end

    reg expected_parity;

    wire accept;

    // Shape code 7 and a partition past the shape's count have no vector
    // word, so they are treated as reserved values.
    assign accept = beat &
                    (beat_parity == expected_parity) &
                    (beat_reserved == 24'd0) &
                    ({1'b0, beat_part} < parts);

    always @(posedge clk) begin
        if (core_reset) begin
            expected_parity <= 1'b0;
            status_mv_order <= 1'b0;
        end else begin
            status_mv_order <= beat & ~accept;
            if (accept & beat_last) begin
                expected_parity <= ~expected_parity;
            end
        end
    end

    // ========================================================================
    // Vector queue
    // ========================================================================

    reg [1:0] queue_read;
    reg [1:0] queue_write;
    reg [2:0] queue_count;

    wire [38:0] queue_entry [0:DEPTH-1];
    wire [38:0] push_entry;

    assign push_entry = {beat_last, beat_parity, port_data[30], base + {2'd0, beat_part}, port_data[29:0]};

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_queue
            wire entry_clk;

            bbmd_clock_gate u_queue_gate (
                .clk       (clk),
                .enable    (accept & (queue_write == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [38:0] entry_q;

            always @(posedge entry_clk) begin
                entry_q <= push_entry;
            end

            assign queue_entry[entry] = entry_q;
        end
    endgenerate

    wire [38:0] head;

    assign head      = queue_entry[queue_read];
    assign vec_last  = head[38];
    assign vec_bank  = head[37];
    assign vec_list  = head[36];
    assign vec_index = head[35:30];
    assign vec_data  = head[29:0];

    // ========================================================================
    // Bank ownership
    // ========================================================================

    // A bank holds the vectors of one macroblock from its last vector until
    // the decision releases it, so the next macroblock of that parity waits.
    reg [1:0] bank_busy;

    assign vec_valid = (queue_count != 3'd0) & ~bank_busy[vec_bank];

    always @(posedge clk) begin
        if (core_reset) begin
            bank_busy <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (vec_accept & vec_last & (vec_bank == i[0])) begin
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
            if (accept) begin
                queue_write <= queue_write + 2'd1;
            end
            if (vec_accept) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, accept} - {2'd0, vec_accept};
        end
    end

    // ========================================================================
    // Ready
    // ========================================================================

    // Two vectors can still arrive after this decision: the one on the next
    // edge and the one that the new value admits.
    wire [2:0] count_next;

    assign count_next = queue_count + {2'd0, accept} - {2'd0, vec_accept};

    always @(posedge clk) begin
        if (hs_reset) begin
            mv_ready <= 1'b0;
        end else begin
            mv_ready <= ({1'b0, count_next} + {3'd0, mv_ready} + 4'd1) <= DEPTH_COUNT;
        end
    end

endmodule
