#!/usr/bin/env python3
"""Drop map of a supply net from a voltage file of the grid analysis.

Each pixel shows the worst drop of the pins inside it, from blue (none) to
red (the scale's top), on a fixed scale so that maps can be compared. Macros
are drawn grey with a white outline. With --power, the power of the
instances is also summed by region of the floorplan.
"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib


def read_macros(def_file, lef_dir):
    sizes = {}
    macros = []
    units = 1000
    in_components = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and "fakeram" in line:
            match = re.search(r"- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                sys.exit("cannot read the macro line: " + line)
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                text = open(os.path.join(lef_dir, master + ".lef")).read()
                width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
                sizes[master] = (float(width), float(height))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            macros.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    return die, macros


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def region_of(x, y, macros, macro_east):
    for name, x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "macros"
    if x >= macro_east:
        return "crossbar column"
    for name, x0, y0, x1, y1 in macros:
        if y0 <= y <= y1:
            return "between macros"
    return "strips between rows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale-mv", type=float, default=14.0)
    parser.add_argument("--pixel-um", type=float, default=0.5)
    parser.add_argument("--bin-um", type=float, default=1.5)
    parser.add_argument("--power")
    parser.add_argument("--currents", help="the current file of the same run")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MASTER=MW, the least power of a macro shape")
    arguments = parser.parse_args()

    die, macros = read_macros(arguments.def_file, arguments.lef_dir)
    if not macros:
        sys.exit("no macro in " + arguments.def_file)
    width = int((die[2] - die[0]) / arguments.pixel_um) + 1
    height = int((die[3] - die[1]) / arguments.pixel_um) + 1
    bins_x = int((die[2] - die[0]) / arguments.bin_um) + 1
    bins_y = int((die[3] - die[1]) / arguments.bin_um) + 1
    worst = [[None] * bins_x for _ in range(bins_y)]
    pins = {}
    count = 0
    for row in csv.DictReader(open(arguments.voltages)):
        x, y = float(row["X location"]), float(row["Y location"])
        voltage = float(row["Voltage"])
        drop = arguments.supply - voltage if arguments.supply > 0 else voltage
        column = int((x - die[0]) / arguments.bin_um)
        line = int((y - die[1]) / arguments.bin_um)
        if not (0 <= column < bins_x and 0 <= line < bins_y):
            sys.exit("pin outside the die: %s" % row)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
        name = row["Instance"].replace("\\", "")
        pins[name] = max(pins.get(name, (0.0, x, y)), (drop, x, y))
        count += 1
    if count == 0:
        sys.exit("no pin in " + arguments.voltages)

    # a bin without pins shows the worst of its neighbours, so that rows
    # between sparse pins read as one surface
    filled = [[None] * bins_x for _ in range(bins_y)]
    for line in range(bins_y):
        for column in range(bins_x):
            values = [worst[line + dy][column + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                      if 0 <= line + dy < bins_y and 0 <= column + dx < bins_x
                      and worst[line + dy][column + dx] is not None]
            if worst[line][column] is not None:
                filled[line][column] = worst[line][column]
            elif values:
                filled[line][column] = max(values)
    background = (0, 0, 0)
    pixels = [[background] * width for _ in range(height)]
    for line in range(height):
        for column in range(width):
            x = die[0] + (column + 0.5) * arguments.pixel_um
            y = die[1] + (height - 1 - line + 0.5) * arguments.pixel_um
            value = filled[min(int((y - die[1]) / arguments.bin_um), bins_y - 1)][min(int((x - die[0]) / arguments.bin_um), bins_x - 1)]
            if value is not None:
                pixels[line][column] = colour(1e3 * value / arguments.scale_mv)
    for name, x0, y0, x1, y1 in macros:
        c0, c1 = int((x0 - die[0]) / arguments.pixel_um), int((x1 - die[0]) / arguments.pixel_um)
        l1, l0 = height - 1 - int((y0 - die[1]) / arguments.pixel_um), height - 1 - int((y1 - die[1]) / arguments.pixel_um)
        for line in range(l0, l1 + 1):
            for column in range(c0, c1 + 1):
                edge = line in (l0, l1) or column in (c0, c1)
                if edge:
                    pixels[line][column] = (255, 255, 255)
                else:
                    pixels[line][column] = (70, 70, 70)
    write_png(arguments.out, pixels, width, height)

    top = max(pins.items(), key=lambda item: item[1][0])
    print("%s: %d pins, worst %.2f mV at %s (%.2f, %.2f), map scale 0 to %.0f mV"
          % (arguments.net, count, 1e3 * top[1][0], top[0], top[1][1], top[1][2], arguments.scale_mv))

    if arguments.currents:
        largest = largest_currents(arguments.currents)
        print("largest current in one piece, by layer")
        for name in sorted(largest, key=lambda name: (int(re.search(r"\d+", name).group()), name.startswith("V"))):
            print("%-12s %8.3f mA" % (name, 1e3 * largest[name]))

    if arguments.power:
        floors = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.macro_mw}
        macro_east = max(x1 for name, x0, y0, x1, y1 in macros)
        totals = {}
        worst_by_region = {}
        for row in csv.DictReader(open(arguments.power), delimiter="\t"):
            name = row["instance"]
            if name not in pins:
                continue
            drop, x, y = pins[name]
            region = region_of(x, y, macros, macro_east)
            watts = max(float(row["total_w"]), 1e-3 * floors.get(row["cell"], 0.0))
            totals[region] = totals.get(region, 0.0) + watts
            worst_by_region[region] = max(worst_by_region.get(region, 0.0), drop)
        print("%-22s %10s %12s" % ("region", "power mW", "worst mV"))
        for region in sorted(totals, key=totals.get, reverse=True):
            print("%-22s %10.2f %12.2f" % (region, 1e3 * totals[region], 1e3 * worst_by_region[region]))


def largest_currents(path):
    largest = {}
    for row in csv.DictReader(open(path)):
        one, two = row["Node0 Layer"], row["Node1 Layer"]
        name = one if one == two else "V%s %s-%s" % (min(one, two, key=lambda layer: int(layer[1:]))[1:],
                                                      *sorted([one, two], key=lambda layer: int(layer[1:])))
        largest[name] = max(largest.get(name, 0.0), float(row["Current"]))
    if not largest:
        sys.exit("no current in " + path)
    return largest


if __name__ == "__main__":
    main()
