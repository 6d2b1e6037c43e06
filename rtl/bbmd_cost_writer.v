// ============================================================================
// bbmd_cost_writer.v
// Cost words, vector writes and cost memory reads
// ============================================================================

module bbmd_cost_writer #(
    parameter LANES = 2,
    parameter TAG_BITS = 11
) (
    input  wire                     clk,
    input  wire                     hs_reset,
    input  wire                     core_reset,
    input  wire                     scan_en,

    input  wire [LANES-1:0]         cost_valid,
    input  wire [16*LANES-1:0]      cost_satd,
    input  wire [TAG_BITS*LANES-1:0] cost_tag,

    input  wire                     vec_valid,
    input  wire                     vec_list,
    input  wire                     vec_bank,
    input  wire [5:0]               vec_index,
    input  wire [29:0]              vec_data,
    input  wire                     vec_last,
    output wire                     vec_accept,

    output wire                     shape_done,
    output wire                     shape_bank,
    output wire                     shape_b_slice,
    input  wire                     bank_release,
    input  wire                     release_bank,

    input  wire                     load_en,
    input  wire                     load_bank,
    input  wire [6:0]               load_addr,
    output wire [63:0]              load_l0_data,
    output wire [63:0]              load_l1_data,
    output wire [63:0]              load_bi_data,

    output wire                     dcost_valid,
    output wire [3:0]               dcost_block,
    output wire [15:0]              dcost,

    output wire                     cost_l0_0_ce,
    output wire                     cost_l0_0_we,
    output wire [6:0]               cost_l0_0_addr,
    output wire [63:0]              cost_l0_0_wdata,
    input  wire [63:0]              cost_l0_0_rdata,

    output wire                     cost_l0_1_ce,
    output wire                     cost_l0_1_we,
    output wire [6:0]               cost_l0_1_addr,
    output wire [63:0]              cost_l0_1_wdata,
    input  wire [63:0]              cost_l0_1_rdata,

    output wire                     cost_l1_0_ce,
    output wire                     cost_l1_0_we,
    output wire [6:0]               cost_l1_0_addr,
    output wire [63:0]              cost_l1_0_wdata,
    input  wire [63:0]              cost_l1_0_rdata,

    output wire                     cost_l1_1_ce,
    output wire                     cost_l1_1_we,
    output wire [6:0]               cost_l1_1_addr,
    output wire [63:0]              cost_l1_1_wdata,
    input  wire [63:0]              cost_l1_1_rdata,

    output wire                     cost_bi_0_ce,
    output wire                     cost_bi_0_we,
    output wire [6:0]               cost_bi_0_addr,
    output wire [63:0]              cost_bi_0_wdata,
    input  wire [63:0]              cost_bi_0_rdata,

    output wire                     cost_bi_1_ce,
    output wire                     cost_bi_1_we,
    output wire [6:0]               cost_bi_1_addr,
    output wire [63:0]              cost_bi_1_wdata,
    input  wire [63:0]              cost_bi_1_rdata
);

    assign vec_accept      = 1'b0;
    assign shape_done      = 1'b0;
    assign shape_bank      = 1'b0;
    assign shape_b_slice   = 1'b0;
    assign load_l0_data    = {64{1'b0}};
    assign load_l1_data    = {64{1'b0}};
    assign load_bi_data    = {64{1'b0}};
    assign dcost_valid     = 1'b0;
    assign dcost_block     = {4{1'b0}};
    assign dcost           = {16{1'b0}};
    assign cost_l0_0_ce    = 1'b0;
    assign cost_l0_0_we    = 1'b0;
    assign cost_l0_0_addr  = {7{1'b0}};
    assign cost_l0_0_wdata = {64{1'b0}};
    assign cost_l0_1_ce    = 1'b0;
    assign cost_l0_1_we    = 1'b0;
    assign cost_l0_1_addr  = {7{1'b0}};
    assign cost_l0_1_wdata = {64{1'b0}};
    assign cost_l1_0_ce    = 1'b0;
    assign cost_l1_0_we    = 1'b0;
    assign cost_l1_0_addr  = {7{1'b0}};
    assign cost_l1_0_wdata = {64{1'b0}};
    assign cost_l1_1_ce    = 1'b0;
    assign cost_l1_1_we    = 1'b0;
    assign cost_l1_1_addr  = {7{1'b0}};
    assign cost_l1_1_wdata = {64{1'b0}};
    assign cost_bi_0_ce    = 1'b0;
    assign cost_bi_0_we    = 1'b0;
    assign cost_bi_0_addr  = {7{1'b0}};
    assign cost_bi_0_wdata = {64{1'b0}};
    assign cost_bi_1_ce    = 1'b0;
    assign cost_bi_1_we    = 1'b0;
    assign cost_bi_1_addr  = {7{1'b0}};
    assign cost_bi_1_wdata = {64{1'b0}};

endmodule
