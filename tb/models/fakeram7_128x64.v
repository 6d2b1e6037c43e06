// ============================================================================
// fakeram7_128x64.v
// Behavioural model of the kit macro fakeram7_128x64
// ============================================================================

// A write stores wd_in as it is, and rd_out returns the old word of that
// address in the same access. rd_out keeps its value while ce_in is low.

module fakeram7_128x64 (
    output reg  [63:0]    rd_out,
    input  wire [6:0]     addr_in,
    input  wire           we_in,
    input  wire [63:0]    wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    reg [63:0] mem [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

    always @(posedge clk) begin
        if (ce_in & we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

endmodule
