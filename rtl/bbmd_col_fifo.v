// ============================================================================
// bbmd_col_fifo.v
// Colocated port register and 256-entry record buffer
// ============================================================================

module bbmd_col_fifo (
    input  wire         clk,
    input  wire         hs_reset,
    input  wire         core_reset,

    input  wire [135:0] col_data,
    input  wire         col_valid,
    output reg          col_ready,

    input  wire         rec_request,
    output reg          rec_valid,
    output wire [135:0] rec_data,

    output wire         mem_ce,
    output wire         mem_we,
    output wire [7:0]   mem_addr,
    output wire [135:0] mem_wdata,
    input  wire [135:0] mem_rdata
);

    // ========================================================================
    // Port registers
    // ========================================================================

    // ready_seen is the col_ready that the sender saw in the same cycle, so
    // a transfer is recognised without logic in front of the port flops.
    reg [135:0] data_q;
    reg         valid_q;
    reg         ready_seen;

    always @(posedge clk) begin
        data_q     <= col_data;
        valid_q    <= col_valid;
        ready_seen <= col_ready;
    end

    wire accepted = valid_q & ready_seen;

    // ========================================================================
    // Buffer pointers
    // ========================================================================

    reg  [7:0] write_ptr;
    reg  [7:0] read_ptr;
    reg  [8:0] stored;
    reg        waiting;

    // The write of an accepted record goes first. A read that meets it
    // waits one cycle.
    wire read_issue = waiting & (stored != 9'd0) & ~accepted;

    wire [8:0] stored_next = stored + {8'd0, accepted} - {8'd0, read_issue};

    always @(posedge clk) begin
        if (core_reset) begin
            write_ptr <= 8'd0;
            read_ptr  <= 8'd0;
            stored    <= 9'd0;
            waiting   <= 1'b0;
            rec_valid <= 1'b0;
        end else begin
            if (accepted) begin
                write_ptr <= write_ptr + 8'd1;
            end
            if (read_issue) begin
                read_ptr <= read_ptr + 8'd1;
            end
            stored <= stored_next;

            if (rec_request) begin
                waiting <= 1'b1;
            end else if (read_issue) begin
                waiting <= 1'b0;
            end
            rec_valid <= read_issue;
        end
    end

    // ========================================================================
    // Ready
    // ========================================================================

    // A transfer may be taking place at this edge and is seen only a cycle
    // later, so it is counted as if it did.
    wire [9:0] committed = {1'b0, stored_next} + {9'd0, col_ready};

    always @(posedge clk) begin
        if (hs_reset) begin
            col_ready <= 1'b0;
        end else begin
            col_ready <= (committed < 10'd256);
        end
    end

    // ========================================================================
    // Memories
    // ========================================================================

    assign mem_ce    = accepted | read_issue;
    assign mem_we    = accepted;
    assign mem_addr  = accepted ? write_ptr : read_ptr;
    assign mem_wdata = data_q;
    assign rec_data  = mem_rdata;

endmodule
