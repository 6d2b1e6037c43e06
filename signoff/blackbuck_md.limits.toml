# Blackbuck-MD sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 2                    # static drop per supply net

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 grid

[power]
macro_mw.fakeram7_64x256 = 2.0     # estimates per macro
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_256x34 = 1.2

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets in functional mode

[[timing.port]]
name = ["pred_*", "mv_*", "dreq_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock drivers

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port, and every port in shift mode

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, cycles per macroblock in the sustained workload

[[goal]]
figure = "bench_mb_cycles"
max = 256

# Outline at the RTL freeze: 332.64 x 166.32 um, twice as wide as tall,
# 52% utilization of the core by cells, taps and macros after placement

[[goal]]
figure = "die_area_um2"
min = 55300
max = 55350
