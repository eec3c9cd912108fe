include = "signoff/lane_aggregator_metal.limits.toml"
# release 1.5's patched copy of the RTL, bench and model
design = "build/metal/src/design.json"

[vars]
layout = "build/metal/layout"

[files]
# the patched copy, synthesized as release 1.2's copy is
synth = "build/metal/synth/lane_aggregator.v"
def = "$layout/lane_aggregator.def"
gds = "$layout/lane_aggregator.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lane_aggregator_func.sdc"]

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

# the block's own share of the specification's 2% of static drop per rail:
# the router's grid, from its bumps to the block's M9 pins, takes the other
# 1.0%, because the drops of the two levels add
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# hold margin left for flat timing at the top level, which reads hold inside
# a block 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# LOCK_LOST on release 1.4's layout, which make rebuilds as build/spare/layout.
# The change is functional, so logic is not kept: the equivalence check with
# the patched copy's synthesized netlist stands in for it.
[frozen]
start = "build/spare/layout/lane_aggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# the change's own targets, at twice the estimate of the lock loss change plan
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240
