// ============================================================================
// bbmd_reset_sync.v
// Reset synchronizer, asynchronous assertion, synchronous release
// ============================================================================

module bbmd_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg rst_meta;
    reg rst_sync;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            rst_meta <= 1'b0;
            rst_sync <= 1'b0;
        end else begin
            rst_meta <= 1'b1;
            rst_sync <= rst_meta;
        end
    end

    assign rst_n_out = rst_sync;

endmodule
