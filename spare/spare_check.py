#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare cell plan.")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--chains", required=True, help="scan chain report")
parser.add_argument("--reach", required=True, help="the spare stage's reach of each register")
parser.add_argument("--used", help="report of a change in metal that lists the spares it used")
parser.add_argument("--before-tree", action="store_true",
                    help="the spares went in before the clock tree, which the tree builder then buffered")
args = parser.parse_args()

# the plan's sets, by kind and master
CLUSTER = {"INVx2": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 2,
           "SDFHx1": 1, "ICGx1": 1, "TIELOx1": 1, "TIEHIx1": 1}
GROUP = {"ICGx4": 1, "SDFHx1": 12, "NAND2x1": 12, "AOI22x1": 12, "TIELOx1": 3, "TIEHIx1": 1}
GROUP_COUNT = 3
OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
LVT = "_ASAP7_75t_L"
CLOCK_PORT = "core_clk"
TREE_CELL = r"(BUF|INV|HB)"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# spares that a change in metal took, from its report's "spares used" lines
used = set()
if args.used:
    section = False
    for line in open(args.used):
        if line.startswith("spares used:"):
            section = True
            continue
        if section and not line.startswith("  "):
            break
        if section:
            fields = line.split()
            if len(fields) < 3 or not fields[1].startswith("spare_"):
                sys.exit(f"{args.used}: line not understood: {line.strip()}")
            used.add(fields[1])
    if not used:
        sys.exit(f"{args.used} lists no spare used")


# netlist: instances with their pins
text = open(args.netlist).read()
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body):
        pins[pin] = plain(net) if net else None
    instances[plain(name)] = (master, pins)
loads = collections.defaultdict(list)
drivers = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if net:
            (drivers if pin in OUTPUTS else loads)[net].append((name, pin))

# layout: lower left corner of every placed cell
def_text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
places = {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", components, re.M):
    places[plain(name)] = (int(x) / units, int(y) / units)

# sets
sets = collections.defaultdict(list)
for name in instances:
    if name.startswith("spare_"):
        match = re.match(r"(spare_[cg]\d+)_[a-z0-9]+(_\d+)?$", name)
        if not match:
            fail(f"{name}: not a cell of a cluster or group")
            continue
        sets[match.group(1)].append(name)
clusters = sorted(prefix for prefix in sets if prefix.startswith("spare_c"))
groups = sorted(prefix for prefix in sets if prefix.startswith("spare_g"))
if not clusters:
    fail("no spare cluster in the netlist")
if len(groups) != GROUP_COUNT:
    fail(f"{len(groups)} flop groups, the plan has {GROUP_COUNT}")

# count by type
for prefix in clusters + groups:
    expected = CLUSTER if prefix in clusters else GROUP
    found = collections.Counter()
    for name in sets[prefix]:
        master = instances[name][0]
        if not master.endswith(LVT):
            fail(f"{name}: {master} is not LVT")
        found[master.replace(LVT, "")] += 1
    if dict(found) != expected:
        fail(f"{prefix}: cells {dict(sorted(found.items()))}, the plan has {dict(sorted(expected.items()))}")


# ties, open outputs and clocks
def driver_of(net):
    found = drivers.get(net, [])
    return found[0] if len(found) == 1 else None


# before the tree: a net's way back to its root through the tree's buffers
# and inverters, and with gates also through the release's clock gates
def clock_root(net, gates):
    for _ in range(64):
        if not drivers.get(net):
            return net, None
        source = driver_of(net)
        if not source:
            return None, None
        name, pin = source
        master = instances[name][0]
        if re.match(TREE_CELL, master) and not name.startswith("spare_"):
            net = instances[name][1].get("A")
        elif gates and master.startswith("ICG") and pin == "GCLK" and not name.startswith("spare_"):
            net = instances[name][1].get("CLK")
        else:
            return None, source
        if not net:
            return None, None
    return None, None


# before the tree: the clock pins below a net through buffers and inverters
def clock_sinks(net):
    found = set()
    for load, load_pin in loads.get(net, []):
        master, pins = instances[load]
        if re.match(TREE_CELL, master) and load_pin == "A" and not load.startswith("spare_"):
            found |= clock_sinks(pins.get("Y") or "")
        else:
            found.add((load, load_pin))
    return found


clock_input = re.search(r"^\s*input\s+" + CLOCK_PORT + r"\s*;", text, re.M) is not None
if args.before_tree and not clock_input:
    fail(f"the netlist has no input {CLOCK_PORT}")


for prefix in clusters + groups:
    members = set(sets[prefix])
    for name in sorted(members):
        master, pins = instances[name]
        kind = master.replace(LVT, "")
        for pin, net in sorted(pins.items()):
            where = f"{name}/{pin}"
            if name in used and pin != "CLK":
                continue
            if kind.startswith("TIE"):
                if pin in OUTPUTS and net and any(load[0] not in members for load in loads[net]):
                    fail(f"{where} ties {net}, which reaches cells outside {prefix}")
                continue
            if pin in OUTPUTS:
                if kind == "ICGx4" and pin == "GCLK":
                    if args.before_tree:
                        flops = clock_sinks(net) if net else set()
                    else:
                        flops = {load for load in loads.get(net, [])}
                    wanted = {(flop, "CLK") for flop in members if instances[flop][0].startswith("SDFH")}
                    if flops != wanted:
                        fail(f"{where} clocks {sorted(flops)[:3]}, not exactly the group's flops")
                elif net and loads.get(net):
                    fail(f"{where} drives {net}, but spare outputs are open")
                continue
            if pin == "CLK" and args.before_tree:
                if kind == "SDFHx1" and prefix in groups:
                    source = clock_root(net, False)[1] if net else None
                    if not source or source[0] not in members or source[1] != "GCLK":
                        fail(f"{where} is on {net}, which no clock buffer or inverter links to the group's gate")
                elif (clock_root(net, True)[0] if net else None) != CLOCK_PORT or not driver_of(net):
                    fail(f"{where} is on {net}, which the {CLOCK_PORT} tree does not drive")
                continue
            if pin == "CLK":
                source = driver_of(net) if net else None
                if kind == "SDFHx1" and prefix in groups:
                    if not source or source[0] not in members or source[1] != "GCLK":
                        fail(f"{where} is not clocked by the group's gate")
                elif not source or not instances[source[0]][0].startswith("BUF") or source[0].startswith("spare_"):
                    fail(f"{where} is on {net}, which no clock buffer drives")
                else:
                    for load, load_pin in loads[net]:
                        if load_pin != "CLK" or not re.match(r"(SDF|DFF|ICG)", instances[load][0]):
                            fail(f"{where} is on {net}, which is not a leaf: {load}/{load_pin}")
                            break
                continue
            source = driver_of(net) if net else None
            tie = "TIEHIx1" if (kind == "ICGx4" and pin == "ENA") else "TIELOx1"
            if not source or source[0] not in members or instances[source[0]][0] != tie + LVT:
                fail(f"{where} is on {net}, not on a {tie} of {prefix}")

# scan chains
chained = [line.strip() for line in open(args.chains) if line.startswith("  ") and "spare_" in line]
for name in chained:
    if name not in used:
        fail(f"{name} is on a scan chain")
for name in sorted(used):
    if name not in instances:
        fail(f"{name}, listed as used, is not in the netlist")
    elif instances[name][0].startswith("SDFH") and name not in chained:
        fail(f"{name} is used but on no scan chain")


# reach, from each cluster's mean place
def center(members):
    points = [places[name] for name in members]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


centers = {prefix: center(sets[prefix]) for prefix in clusters if all(name in places for name in sets[prefix])}
if len(centers) != len(clusters):
    fail("a spare cell has no place in the DEF")
farthest = {}
over = 0
registers = 0
region_of_cluster = {}
for line in open(args.reach):
    fields = line.split()
    if len(fields) != 4:
        sys.exit(f"{args.reach}: line not understood: {line.strip()}")
    name, region, slack, reach = fields
    name = plain(name)
    if name not in places:
        fail(f"{name} of the reach file is not in the DEF")
        continue
    registers += 1
    x, y = places[name]
    gap, nearest = min((abs(x - cx) + abs(y - cy), prefix) for prefix, (cx, cy) in centers.items())
    if region not in farthest or float(reach) - gap < farthest[region][2] - farthest[region][0]:
        farthest[region] = (gap, name, float(reach))
    if gap > float(reach):
        over += 1
        if over <= 10:
            fail(f"{name} ({region}, {float(slack):.1f} ps) is {gap:.1f} um from {nearest}, over its reach of {reach} um")
if registers == 0:
    fail(f"{args.reach} lists no register")
if over > 10:
    fail(f"{over} registers in all are beyond their reach")

# regions: the unit of each cluster's nearest register
units = {}
for name, (master, pins) in instances.items():
    if re.match(r"(SDF|DFF|ASYNC)", master) and not name.startswith("spare_") and name in places:
        match = re.match(r"(g_lane\[\d\]\.u_\w+|u_\w+)\.", name)
        units[name] = match.group(1) if match else "top"
for prefix in clusters + groups:
    cx, cy = center(sets[prefix])
    region_of_cluster[prefix] = min((abs(places[name][0] - cx) + abs(places[name][1] - cy), unit)
                                   for name, unit in units.items())[1]

# report
print(f"spare cells: {sum(len(sets[prefix]) for prefix in clusters + groups)} in {len(clusters)} clusters "
      f"and {len(groups)} flop groups")
totals = collections.Counter(instances[name][0] for prefix in clusters + groups for name in sets[prefix])
for master, count in sorted(totals.items()):
    print(f"  {master:26s} {count:5d}")
by_region = collections.defaultdict(list)
for prefix, unit in region_of_cluster.items():
    by_region[unit].append(prefix)
print("sets by the unit of their nearest register:")
for unit in sorted(by_region):
    print(f"  {unit:28s} {len(by_region[unit]):3d}  {' '.join(sorted(by_region[unit]))}")
for region, (gap, name, reach) in sorted(farthest.items()):
    print(f"least margin, {region}: {name}, {gap:.1f} um from its nearest cluster, reach {reach:.1f} um")
if used:
    print(f"spares used: {len(used)}, left by type:")
    left = collections.Counter(instances[name][0] for prefix in clusters + groups for name in sets[prefix]
                               if name not in used and not instances[name][0].startswith("TIE"))
    for master, count in sorted(left.items()):
        print(f"  {master:26s} {count:5d}")
print("spare check: " + ("PASS" if not failures else f"FAIL, {len(failures)} faults"))
sys.exit(1 if failures else 0)
