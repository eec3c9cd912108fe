#!/usr/bin/env python3
"""Drop of a supply net by layer, from the router's SPICE deck of its grid.

The deck is solved with ngspice. From the worst pin, from a typical one and
from the worst macro pin, the path that carries the most current is followed
up to the supply pins, and its drop is summed by wire layer and via layer.
"""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys
import tempfile

import numpy


def solve(deck):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "grid.sp")
        raw = os.path.join(folder, "grid.raw")
        with open(deck) as source, open(netlist, "w") as target:
            for line in source:
                if not line.upper().startswith(".SAVE"):
                    target.write(line)
        result = subprocess.run(["ngspice", "-b", "-r", raw, netlist],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(raw):
            sys.exit("ngspice failed on %s:\n%s" % (deck, result.stdout[-2000:] + result.stderr[-2000:]))
        data = open(raw, "rb").read()
    start = data.index(b"Binary:\n")
    header = data[:start].decode()
    count = int(re.search(r"No\. Variables: (\d+)", header).group(1))
    names = [line.split()[1] for line in header.split("Variables:\n")[1].strip().split("\n")]
    if len(names) != count:
        sys.exit("cannot read the variables of the solution")
    values = numpy.frombuffer(data[start + 8:start + 8 + 8 * count], dtype="<f8")
    voltage = {}
    for name, value in zip(names, values):
        match = re.fullmatch(r"v\((.*)\)", name)
        if match:
            voltage[match.group(1).lower()] = float(value)
    return voltage


def read_deck(deck):
    neighbours = collections.defaultdict(list)
    sinks = {}
    sources = set()
    owner = None
    for line in open(deck):
        if line.startswith("* Sink for "):
            owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0].replace("\\", "")
        elif line.startswith("R"):
            fields = line.split()
            first, second = fields[1].lower(), fields[2].lower()
            ohms = float(fields[3].split("=")[1])
            neighbours[first].append((second, ohms))
            neighbours[second].append((first, ohms))
        elif line.startswith("I"):
            fields = line.split()
            node = fields[2] if fields[1] == "0" else fields[1]
            sinks.setdefault(owner, []).append(node.lower())
        elif line.startswith("V"):
            sources.add(line.split()[1].lower())
    return neighbours, sinks, sources


def layer_of(node):
    return node.split("_")[1].upper()


def element(first, second):
    one, two = layer_of(first), layer_of(second)
    if one == two:
        return one
    low, high = sorted([one, two], key=lambda name: int(name[1:]))
    return "V%s %s-%s" % (low[1:], low, high)


def path_drops(node, voltage, neighbours, sources, sign):
    drops = collections.OrderedDict()
    seen = set()
    while node not in sources:
        seen.add(node)
        best = None
        for other, ohms in neighbours[node]:
            if other in seen:
                continue
            current = sign * (voltage[other] - voltage[node]) / ohms
            if best is None or current > best[0]:
                best = (current, other)
        if best is None or best[0] <= 0:
            break
        other = best[1]
        name = element(node, other)
        drops[name] = drops.get(name, 0.0) + sign * (voltage[other] - voltage[node])
        node = other
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    neighbours, sinks, sources = read_deck(arguments.deck)
    if not sinks or not sources:
        sys.exit("the deck %s has no sinks or no sources" % arguments.deck)
    voltage = solve(arguments.deck)
    ground = arguments.supply == 0.0
    sign = -1.0 if ground else 1.0
    level = 0.0 if ground else arguments.supply

    def drop(node):
        return sign * (level - voltage[node])

    missing = [node for nodes in sinks.values() for node in nodes if node not in voltage]
    if missing:
        sys.exit("%d sink nodes have no solution, first %s" % (len(missing), missing[0]))

    worst_pin = {owner: max(nodes, key=drop) for owner, nodes in sinks.items()}
    macros = [owner for owner, nodes in sinks.items() if len(nodes) > 100]
    cells = [owner for owner in sinks if owner not in macros]
    ranked = sorted(cells, key=lambda owner: drop(worst_pin[owner]))
    worst = ranked[-1]
    typical = ranked[len(ranked) // 2]
    worst_macro = max(macros, key=lambda owner: drop(worst_pin[owner]))
    cases = [("worst cell", worst), ("typical cell", typical), ("worst macro", worst_macro)]

    tables = []
    for label, owner in cases:
        node = worst_pin[owner]
        tables.append(path_drops(node, voltage, neighbours, sources, sign))

    order = sorted({name for table in tables for name in table},
                   key=lambda name: (int(re.search(r"\d+", name).group()), name.startswith("V")))
    lines = ["supply net %s, solved %d nodes" % (arguments.net, len(voltage))]
    for label, owner in cases:
        node = worst_pin[owner]
        lines.append("%-13s %7.2f mV  %s at %s" % (label, 1e3 * drop(node), owner, node))
    lines.append("")
    lines.append("%-12s %12s %12s %12s" % ("element", "worst cell", "typical cell", "worst macro"))
    for name in order:
        lines.append("%-12s %12.2f %12.2f %12.2f" % (name, *[1e3 * table.get(name, 0.0) for table in tables]))
    lines.append("%-12s %12.2f %12.2f %12.2f" % ("sum", *[1e3 * sum(table.values()) for table in tables]))
    lines.append("")
    lines.append("worst node by layer")
    by_layer = collections.defaultdict(float)
    for node in voltage:
        if node.startswith(("node_", "itermnode_")):
            by_layer[layer_of(node)] = max(by_layer[layer_of(node)], drop(node))
    for name in sorted(by_layer, key=lambda name: int(name[1:])):
        lines.append("%-4s %7.2f mV" % (name, 1e3 * by_layer[name]))
    text = "\n".join(lines) + "\n"
    open(arguments.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
