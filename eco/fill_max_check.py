#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import is_output, read_netlist  # noqa: E402

FIELDS = 3
FIELD_BITS = 10

parser = argparse.ArgumentParser(
    description="Check that every FILL_MAX flop of a layout netlist is a scan flop on a chain, behind its lane's clock gate.")
parser.add_argument("netlist", help="netlist of the layout")
parser.add_argument("chains", help="chain report of the layout")
args = parser.parse_args()

cells, ports = read_netlist(args.netlist)
drivers = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if net and is_output(master, pin):
            drivers[net] = (name, pin)

chained = set()
with open(args.chains) as stream:
    for line in stream:
        if line.startswith("  "):
            chained.add(line.strip().replace("\\", ""))

scan_enable_nets = {pins.get("SE") for name, (master, pins) in cells.items()
                    if master.startswith("SDF") and ".field[" not in name}
faults = []

# gates
gates = {}
for field in range(FIELDS):
    name = f"u_control_registers.g_fill[{field}].u_clock_gate.u_icg"
    if name not in cells or not cells[name][0].startswith("ICG"):
        faults.append(f"gate of field {field}: {name} is missing")
        continue
    master, pins = cells[name]
    gates[field] = pins["GCLK"]
    source = drivers.get(pins["CLK"], ("", ""))[0]
    if not source or cells[source][0].startswith("ICG"):
        faults.append(f"gate of field {field}: its clock {pins['CLK']} does not come from the clock tree")
    if pins.get("SE") not in scan_enable_nets:
        faults.append(f"gate of field {field}: test enable on {pins.get('SE')}, not on a scan enable leaf")

# flops
flops = {}
for name, (master, pins) in cells.items():
    match = re.fullmatch(r"u_control_registers\.g_fill\[(\d)\]\.field\[(\d+)\]\$\w+", name)
    if match:
        flops[int(match.group(1)) * FIELD_BITS + int(match.group(2))] = (name, master, pins)
for bit in range(FIELDS * FIELD_BITS):
    if bit not in flops:
        faults.append(f"bit {bit}: no register")
        continue
    name, master, pins = flops[bit]
    field = bit // FIELD_BITS
    if not master.startswith("SDF"):
        faults.append(f"{name}: {master} is not a scan flop")
        continue
    if field in gates and pins.get("CLK") != gates[field]:
        faults.append(f"{name}: clock {pins.get('CLK')} is not the gated clock of field {field}")
    if pins.get("SE") not in scan_enable_nets:
        faults.append(f"{name}: scan enable on {pins.get('SE')}, not on a scan enable leaf")
    if name not in chained:
        faults.append(f"{name}: on no chain of {args.chains}")
    source = drivers.get(pins.get("SI"), ("", ""))[0]
    if not (source and cells[source][0].startswith("SDF")) and pins.get("SI") not in ports:
        faults.append(f"{name}: scan input {pins.get('SI')} comes from no scan flop or scan input")

for fault in faults:
    print(f"FAIL {fault}")
print(f"fill max: {len(flops)} flops, {len(gates)} gates, {len(faults)} faults")
print("fill max: " + ("PASS" if not faults and len(flops) == FIELDS * FIELD_BITS else "FAIL"))
sys.exit(1 if faults else 0)
