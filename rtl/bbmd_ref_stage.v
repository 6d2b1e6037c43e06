// ============================================================================
// bbmd_ref_stage.v
// One register stage of the reference bus
// ============================================================================

module bbmd_ref_stage #(
    parameter WIDTH = 513
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // No reset, because the bus keeps passing during a core reset.
    always @(posedge clk) begin
        q <= d;
    end

endmodule
