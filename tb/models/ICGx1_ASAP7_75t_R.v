// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioural model of the kit clock-gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // Latch transparent while the clock is low
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
