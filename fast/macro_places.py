#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare the macros of a layout with those of a reference layout.")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
parser.add_argument("--reference", required=True, help="DEF of the reference layout")
parser.add_argument("--masters", default="fakeram", help="prefix of the macro masters")
args = parser.parse_args()


def macros(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    pattern = r"^\s*- (\S+) (" + re.escape(args.masters) + r"\S*) \+ (\w+) \( (-?\d+) (-?\d+) \) (\w+) ;"
    for name, master, status, x, y, orient in re.findall(pattern, components, re.M):
        found[name] = (master, status, int(x), int(y), orient)
    if not found:
        sys.exit(f"{path}: no macro whose master starts with {args.masters}")
    return found


layout = macros(args.def_file)
reference = macros(args.reference)
faults = []
for name in sorted(set(layout) | set(reference)):
    if name not in layout:
        faults.append(f"{name} is missing")
    elif name not in reference:
        faults.append(f"{name} is not in the reference")
    elif layout[name] != reference[name]:
        faults.append(f"{name} is {layout[name]}, the reference has {reference[name]}")
for fault in faults:
    print("FAIL " + fault)
print(f"macros: {len(layout)} in the layout, {len(reference)} in the reference")
print("macro places: " + ("PASS" if not faults else f"FAIL, {len(faults)} differ"))
sys.exit(1 if faults else 0)
