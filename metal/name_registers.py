#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a layout's netlist with each used spare flop named as the register of the RTL that it holds.")
parser.add_argument("--report", required=True, help="the change's report, with the spares used")
parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL, for the registers' names")
parser.add_argument("netlist", help="the layout's netlist")
parser.add_argument("copy", help="the copy to write")
args = parser.parse_args()

# lost_n_LANE is the flop of lock_lost[LANE]
flops = {}
for line in open(args.report):
    match = re.match(r"^  lost_n_(\d) +(spare_g\d+_flop_\d+) ", line)
    if match:
        flops[int(match.group(1))] = match.group(2)
if sorted(flops) != [0, 1, 2]:
    sys.exit(f"{args.report}: the flops of lanes 0 to 2 are not all named")

synth = open(args.synth).read()
text = open(args.netlist).read()
for lane, flop in sorted(flops.items()):
    names = re.findall(r"\\(u_control_registers\.lock_lost\[" + str(lane) + r"\]\$\S*)", synth)
    if len(set(names)) != 1:
        sys.exit(f"{args.synth}: {len(set(names))} registers for lock_lost[{lane}]")
    pattern = r"(?m)^(\s*SDFHx1_ASAP7_75t_L\s+)" + flop + r"(\s+\()"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"{args.netlist}: {flop} is not one SDFHx1 instance")
    text = re.sub(pattern, lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), text)
    print(f"{flop} named {names[0]}")
open(args.copy, "w").write(text)
