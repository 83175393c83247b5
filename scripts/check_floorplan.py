#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, macro and scan checks on a DEF
# ------------------------------------------------------------------------------
"""Checks of a placed or routed DEF against the layout settings."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_OF_TAP = {0: "N", 1: "FN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(FILLER|DECAP)")
LAYER_NUMBER = re.compile(r"^[MV](\d+)$")
ASYNC_PORTS = ("core_rst_n", "reg_rst_n")


# ==============================================================================
# Settings
# ==============================================================================

def read_settings(path):
    """Variables of a make fragment, with $(NAME) expanded and the
    environment taking the place of ?= defaults."""
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in os.environ:
                value = os.environ[name]
            values[name] = value

    def expand(text):
        return re.sub(r"\$\((\w+)\)",
                      lambda m: expand(values.get(m.group(1), os.environ.get(m.group(1), ""))),
                      text)

    return {name: expand(value) for name, value in values.items()}


# ==============================================================================
# LEF
# ==============================================================================

def read_lef(paths):
    """Cell sizes and pin directions, and the layers of each via."""
    cells = {}
    vias = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = via = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif words[0] == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin:
                    cells[macro]["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells, vias


# ==============================================================================
# DEF
# ==============================================================================

class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.vias = {}
        self.blockages = []
        self.tracks = defaultdict(list)
        self.scan_section = False


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
            "SCANCHAINS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
            "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "DESIGN"}


def statements(path):
    """DEF statements as token lists. 'END SECTION' carries no ';', so it is
    cut off on its own."""
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)
    statement = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "END" and at + 1 < len(tokens) and tokens[at + 1] in SECTIONS:
            if statement:
                yield statement
            yield ["END", tokens[at + 1]]
            statement = []
            at += 2
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
        at += 1
    if statement:
        yield statement


def numbers_in(words):
    return [int(w) for w in words if re.fullmatch(r"-?\d+", w)]


def read_def(path):
    design = Design()
    section = None
    readers = {"VIAS": read_via, "COMPONENTS": read_component, "PINS": read_pin,
               "BLOCKAGES": read_blockage,
               "NETS": lambda d, w: read_net(d, w, False),
               "SPECIALNETS": lambda d, w: read_net(d, w, True)}
    for words in statements(path):
        if not words:
            continue
        head = words[0]
        if head == "END":
            section = None
        elif section is not None:
            if head == "-" and section in readers:
                readers[section](design, words)
        elif head == "UNITS":
            design.units = int(words[3])
        elif head == "DIEAREA":
            values = numbers_in(words)
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "TRACKS":
            design.tracks[words[words.index("LAYER") + 1]].append(
                (words[1], int(words[2]), int(words[4]), int(words[6])))
        elif head in SECTIONS and head != "DESIGN":
            section = head
            design.scan_section |= head == "SCANCHAINS"
    return design


def read_via(design, words):
    layers = []
    if "LAYERS" in words:
        at = words.index("LAYERS")
        layers = words[at + 1:at + 4]
    for at, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            layers.append(words[at + 1])
    design.vias[words[1]] = sorted(set(layers))


def read_blockage(design, words):
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
    if "PLACEMENT" in words:
        layer = "PLACEMENT"
    if "RECT" in words:
        values = numbers_in(words[words.index("RECT"):])[:4]
        design.blockages.append((layer, tuple(values)))


def read_component(design, words):
    name, master = words[1], words[2]
    status, location, orient = "UNPLACED", None, "N"
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            status = word
            location = (int(words[at + 2]), int(words[at + 3]))
            orient = words[at + 5]
    design.components[name] = {"master": master, "status": status,
                                "location": location, "orient": orient}


def read_pin(design, words):
    name = words[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [],
           "location": None, "status": "UNPLACED", "special": "SPECIAL" in words}
    for at, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[at + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "LAYER":
            pin["shapes"].append((words[at + 1], numbers_in(words[at + 2:at + 12])[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["status"] = word
            pin["location"] = (int(words[at + 2]), int(words[at + 3]))
    design.pins[name] = pin


def read_net(design, words, special):
    name = words[1]
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        connections.append(tuple(words[at + 1:close]))
        at = close + 1
    if not special:
        design.nets[name] = connections
    read_wiring(design, name, words[at:], special)


def read_wiring(design, net, words, special):
    """Wires as boxes (net, layer, x1, y1, x2, y2) and vias as
    (net, '@' + via, x, y, x, y)."""
    store = design.special_wires if special else design.wires
    layer, half, last = None, 0, None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, half, last = words[at + 1], 0, None
            at += 2
            if special and at < len(words) and re.fullmatch(r"\d+", words[at]):
                half = int(words[at]) // 2
                at += 1
        elif word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer:
                store.append((net, layer, min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            at = close + 1
        elif word == "RECT" and at + 1 < len(words) and words[at + 1] == "(" and last:
            values = numbers_in(words[at + 2:at + 8])[:4]
            store.append((net, layer, last[0] + values[0], last[1] + values[1],
                          last[0] + values[2], last[1] + values[3]))
            at += 7
        elif word == "RECT" and at + 1 < len(words):
            values = numbers_in(words[at + 2:at + 10])[:4]
            store.append((net, words[at + 1], *values))
            at += 8
        elif word in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "SHIELD"):
            at += 2
        elif last is not None and word in design.vias:
            store.append((net, "@" + word, last[0], last[1], last[0], last[1]))
            at += 1
        else:
            at += 1


# ==============================================================================
# Geometry
# ==============================================================================

def overlap(box, other):
    return (min(box[2], other[2]) - max(box[0], other[0]) > 0 and
            min(box[3], other[3]) - max(box[1], other[1]) > 0)


def intersection_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    return int(match.group(1)) if match else None


class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def result(self, name, passed, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        self.lines.append(f"      {text}")


# ==============================================================================
# Checks
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    check = Check()
    try:
        run_checks(arguments, check)
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.result("run", False, f"the check could not run: {error!r}")

    text = "\n".join(check.lines)
    text += f"\n\n{len([l for l in check.lines if l.startswith('PASS')])} passed, {check.failures} failed\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if check.failures else 0


def run_checks(arguments, check):
    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(settings["PLATFORM_DIR"], "lef")
    suffix = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{suffix[vt]}_1x_220121a.lef")
                  for vt in settings["LIB_VTS"].split()]
    lef_files.append(os.path.join(lef_dir, settings["MACRO_CELL"] + ".lef"))
    cells, lef_vias = read_lef(lef_files)
    design = read_def(arguments.def_file)
    for name, layers in lef_vias.items():
        design.vias.setdefault(name, layers)

    units = design.units
    die = design.die
    die_w, die_h = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + round(margin * units), die[1] + round(margin * units),
            die[2] - round(margin * units), die[3] - round(margin * units))
    side = round(float(settings["KEEPOUT_FRACTION"]) * (die[3] - die[1]))
    keepout = (die[2] - side, die[3] - side, die[2], die[3])

    def box_of(component):
        master = cells[component["master"]]
        width, height = (round(v * units) for v in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    # ==== Outline
    ratio = die_h / die_w
    check.result("outline", abs(ratio - float(settings["ASPECT_RATIO"])) < 0.002,
                 f"{die_w:.2f} x {die_h:.2f} um, north-south {ratio:.3f} times east-west, "
                 f"keep-out {side / units:.2f} um square")

    # ==== Placement
    unplaced = [n for n, c in design.components.items() if c["status"] == "UNPLACED"]
    check.result("placed", not unplaced,
                 f"{len(design.components)} instances, {len(unplaced)} unplaced"
                 + (f" (first {unplaced[0]})" if unplaced else ""))
    placed = {n: c for n, c in design.components.items() if c["location"] is not None}

    # ==== Macros
    macros = {n: c for n, c in placed.items()
              if cells[c["master"]]["class"].startswith("BLOCK")}
    check_macros(settings, design, cells, macros, box_of, core, keepout, check)

    # ==== Utilization
    check_utilization(settings, placed, cells, macros, box_of, core, keepout, units, check)

    # ==== Keep-out
    check_keepout(settings, design, placed, box_of, keepout, check)

    # ==== Pins
    check_pins(settings, design, die, keepout, units, check)

    # ==== Layers
    check_layers(settings, design, check)

    # ==== Scan
    check_scan(design, cells, check)


def check_macros(settings, design, cells, macros, box_of, core, keepout, check):
    units = design.units
    tap_pattern = re.compile(settings["MACRO_TAP_REGEX"].replace("\\\\", "\\"))
    row_pattern = re.compile(settings["MACRO_ROW_REGEX"].replace("\\\\", "\\"))
    rows = int(settings["MACRO_ROWS"])
    lanes = int(settings["LANES"])
    grid_x = round(float(settings["MACRO_GRID_X"]) * units)
    grid_y = round(float(settings["MACRO_GRID_Y"]) * units)
    channel = round(float(settings["CHANNEL_WIDTH"]) * units)

    bank = {}
    problems = []
    for name, macro in sorted(macros.items()):
        plain = name.replace("\\", "")
        tap = tap_pattern.search(plain)
        row = row_pattern.search(plain)
        if not tap or not row:
            problems.append(f"{plain}: no tap or lane group in the name")
            continue
        bank[(int(tap.group(1)), int(row.group(1)))] = (plain, macro, box_of(macro))
    taps = sorted({tap for tap, _ in bank})
    check.result("macro count", len(bank) == len(macros) == len(taps) * rows and len(taps) % 2 == 0,
                 f"{len(macros)} macros, {len(taps)} taps x {rows} rows")

    # Orientation: R0 (N) for even taps, pins west; MY (FN) for odd, pins east.
    for (tap, row), (name, macro, box) in sorted(bank.items()):
        expected = ORIENT_OF_TAP[tap % 2]
        if macro["orient"] != expected:
            problems.append(f"{name}: orientation {macro['orient']}, expected {expected}")
        if macro["status"] != "FIXED":
            problems.append(f"{name}: status {macro['status']}, expected FIXED")
    turned = [p for p in problems if "orientation" in p or "status" in p]
    check.result("macro orientation", not turned,
                 "even taps R0 with pins west, odd taps MY with pins east, all fixed")
    for line in turned[:8]:
        check.note(line)

    # Grid: origins on the macro grid, signal pins on M4 tracks.
    off_grid = []
    m4 = [t for t in design.tracks.get("M4", []) if t[0] == "Y"]
    for (tap, row), (name, macro, box) in sorted(bank.items()):
        x, y = macro["location"]
        if x % grid_x or y % grid_y:
            off_grid.append(f"{name}: origin ({x / units:.3f}, {y / units:.3f}) off the "
                            f"{grid_x / units} x {grid_y / units} um grid")
        if m4:
            _, start, _, step = m4[0]
            # The first signal pin's centre lies 0.108 um above the origin.
            if (y + round(0.108 * units) - start) % step:
                off_grid.append(f"{name}: signal pins off the M4 tracks")
    check.result("macro grid", not off_grid, "origins on the grid, pins on M4 tracks")
    for line in off_grid[:8]:
        check.note(line)

    # Arrangement: one column a tap west to east, one row a lane group south to
    # north at the height of its lanes, pairs back to back, channels at the pins.
    arrangement = []
    lane_height = (core[3] - core[1]) / lanes
    for tap in taps:
        xs = {bank[(tap, row)][2][0] for row in range(rows) if (tap, row) in bank}
        if len(xs) != 1:
            arrangement.append(f"tap {tap}: macros not in one column")
    for row in range(rows):
        ys = {bank[(tap, row)][2][1] for tap in taps if (tap, row) in bank}
        if len(ys) != 1:
            arrangement.append(f"row {row}: macros not in one row")
            continue
        y = ys.pop()
        centre = y + (bank[(taps[0], row)][2][3] - y) / 2
        band = (core[1] + row * lanes / rows * lane_height,
                core[1] + (row + 1) * lanes / rows * lane_height)
        if not band[0] <= centre <= band[1]:
            arrangement.append(f"row {row}: centre {centre / units:.1f} um outside the band of "
                               f"lanes {row * lanes // rows} to {(row + 1) * lanes // rows - 1}")
    columns = [min(bank[(tap, row)][2][0] for row in range(rows)) for tap in taps]
    if columns != sorted(columns):
        arrangement.append("taps not in order west to east")
    for index, tap in enumerate(taps):
        box = bank[(tap, 0)][2]
        if tap % 2 == 1:
            partner = bank[(tap - 1, 0)][2]
            if box[0] - partner[2] > grid_x:
                arrangement.append(f"taps {tap - 1} and {tap}: not back to back "
                                   f"({(box[0] - partner[2]) / units:.2f} um apart)")
            if index + 1 < len(taps):
                facing = bank[(taps[index + 1], 0)][2]
                if facing[0] - box[2] < channel:
                    arrangement.append(f"taps {tap} and {taps[index + 1]}: channel "
                                       f"{(facing[0] - box[2]) / units:.2f} um, under "
                                       f"{channel / units:.2f}")
            else:
                room = min(keepout[0], core[2]) - box[2]
                if room < channel // 2:
                    arrangement.append(f"tap {tap}: {room / units:.2f} um to the keep-out")
        elif index == 0 and box[0] - core[0] < channel // 2:
            arrangement.append(f"tap {tap}: {(box[0] - core[0]) / units:.2f} um to the core edge")
    boxes = [entry[2] for entry in bank.values()]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if overlap(boxes[first], boxes[second]):
                arrangement.append("macros overlap")
    check.result("macro arrangement", not arrangement,
                 f"{len(taps)} columns by tap, {rows} rows by lane group, channels "
                 f"{channel / units:.2f} um")
    for line in arrangement[:8] + [p for p in problems if "in the name" in p][:4]:
        check.note(line)


def check_utilization(settings, placed, cells, macros, box_of, core, keepout, units, check):
    xs = [box_of(m) for m in macros.values()]
    if not xs:
        check.result("utilization", False, "no macros, so no bank region")
        return
    bank_x0 = min(b[0] for b in xs)
    bank_x1 = max(b[2] for b in xs)
    regions = {
        "west":  (core[0], core[1], bank_x0, keepout[1]),
        "bank":  (bank_x0, core[1], bank_x1, keepout[1]),
        "east":  (bank_x1, core[1], core[2], keepout[1]),
        "north": (core[0], keepout[1], keepout[0], core[3]),
    }
    free_core = ((core[2] - core[0]) * (core[3] - core[1]) -
                 intersection_area(core, keepout))
    used = defaultdict(float)
    total = 0.0
    for name, component in placed.items():
        master = cells[component["master"]]
        if FILL.match(component["master"]):
            continue
        box = box_of(component)
        if name in macros:
            area = (box[2] - box[0]) * (box[3] - box[1])
            total += area
            for region, bounds in regions.items():
                used[region] += intersection_area(box, bounds)
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        total += area
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region, bounds in regions.items():
            if bounds[0] <= cx < bounds[2] and bounds[1] <= cy < bounds[3]:
                used[region] += area
                break
    whole = total / free_core
    check.note(f"utilization {100 * whole:.1f}% of the core less the keep-out "
               f"({total / units ** 2:.0f} um2 in {free_core / units ** 2:.0f} um2)")
    limit = whole + 0.05
    over = []
    for region, bounds in regions.items():
        area = (bounds[2] - bounds[0]) * (bounds[3] - bounds[1]) - intersection_area(bounds, keepout)
        share = used[region] / area if area > 0 else 0.0
        check.note(f"  {region:<6} {100 * share:5.1f}%  ({bounds[0] / units:.1f}, {bounds[1] / units:.1f})"
                   f" to ({bounds[2] / units:.1f}, {bounds[3] / units:.1f})")
        if share > limit:
            over.append(f"{region} {100 * share:.1f}%")
    check.result("utilization", not over,
                 f"whole {100 * whole:.1f}%, no region above {100 * limit:.1f}%"
                 + (": " + ", ".join(over) if over else ""))


def check_keepout(settings, design, placed, box_of, keepout, check):
    units = design.units
    layers = settings["KEEPOUT_LAYERS"].split()
    inside = [n for n, c in placed.items() if overlap(box_of(c), keepout)]
    check.result("keep-out cells", not inside,
                 f"{len(inside)} instances in the keep-out"
                 + (f" (first {inside[0]})" if inside else ""))

    blocked = set()
    for layer, box in design.blockages:
        if len(box) == 4 and box[0] <= keepout[0] and box[1] <= keepout[1] and \
                box[2] >= keepout[2] and box[3] >= keepout[3]:
            blocked.add(layer)
    missing = [layer for layer in layers + ["PLACEMENT"] if layer not in blocked]
    check.result("keep-out blockages", not missing,
                 "placement blockage and routing blockages on " + " ".join(layers)
                 + (f"; missing {' '.join(missing)}" if missing else ""))

    lower = {layer_number(layer) for layer in layers}
    shapes = []
    for wires, kind in ((design.special_wires, "supply"), (design.wires, "signal")):
        for net, layer, x1, y1, x2, y2 in wires:
            if layer.startswith("@"):
                numbers = {layer_number(n) for n in design.vias.get(layer[1:], [])}
                if numbers & lower and keepout[0] < x1 < keepout[2] and keepout[1] < y1 < keepout[3]:
                    shapes.append(f"{kind} via {layer[1:]} of {net} at ({x1 / units:.2f}, {y1 / units:.2f})")
            elif layer_number(layer) in lower and overlap((x1, y1, x2, y2), keepout):
                shapes.append(f"{kind} wire of {net} on {layer} at ({x1 / units:.2f}, {y1 / units:.2f})")
    for name, pin in design.pins.items():
        if pin["location"] is None:
            continue
        for layer, rect in pin["shapes"]:
            if layer_number(layer) in lower and len(rect) == 4:
                x, y = pin["location"]
                box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                if overlap(box, keepout):
                    shapes.append(f"pin {name} on {layer}")
    check.result("keep-out wires", not shapes,
                 f"{len(shapes)} wires, vias or pins on {layers[0]} to {layers[-1]} in the keep-out")
    for line in shapes[:8]:
        check.note(line)


def check_pins(settings, design, die, keepout, units, check):
    tolerance = units
    sides = [
        ("sym_", "west"), ("dac_", "east"), ("err_", "north"),
        ("reg_", "south"), ("core_clk", "south"), ("core_rst_n", "south"),
        ("scan_", "south"),
    ]
    layer_of_side = {"west": settings["PIN_LAYER_H"], "east": settings["PIN_LAYER_H"],
                     "north": settings["PIN_LAYER_V"], "south": settings["PIN_LAYER_V"]}
    problems = []
    counted = 0
    order = defaultdict(list)
    for name, pin in sorted(design.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for prefix, s in sides if name.startswith(prefix)), None)
        if side is None:
            problems.append(f"{name}: no edge assigned")
            continue
        if pin["location"] is None:
            problems.append(f"{name}: not placed")
            continue
        counted += 1
        x, y = pin["location"]
        at = {"west": x - die[0] <= tolerance, "east": die[2] - x <= tolerance,
              "south": y - die[1] <= tolerance, "north": die[3] - y <= tolerance}
        if not at[side]:
            problems.append(f"{name}: not on the {side} edge ({x / units:.2f}, {y / units:.2f})")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers - {layer_of_side[side]}:
            problems.append(f"{name}: on {' '.join(sorted(layers))}, expected {layer_of_side[side]}")
        if name.startswith("dac_") and y >= keepout[1]:
            problems.append(f"{name}: not below the keep-out")
        if name.startswith("err_") and x >= keepout[0]:
            problems.append(f"{name}: not west of the keep-out")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bus and bus.group(1) in ("sym_level", "dac_sample", "err_sign"):
            order[bus.group(1)].append((int(bus.group(2)), y if side in ("west", "east") else x))
    for bus, entries in order.items():
        positions = [position for _, position in sorted(entries)]
        if positions != sorted(positions):
            problems.append(f"{bus}: bits not in lane order (lane 0 at the "
                            f"{'south' if bus != 'err_sign' else 'west'})")
    check.result("pin edges", not problems,
                 f"{counted} signal pins: sym_ west, dac_ east below the keep-out, err_ north "
                 f"west of it, register port, clocks, resets and scan south, in lane order")
    for line in problems[:8]:
        check.note(line)


def check_layers(settings, design, check):
    limit = 7
    problems = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings[key].split("-")[-1]
        if layer_number(top) is None or layer_number(top) > limit:
            problems.append(f"{key} reaches {top}")
    high = defaultdict(int)
    for net, layer, *_ in design.wires:
        if layer.startswith("@"):
            numbers = [layer_number(n) for n in design.vias.get(layer[1:], [])]
            numbers = [n for n in numbers if n is not None]
            if numbers and max(numbers) > limit:
                high[net] += 1
        elif layer_number(layer) is not None and layer_number(layer) > limit:
            high[net] += 1
    for net in list(high)[:5]:
        problems.append(f"net {net} routed above M{limit}")
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        for layer, _ in pin["shapes"]:
            if layer_number(layer) is not None and layer_number(layer) > limit:
                problems.append(f"pin {name} on {layer}")
    routed = len({w[0] for w in design.wires})
    check.result("routing layers", not problems,
                 f"signals on M1 to M{limit}, supply only above ({routed} nets routed)")
    for line in problems[:8]:
        check.note(line)


def check_scan(design, cells, check):
    loads = defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            if len(connection) < 2:
                continue
            instance, pin = connection[0], connection[1]
            if instance == "PIN":
                port = design.pins.get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design.components.get(instance, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            pin_net[(instance, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def is_scan(instance):
        master = design.components.get(instance, {}).get("master", "")
        pins = cells.get(master, {}).get("pins", {})
        return "SI" in pins and "SE" in pins

    def output_of(instance):
        master = design.components[instance]["master"]
        return [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"]

    def input_of(instance):
        master = design.components[instance]["master"]
        return [p for p, d in cells[master]["pins"].items()
                if d == "INPUT" and p not in ("VDD", "VSS")]

    def next_in_chain(net, seen=None):
        """Scan inputs and scan-out ports reached from a net through buffers."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design.components[instance]["master"]
            if pin == "SI" and is_scan(instance):
                found.append((instance, pin))
            elif PASS_THROUGH.match(master):
                for out in output_of(instance):
                    if (instance, out) in pin_net:
                        found += next_in_chain(pin_net[(instance, out)])
        return found

    def clock_of(instance, depth=0):
        net = pin_net.get((instance, "CLK"))
        while net and depth < 64:
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design.components[driver[0]]["master"]
            if CLOCK_GATE.match(master):
                net = pin_net.get((driver[0], "CLK"))
            elif PASS_THROUGH.match(master):
                inputs = input_of(driver[0])
                net = pin_net.get((driver[0], inputs[0])) if inputs else None
            else:
                return None
            depth += 1
        return None

    def source_of(net):
        """The port or cell that drives a net, past buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = design.components[driver[0]]["master"]
            if not PASS_THROUGH.match(master):
                return driver
            inputs = input_of(driver[0])
            net = pin_net.get((driver[0], inputs[0])) if inputs else None
        return None

    def is_first_stage(instance):
        source = source_of(pin_net.get((instance, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] in ASYNC_PORTS
        return is_scan(source[0]) and clock_of(source[0]) != clock_of(instance)

    scan_flops = [n for n in design.components if is_scan(n)]
    first_stages = {n for n in scan_flops if is_first_stage(n)}
    chains = {}
    problems = []
    for port in sorted(design.pins, key=lambda n: [int(t) if t.isdigit() else t
                                                  for t in re.split(r"(\d+)", n)]):
        if not port.startswith("scan_in"):
            continue
        net = design.pins[port]["net"]
        members = []
        ends = next_in_chain(net) if net else []
        while len(ends) == 1 and ends[0][0] != "PIN":
            instance = ends[0][0]
            if instance in members:
                problems.append(f"{port}: loop at {instance}")
                break
            members.append(instance)
            outputs = [o for o in output_of(instance) if (instance, o) in pin_net]
            ends = []
            for out in outputs:
                ends += next_in_chain(pin_net[(instance, out)])
        if len(ends) > 1:
            problems.append(f"{port}: chain forks after {len(members)} flops")
        chains[port] = (members, ends[0][1] if ends and ends[0][0] == "PIN" else None)

    stitched = [port for port, (members, _) in chains.items() if members]
    if not scan_flops or not stitched:
        check.result("scan chains", False,
                     f"not stitched: {len(scan_flops)} scan flops, no chain from "
                     f"{len(chains)} scan inputs")
        return
    lengths = []
    in_chains = set()
    for port, (members, end) in chains.items():
        if not members:
            continue
        in_chains.update(members)
        lengths.append(len(members))
        if len(members) > 600:
            problems.append(f"{port}: {len(members)} flops, over 600")
        clocks = {clock_of(m) for m in members}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{port}: clocks {', '.join(sorted(str(c) for c in clocks))}")
        if end is None:
            problems.append(f"{port}: does not reach a scan output")
        if members[-1] in first_stages:
            problems.append(f"{port}: ends on the synchronizer stage {members[-1]}")
    loose = len(scan_flops) - len(in_chains)
    if loose:
        problems.append(f"{loose} scan flops in no chain")

    # The block holds reset synchronizers. Where none is found the tracing
    # has missed them, and the end rule would pass unchecked.
    if not first_stages:
        problems.append("no synchronizer first stage found")
    check.result("scan chains", not problems,
                 f"{len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
                 f"one clock each, none ending on one of {len(first_stages)} "
                 f"synchronizer first stages")
    for line in problems[:8]:
        check.note(line)


if __name__ == "__main__":
    sys.exit(main())
