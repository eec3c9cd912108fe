include = "signoff/lane_aggregator_compact.limits.toml"
# release 1.5's patched copy of the RTL, bench and model, with the register path mends
design = "build/compact/src/design.json"

[vars]
layout = "build/compact/layout"

[files]
# the patched copy, synthesized as release 1.5's copy is
synth = "build/compact/synth/lane_aggregator.v"
def = "$layout/lane_aggregator.def"
gds = "$layout/lane_aggregator.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lane_aggregator_func.sdc", "constraints/reset_flag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_aggregator_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "u_core_reset.stage4*"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the core-reset flag, so the tester drives both resets straight to the registers on its own timing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, which clear the first two stages of a four-stage reset synchronizer on their own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage4*"]
modes = ["func"]
reason = "the core-reset flag: the synchronized core reset clears the first two stages of a four-stage reset synchronizer on apb_pclk"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_flag.stage4*"]
reason = "the core-reset flag, two stages on core_clk that run through the core reset, for the core's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_slice.request$*"]
reason = "four-phase request, two stages on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.acknowledge*"]
reason = "four-phase acknowledge, two stages on apb_pclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_slice.request_*"]
reason = "direction, address, data and strobes, held while the request is high and used only at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.response_*"]
reason = "read data and error, loaded with the acknowledge's rise and taken once the synchronized acknowledge is seen"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan and stitched after the first global placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the slave ignores APB4 protection, as the interface reference says"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these write data bits, which ignore writes"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# outline, fixed after the patched copy's first synthesis at 70%
[[goal]]
figure = "die_width_um"
min = 131.112
max = 131.112

[[goal]]
figure = "die_height_um"
min = 169.56
max = 169.56

[[goal]]
figure = "core_width_um"
min = 128.952
max = 128.952

[[goal]]
figure = "core_height_um"
min = 167.4
max = 167.4

# the block's own share of the specification's 2% of static drop per rail.
# The router's grid took 1.0% with seven VSS pins, and its part grows with the
# current of each pin to 1.17% with six, so the block keeps 0.83%. The drops
# of the two levels add.
[[goal]]
figure = "ir_drop_pct"
max = 0.83

# hold margin left for flat timing at the top level, which reads hold inside
# a block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010
