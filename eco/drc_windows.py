#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

WINDOW_UM = 10.0

parser = argparse.ArgumentParser(
    description="Count the 10 um windows that the ECO touched and those that the DRC runs drew.")
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--report", required=True, help="the ECO's report, with the nets routed again")
parser.add_argument("drc_dirs", nargs="+", help="drc folders of sign-off runs, whose window files show the draw")
args = parser.parse_args()


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        nets[name] = block
    return units, die, cells, nets


def window(x, y):
    return (int(x // WINDOW_UM), int(y // WINDOW_UM))


def wire_windows(block, units):
    found = set()
    for line in block.splitlines():
        line = line.strip()
        if not (line.startswith("+ ROUTED") or line.startswith("NEW")):
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line.split("RECT")[0]):
            previous = points[-1] if points else (None, None)
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            for column in range(int(min(x0, x1) // WINDOW_UM), int(max(x0, x1) // WINDOW_UM) + 1):
                for row in range(int(min(y0, y1) // WINDOW_UM), int(max(y0, y1) // WINDOW_UM) + 1):
                    found.add((column, row))
    return found


units, die, start_cells, _ = read_def(args.start)
_, _, eco_cells, eco_nets = read_def(args.eco)
columns = int(-(-die[2] // WINDOW_UM))
rows = int(-(-die[3] // WINDOW_UM))

# windows that the ECO touched: its cells, and every net whose wires differ
# from the start layout's, which counts the neighbours that the router moved
# as well as the nets that the ECO routed again
report = open(args.report).read()
match = re.search(r"^nets routed again: (\d+)\n((?:  \S+\n)*)", report, re.M)
if not match:
    sys.exit(f"{args.report}: no list of nets routed again")
routed_again = match.group(2).split()
if len(routed_again) != int(match.group(1)):
    sys.exit(f"{args.report}: {match.group(1)} nets announced, {len(routed_again)} listed")
_, _, _, start_nets = read_def(args.start)


def wiring(block):
    return [line for line in block.splitlines() if line.strip().startswith(("+ ROUTED", "NEW"))]


rerouted = [name for name, block in eco_nets.items()
            if name not in start_nets or wiring(start_nets[name]) != wiring(block)]
missing = [name for name in routed_again
           if name not in eco_nets and name.replace("[", "\\[").replace("]", "\\]") not in eco_nets]
if missing:
    sys.exit(f"nets of the report not in {args.eco}: {' '.join(missing[:5])}")
touched = set()
changed_cells = 0
for name, (master, x, y) in eco_cells.items():
    if name not in start_cells or start_cells[name] != (master, x, y):
        touched.add(window(x, y))
        changed_cells += 1
for name, (master, x, y) in start_cells.items():
    if name not in eco_cells:
        touched.add(window(x, y))
        changed_cells += 1
for name in rerouted:
    touched |= wire_windows(eco_nets[name], units)

# windows that the DRC runs drew, by the middle of the small shapes in each
# window file, whose bounding box is the whole die
import klayout.db as db  # noqa: E402

drawn = set()
for folder in args.drc_dirs:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"{folder}: no window files")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                shape_box = shape.dbbox()
                if shape_box.width() < 2.0 and shape_box.height() < 2.0:
                    box += shape_box
        if box.empty():
            sys.exit(f"{path}: no small shapes")
        drawn.add(window(box.center().x, box.center().y))

missed = sorted(touched - drawn)
print(f"die: {columns} x {rows} = {columns * rows} windows of {WINDOW_UM:g} um")
print(f"ECO: {changed_cells} cells added, removed or changed, {len(routed_again)} nets routed again by the ECO and "
      f"{len(rerouted)} whose wires differ, in {len(touched)} windows")
print(f"drawn: {len(drawn)} windows in {len(args.drc_dirs)} runs, {100.0 * len(drawn) / (columns * rows):.0f}% of the die")
print(f"ECO windows drawn: {len(touched & drawn)} of {len(touched)}")
for column, row in sorted(touched):
    state = "drawn" if (column, row) in drawn else "not drawn"
    print(f"{state}: x {column * WINDOW_UM:g} to {(column + 1) * WINDOW_UM:g} um, "
          f"y {row * WINDOW_UM:g} to {(row + 1) * WINDOW_UM:g} um")
print("drc windows: " + ("PASS" if not missed else f"OPEN, {len(missed)} touched windows not drawn"))
sys.exit(1 if missed else 0)
