// ============================================================================
// bbmd_sync.v
// Two-flop synchronizer of one bit
// ============================================================================

module bbmd_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // The flow finds the first stage by the name sync_meta and keeps it off
    // the end of a scan chain.
    reg sync_meta;
    reg sync_out;

    always @(posedge clk) begin
        sync_meta <= d;
        sync_out  <= sync_meta;
    end

    assign q = sync_out;

endmodule
