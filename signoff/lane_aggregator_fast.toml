include = "signoff/lane_aggregator_fast.limits.toml"
# release 1.2's patched copy of the RTL, bench and model, with core_clk at 0.800 ns
design = "build/fast/design.json"

[vars]
layout = "build/fast/final"

[files]
synth = "build/fast/synthesis/lane_aggregator.v"
def = "$layout/lane_aggregator.def"
gds = "$layout/lane_aggregator.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lane_aggregator_fast_func.sdc"]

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

# outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 146.286
max = 146.286

[[goal]]
figure = "die_height_um"
min = 189.54
max = 189.54

[[goal]]
figure = "core_width_um"
min = 144.126
max = 144.126

[[goal]]
figure = "core_height_um"
min = 187.38
max = 187.38

# the block's own share of the specification's 2% of static drop per rail.
# The router's grid takes 1.0% at release 1.2's 111 mA a rail, and 1.18% at
# the grade's 130 mA, since either grade drops into the same grid and its drop
# scales with the current. The drops of the two levels add.
[[goal]]
figure = "ir_drop_pct"
max = 0.82

# hold margin left for flat timing at the top level, which reads hold inside
# a block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# the grade takes release 1.2's place in the router, so it keeps release
# 1.2's ports, pin shapes, pin order and outline, against release 1.2's final
# layout, which make rebuilds as build/eco/layout
[frozen]
start = "build/eco/layout/lane_aggregator.def"
keep = ["ports", "pins", "pin_order", "outline"]
