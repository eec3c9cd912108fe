import argparse
import math
import re
import sys

WITHDRAWN = "fakeram_256x128"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
# the views print two decimals, and the timer sums the delays of a path in
# single precision, one unit in the last place of the time reached for each
# of up to 64 cell and wire delays on the clock and data paths
PRINTED_PS = 0.005
SUMMED_DELAYS = 64


def tolerance_for(time):
    return PRINTED_PS + SUMMED_DELAYS * 2.0 ** (math.frexp(abs(time))[1] - 24)


failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# an input that cannot be read ends the check
def stop(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


# routed DEF: die, core rows and pins
def read_def(path):
    die, rows, pins = None, [], {}
    units = 1000
    lines, skipping = [], False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                skipping = True
            elif line.startswith("END COMPONENTS"):
                skipping = False
            elif not skipping:
                lines.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(lines)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        stop(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    found = [tuple(int(value) for value in match.groups()) for match in
             re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    heights = sorted({y for _, y, _, _ in found})
    if len(heights) < 2:
        stop(f"{path}: fewer than two rows")
    # the rows abut, so each is as high as the pitch of their origins
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) / units
    for x, y, count, step in found:
        rows.append((x / units, y / units, (x + count * step) / units, y / units + row_height))
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not shapes or not place or place.group(3) != "N":
            stop(f"{path}: pin {name} is not one shape placed in N")
        x, y = int(place.group(1)), int(place.group(2))
        rects = [(layer, (x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units)
                 for layer, x1, y1, x2, y2 in shapes]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    return die, rows, pins


# LEF abstract: size, pins and obstructions
def read_lef(path):
    size, pins, obstructions = None, {}, []
    pin, layer, in_obstruction = None, None, False
    counts = {}
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            counts[pin] = counts.get(pin, 0) + 1
            pins.setdefault(pin, {"use": "SIGNAL", "rects": []})
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            if len(values) != 4:
                stop(f"{path}:{number}: unread RECT")
            if in_obstruction:
                obstructions.append((layer, *values))
            elif pin:
                pins[pin]["rects"].append((layer, *values))
            else:
                stop(f"{path}:{number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "PATH", "VIA"):
            stop(f"{path}:{number}: {key} is not read by this check")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    return size, pins, counts, obstructions


def edge_of(rect, die):
    layer, x1, y1, x2, y2 = rect
    sides = []
    if abs(x1 - die[0]) < 1e-6:
        sides.append("west")
    if abs(x2 - die[2]) < 1e-6:
        sides.append("east")
    if abs(y1 - die[1]) < 1e-6:
        sides.append("south")
    if abs(y2 - die[3]) < 1e-6:
        sides.append("north")
    return "+".join(sides) or "inside"


def check_lef(lef_path, def_path):
    import klayout.db as db

    die, rows, def_pins = read_def(def_path)
    size, lef_pins, counts, obstructions = read_lef(lef_path)
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None:
        fail(f"lef: {lef_path} gives no SIZE")
        size = (0.0, 0.0)
    print(f"lef: size {size[0]} x {size[1]} um, routed die {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > 5e-4 or abs(size[1] - height) > 5e-4:
        fail(f"lef: size {size[0]} x {size[1]} differs from the routed die {width:.3f} x {height:.3f}")

    # signal pins, moved to the die's origin
    moved = 0
    signals = [name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"]
    for name in sorted(signals):
        expected = [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                    for layer, x1, y1, x2, y2 in def_pins[name]["rects"]]
        if counts.get(name, 0) != 1:
            fail(f"lef: pin {name} appears {counts.get(name, 0)} times")
            continue
        found = lef_pins[name]["rects"]
        origin_die = (0.0, 0.0, width, height)
        same = len(found) == len(expected) and all(
            a[0] == b[0] and all(abs(p - q) < 5e-4 for p, q in zip(a[1:], b[1:]))
            for a, b in zip(sorted(found), sorted(expected)))
        if not same:
            moved += 1
            where = [f"{r[0]} {edge_of(r, origin_die)} ({r[1]:.3f}, {r[2]:.3f})" for r in found]
            want = [f"{r[0]} {edge_of(r, origin_die)} ({r[1]:.3f}, {r[2]:.3f})" for r in expected]
            fail(f"lef: pin {name} at {', '.join(where)}, routed at {', '.join(want)}")
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in extra:
        fail(f"lef: pin {name} is not in the routed layout")
    print(f"lef: {len(signals)} signal pins compared, {moved} differ, {len(extra)} extra")

    # supply pins
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        fail("lef: no supply pin")
    for name in supplies:
        layers = sorted({rect[0] for rect in lef_pins[name]["rects"]})
        if layers != [SUPPLY_LAYER]:
            fail(f"lef: supply pin {name} on {', '.join(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")
    print(f"lef: supply pins {', '.join(sorted(supplies))}")

    # obstructions over the core, on each signal layer
    scale = 1000
    core = db.Region()
    for x1, y1, x2, y2 in rows:
        core.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    core.merge()
    core.move(-round(die[0] * scale), -round(die[1] * scale))
    core_area = core.area() / scale ** 2
    for layer in BLOCKED_LAYERS:
        blocked = db.Region()
        for rect in obstructions:
            if rect[0] == layer:
                blocked.insert(db.Box(*(round(value * scale) for value in rect[1:])))
        open_area = (core - blocked).area() / scale ** 2
        print(f"lef: {layer} obstructions leave {open_area:.3f} of {core_area:.3f} um2 of the core open")
        if open_area > 0:
            fail(f"lef: {layer} obstructions leave {open_area:.3f} um2 of the core open")


# Liberty, as nested groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = open(path).read()
    early_note = "Early times stand in the groups with an sdf_cond" in text
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    child.update(name=name, args=args)
                    node["groups"].append(child)
                else:
                    node["attrs"][name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                stop(f"{path}: unread Liberty text near token {position}: {tokens[position - 1:position + 3]}")
        return node

    root = group_body()
    library = root["groups"][0]
    return library, early_note


def numbers(values):
    return [float(item) for item in ",".join(values).replace(" ", "").split(",") if item]


# a table's value at one of its own index points; the check reads no value
# between them
def table_value(group, templates, point, where):
    template = templates.get(group["args"][0], {"attrs": {}}) if group["args"] else {"attrs": {}}
    flat = numbers(group["attrs"]["values"])
    position, stride = 0, 1
    axes = [axis for axis in (1, 2) if f"variable_{axis}" in template["attrs"]]
    sizes = []
    for axis in axes:
        variable = template["attrs"][f"variable_{axis}"]
        index = numbers(group["attrs"].get(f"index_{axis}", template["attrs"].get(f"index_{axis}")))
        sizes.append(len(index))
        matches = [k for k, value in enumerate(index) if abs(value - point[variable]) < 1e-4]
        if not matches:
            fail(f"{where}: {point[variable]:g} is no index point of {variable} ({', '.join(f'{v:g}' for v in index)})")
            return None
        sizes[-1] = (len(index), matches[0])
    for size, match in reversed(sizes):
        position += match * stride
        stride *= size
    return flat[position]


# the hand-off SDC's clocks, loads and the ports that start path exceptions
def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", text):
        clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
    uncertainty = {}
    for match in re.finditer(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
    excepted = set()
    for line in text.splitlines():
        if re.match(r"set_(false_path|max_delay|min_delay|multicycle_path)", line):
            start = re.search(r"-from (.*?)(?: -to | -through |$)", line)
            if start:
                excepted.update(re.findall(r"get_ports \{(\S+)\}", start.group(1)))
    return clocks, uncertainty, excepted


def read_arcs(path):
    arcs, periods, kit = {}, {}, None
    for line in open(path):
        words = line.replace("{", "").replace("}", "").split()
        if words[0] == "period":
            periods[words[1]] = float(words[2])
            continue
        if words[0] == "library":
            kit = words[1]
            continue
        kind, port, edge, check = words[:4]
        arcs[(port, edge, check)] = {"slack": float(words[4]), "arrival": float(words[5]),
                                     "start": words[6], "end": words[7]}
    return arcs, periods, kit


def check_liberty(corner, lib_path, arcs_path, sdc_path):
    library, early_note = parse_liberty(lib_path)
    templates = {group["args"][0]: group for group in library["groups"] if group["name"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        fail(f"{corner}: {lib_path} holds {len(cells)} cells")
        return
    clocks, uncertainty, excepted = read_sdc(sdc_path)
    arcs, periods, kit = read_arcs(arcs_path)

    # the operating point of the corner's cell library
    kit_text = open(kit).read(20000)
    for name in ("nom_process", "nom_temperature", "nom_voltage"):
        expected = re.search(rf"{name}\s*:\s*([-\d.]+)", kit_text)
        found = library["attrs"].get(name)
        if not expected or found is None or abs(float(found) - float(expected.group(1))) > 1e-6:
            fail(f"{corner}: {name} {found} in the view, {expected.group(1) if expected else 'none'} in {kit}")

    # the block's own figure for each arc, in the view's terms
    block = {}
    for (port, edge, check), arc in arcs.items():
        if port in excepted:
            continue
        clock = arc["end"] if check in ("setup", "hold") else arc["start"]
        if arc["start"] != arc["end"] or clock not in clocks:
            fail(f"{corner}: {port} {edge} {check} runs from {arc['start']} to {arc['end']}")
            continue
        period = clocks[clock]["period"]
        if check == "setup":
            figure = period - uncertainty.get((clock, "setup"), 0) - arc["slack"] - arc["arrival"]
        elif check == "hold":
            figure = arc["arrival"] - arc["slack"] - uncertainty.get((clock, "hold"), 0)
        else:
            figure = arc["arrival"]
        block[(port, edge, check)] = (clocks[clock]["port"], figure, tolerance_for(max(period, abs(figure))))

    # the view's figure where its tables start
    view = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold"}
    tables = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
    pins = [group for group in cells[0]["groups"] if group["name"] == "pin"]
    for bus in (group for group in cells[0]["groups"] if group["name"] == "bus"):
        pins += [group for group in bus["groups"] if group["name"] == "pin"]
    for pin in pins:
        port = pin["args"][0]
        timings = [group for group in pin["groups"] if group["name"] == "timing"]
        edges = [group for group in timings if group["attrs"].get("timing_type") == "rising_edge"]
        for timing in timings:
            kind = timing["attrs"].get("timing_type")
            related = timing["attrs"].get("related_pin")
            if kind == "minimum_period":
                clock = next((name for name, clock in clocks.items() if clock["port"] == port), None)
                table = next(group for group in timing["groups"] if group["name"] == "rise_constraint")
                value = numbers(table["attrs"]["values"])[0]
                # the view must promise no shorter period than the block's,
                # printed to two decimals, and stay well inside the quarter
                # or more by which the corners' periods differ
                if clock not in periods:
                    fail(f"{corner}: the view gives {port} a least period, the block none")
                elif not -PRINTED_PS <= value - periods[clock] <= 0.01 * periods[clock]:
                    fail(f"{corner}: least period of {clock} {value:.3f} ps in the view, {periods[clock]:.3f} ps in the block")
                else:
                    print(f"{corner}: least period of {clock} {value:.3f} ps, block {periods[clock]:.3f} ps")
                continue
            if kind in ("min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in kinds:
                check = kinds[kind]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif kind == "rising_edge":
                if len(edges) == 2 and not early_note:
                    fail(f"{corner}: {lib_path} has two clock-to-output groups on {port} and no note of which is early")
                    return
                check = "early" if "sdf_cond" in timing["attrs"] and len(edges) == 2 else "late"
                # the first load index is the port's own capacitance, with nothing outside
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": float(pin["attrs"].get("capacitance", 0))}
            else:
                fail(f"{corner}: {port} has a {kind} arc, which this check does not compare")
                continue
            for table in timing["groups"]:
                if table["name"] in tables:
                    edge = tables[table["name"]]
                    value = table_value(table, templates, point, f"{corner}: {port} {edge} {check}")
                    if value is not None:
                        view[(port, edge, check)] = (related, value)

    # comparison
    # setup and hold must agree. The clock-to-output tables may only add
    # margin, later for late and earlier for early, and by less than the
    # block's own spread from early to late.
    outside = []
    worst = {}
    for key in sorted(set(block) | set(view)):
        port, edge, check = key
        if port in excepted:
            continue
        if key not in view:
            fail(f"{corner}: {port} {edge} {check} is timed in the block but missing from the view")
            continue
        if key not in block:
            fail(f"{corner}: {port} {edge} {check} is in the view but not timed in the block")
            continue
        related, value = view[key]
        clock_port, figure, tolerance = block[key]
        if related != clock_port:
            fail(f"{corner}: {port} {edge} {check} is related to {related} in the view, {clock_port} in the block")
            continue
        difference = value - figure
        if check in ("setup", "hold"):
            low, high = -tolerance, tolerance
        else:
            other = (port, edge, "early" if check == "late" else "late")
            spread = abs(block[other][1] - figure) if other in block else 0.0
            low, high = (-tolerance, spread) if check == "late" else (-spread, tolerance)
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, low, high, port, edge)
        if not low <= difference <= high:
            outside.append((port, edge, check, value, figure, difference, low, high))
    compared = sum(1 for key in block if key in view)
    print(f"{corner}: {compared} arcs compared, {len(outside)} outside their limits; "
          f"not compared, under path exceptions: {', '.join(sorted(excepted)) or 'none'}")
    for check, (difference, low, high, port, edge) in sorted(worst.items()):
        print(f"{corner}: largest {check} difference {difference:+.3f} ps at {port} {edge} "
              f"(limits {low:+.3f} to {high:+.3f})")
    for port, edge, check, value, figure, difference, low, high in outside:
        fail(f"{corner}: {port} {edge} {check} view {value:.3f} ps, block {figure:.3f} ps, "
             f"difference {difference:+.3f} outside {low:+.3f} to {high:+.3f}")


def check_withdrawn(paths, gds_path):
    for path in paths:
        with open(path, errors="replace") as stream:
            hits = sum(line.count(WITHDRAWN) for line in stream)
        if hits:
            fail(f"withdrawn: {WITHDRAWN} appears {hits} times in {path}")
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    names = [layout.cell(index).name for index in range(layout.cells())]
    if any(WITHDRAWN in name for name in names):
        fail(f"withdrawn: {WITHDRAWN} is a cell of {gds_path}")
    print(f"withdrawn: {WITHDRAWN} searched in {len(paths)} files and {len(names)} GDS cells")


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "ARCS"))
args = parser.parse_args()

check_withdrawn([args.netlist, args.lef] + [corner[1] for corner in args.corner], args.gds)
check_lef(args.lef, args.def_file)
for name, lib_path, arcs_path in args.corner:
    check_liberty(name, lib_path, arcs_path, args.sdc)

if failures:
    print(f"views: FAIL, {len(failures)} findings")
    sys.exit(1)
print("views: PASS")
