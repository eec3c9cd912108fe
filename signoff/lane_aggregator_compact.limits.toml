kind = "block"
kit = "asap7"

# planned at about 50,000 cells, corrected at the first synthesis to about
# 32,000 as placed with the crossbar at its full width of 3; held at twice that
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 4 mW a 64-bit macro at one access per cycle, of which liberty gives 2.99
# the 32-bit macro's liberty figure is already above its 2.5 mW
[power.macro_mw]
fakeram_256x64 = 1.01

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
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

# the crossbar takes one row a cycle at its width of 3 (3 x 136 Gbps)
[[goal]]
figure = "bench_drain_gbps"
min = 400.0

# the compact derivative: 70% starting utilization at about 1.3:1, taller than wide
[[goal]]
figure = "die_area_um2"
max = 22400.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.25
max = 1.35
