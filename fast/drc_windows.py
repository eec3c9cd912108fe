#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0

parser = argparse.ArgumentParser(
    description="Count the 10 um windows of the die that the DRC of sign-off runs drew.")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die")
parser.add_argument("--out", required=True, help="JSON file of the windows that each run drew")
parser.add_argument("drc_dirs", nargs="+", help="drc folders of sign-off runs, whose window files show the draw")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
columns = int(-(-die[2] // WINDOW_UM))
rows = int(-(-die[3] // WINDOW_UM))

# each window file holds the whole die, with small marker shapes around the
# window that the deck was run on
runs = {}
for folder in args.drc_dirs:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"{folder}: no window files")
    drawn = set()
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
        drawn.add((int(box.center().x // WINDOW_UM), int(box.center().y // WINDOW_UM)))
    runs[folder] = sorted(drawn)

every = {tuple(window) for drawn in runs.values() for window in drawn}
json.dump({"window_um": WINDOW_UM, "columns": columns, "rows": rows, "runs": runs}, open(args.out, "w"), indent=1)
print(f"die: {columns} x {rows} = {columns * rows} windows of {WINDOW_UM:g} um")
for folder, drawn in runs.items():
    print(f"{folder}: {len(drawn)} windows")
print(f"drawn: {len(every)} of {columns * rows} windows in {len(runs)} runs, "
      f"{100.0 * len(every) / (columns * rows):.0f}% of the die")
for row in range(rows - 1, -1, -1):
    print(f"{row * WINDOW_UM:5.0f} um  " + "".join("#" if (column, row) in every else "." for column in range(columns)))
missed = columns * rows - len(every)
print("drc windows: " + ("PASS, every window drawn" if missed == 0 else f"OPEN, {missed} windows not drawn"))
sys.exit(1 if missed else 0)
