kind = "block"
kit = "asap7"

# planned at about 50,000 cells, corrected at the first synthesis to about
# 32,000 as placed with the crossbar at its full width of 3; held at twice that
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 4 mW a 64-bit macro at one access per cycle at 1.0625 GHz is 4.68 mW at
# 1.25 GHz, with liberty's 0.13 mW of leakage left unscaled, of which liberty
# gives 3.49; the 32-bit macro's liberty figure stays above its 2.5 mW scaled
# the same way
[power.macro_mw]
fakeram_256x64 = 1.19

# clocks
# speed grade of 1.25 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# lane inputs, west
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# output rows, east
[[timing.port]]
name = ["row_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# register port and status, south
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# tester during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the workload run
[[goal]]
figure = "bench_row_gbps"
min = 120.0

# the crossbar takes one row a cycle at its width of 3 (3 x 128 bits at 1.25 GHz)
[[goal]]
figure = "bench_drain_gbps"
min = 470.0

# the same outline as the 1.0625 GHz grade, so that either drops into the router
[[goal]]
figure = "die_area_um2"
min = 27700.0
max = 27728.0
