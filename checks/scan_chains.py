#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8

parser = argparse.ArgumentParser(
    description="Write the chain lengths and inversions of a stitched netlist as a package for the scan shift bench.")
parser.add_argument("report", help="chain report of the stitch step")
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("package", help="package to write")
args = parser.parse_args()


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# chains as the stitch step ordered them
chains = {}
current = None
with open(args.report) as stream:
    for number, line in enumerate(stream, 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line.strip())
        if header:
            index = int(header.group(1))
            if index in chains:
                sys.exit(f"{args.report}:{number}: chain {index} is listed twice")
            current = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None:
            current["members"].append(plain(line))
        else:
            sys.exit(f"{args.report}:{number}: line not understood: {line.rstrip()}")

if sorted(chains) != list(range(CHAIN_COUNT)):
    sys.exit(f"{args.report}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
for index, chain in sorted(chains.items()):
    if chain["length"] != len(chain["members"]) or chain["length"] < 1:
        sys.exit(f"{args.report}: chain {index} gives length {chain['length']} "
                 f"but lists {len(chain['members'])} flops")

# cell of every instance in the netlist
masters = {}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
with open(args.netlist) as stream:
    for line in stream:
        found = instance.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters[plain(found.group(2))] = found.group(1)

# ASAP7 scan flops have QN only, so each stage inverts
lines = ["package scan_chains_pkg;", "",
         f"  localparam int CHAIN_COUNT = {CHAIN_COUNT};"]
lengths = []
inverted = []
for index in range(CHAIN_COUNT):
    chain = chains[index]
    inverting = 0
    for member in chain["members"]:
        master = masters.get(member)
        if master is None:
            sys.exit(f"chain {index}: {member} is not in {args.netlist}")
        if not re.match(r"SDF[HL]x\d_ASAP7_75t_", master):
            sys.exit(f"chain {index}: {member} is a {master}, not a scan flop")
        inverting += 1
    lengths.append(str(chain["length"]))
    inverted.append(str(inverting % 2))
    print(f"chain {index}: {chain['clock']}, {chain['length']} flops, "
          f"{'inverting' if inverting % 2 else 'not inverting'}")

lines += [f"  localparam int LENGTH [CHAIN_COUNT] = '{{{', '.join(lengths)}}};",
          f"  localparam bit INVERTED [CHAIN_COUNT] = '{{{', '.join(inverted)}}};",
          "", "endpackage"]
with open(args.package, "w") as stream:
    stream.write("\n".join(lines) + "\n")
