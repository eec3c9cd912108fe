include = "signoff/lane_aggregator_eco.limits.toml"
# the patched copy of the RTL, bench and model that the ECO build makes
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/layout"

[files]
# the patched RTL resynthesised with the release's script
synth = "build/eco/synth/lane_aggregator.v"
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

# the ECO on the release 1.1 layout, which make rebuilds as build/layout
[frozen]
start = "build/layout/lane_aggregator.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # clock tree: the three new clock gates and the 30 field flip-flops below them
  "u_control_registers.g_fill*",
  # placement: the 216 gates of the old read multiplexer and read error
  # decode, which the new cones left without a load and the ECO removed, as
  # its report (cells removed) lists them
  "_31468_", "_31472_", "_31473_", "_31474_", "_31475_", "_31478_", "_31479_", "_31480_",
  "_31481_", "_31482_", "_31483_", "_31484_", "_31485_", "_31486_", "_31487_", "_31488_",
  "_31489_", "_31490_", "_31491_", "_31492_", "_31493_", "_31495_", "_31497_", "_31498_",
  "_31499_", "_31500_", "_31501_", "_31502_", "_31503_", "_31504_", "_31505_", "_31506_",
  "_31507_", "_31508_", "_31509_", "_31510_", "_31511_", "_31512_", "_31513_", "_31514_",
  "_31515_", "_31516_", "_31517_", "_31518_", "_31519_", "_31520_", "_31521_", "_31522_",
  "_31523_", "_31524_", "_31525_", "_31526_", "_31527_", "_31528_", "_31529_", "_31530_",
  "_31531_", "_31532_", "_31533_", "_31534_", "_31535_", "_31536_", "_31537_", "_31538_",
  "_31539_", "_31540_", "_31541_", "_31542_", "_31543_", "_31544_", "_31545_", "_31546_",
  "_31547_", "_31548_", "_31549_", "_31550_", "_31551_", "_31552_", "_31553_", "_31554_",
  "_31555_", "_31556_", "_31557_", "_31558_", "_31559_", "_31560_", "_31561_", "_31562_",
  "_31563_", "_31564_", "_31565_", "_31566_", "_31567_", "_31568_", "_31569_", "_31570_",
  "_31571_", "_31572_", "_31573_", "_31574_", "_31575_", "_31576_", "_31577_", "_31578_",
  "_31579_", "_31580_", "_31581_", "_31582_", "_31583_", "_31584_", "_31585_", "_31586_",
  "_31587_", "_31588_", "_31589_", "_31590_", "_31591_", "_31592_", "_31593_", "_31594_",
  "_31595_", "_31596_", "_31597_", "_31598_", "_31599_", "_31600_", "_31601_", "_31602_",
  "_31603_", "_31604_", "_31605_", "_31606_", "_31607_", "_31608_", "_31609_", "_31610_",
  "_31611_", "_31612_", "_31613_", "_31614_", "_31615_", "_31616_", "_31617_", "_31618_",
  "_31619_", "_31620_", "_31621_", "_31622_", "_31623_", "_31624_", "_31625_", "_31626_",
  "_31627_", "_31628_", "_31629_", "_31630_", "_31631_", "_31632_", "_31633_", "_31634_",
  "_31635_", "_31636_", "_31637_", "_31638_", "_31639_", "_31640_", "_31641_", "_31642_",
  "_31643_", "_31644_", "_31645_", "_31646_", "_31647_", "_31648_", "_31649_", "_31650_",
  "_31651_", "_31652_", "_31653_", "_31654_", "_31655_", "_31656_", "_31657_", "_31658_",
  "_31659_", "_31660_", "_31661_", "_31662_", "_31663_", "_31665_", "_31666_", "_31667_",
  "_31668_", "_31669_", "_31670_", "_31671_", "_31672_", "_31674_", "_31675_", "_31676_",
  "_31678_", "_31680_", "_31682_", "_31684_", "_31686_", "_31688_", "_46831_", "_46832_",
  "_46833_", "rebuffer1635", "rebuffer1678", "rebuffer1693", "rebuffer1763", "rebuffer1877",
  "rebuffer1878", "rebuffer713"
]
reason = "the FILL_MAX ECO adds three clock gates and 30 flip-flops to the core clock tree, and removes the gates of the read data and read error cones that it replaced"

# the ECO's own targets, at twice the estimates of the FILL_MAX change plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1160

[[goal]]
figure = "cells_removed"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 2000
