#!/usr/bin/env python3
"""Hold a placed DEF, or the top's floorplan, and its level's flow settings to the floorplan and scan targets of
moe_tile or moe_engine."""

import argparse
import bisect
import fnmatch
import glob
import os
import re
import sys
from pathlib import Path

# tile targets
TILE_UTILIZATION_START = 60.0
TILE_UTILIZATION_BAND = (55.0, 75.0)
TILE_TOP_LAYER = "M6"

# top targets
TOP_ASPECT = 1.5
TOP_ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = "M7"
TILE_GRID = 4
CHANNEL_MAX = 10.0
MACRO_ORIENTS = ("N", "FN")
TILE_ORIENT = "N"
SRAM_COUNTS = {"fakeram7_64x256": 4, "fakeram7_64x28": 4, "fakeregfile_128x64": 8}
SUPPLY_LAYERS = ("M8", "M9")
OPENDB_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TILE_MASTER = "moe_tile"
TILE_NAME = re.compile(r"^u_tile_(\d+)_(\d+)$")
SKEW_NAME = re.compile(r"^u_skew[./]")
SKEW_REGION = re.compile(r"^skew_row_\d+$")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF|DFFASR)")
SCAN_PATH_CELL = re.compile(r"^(BUF|HB\d|INV)")

# Positions compare within one database unit, so that rounding in the writer is not a fault.
SLACK = 1


class InputError(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def item(self, name, status, detail):
        if status == "FAIL":
            self.failed = True
        print(f"{self.level} {name}: {status} {detail}")

    def check(self, name, good, detail):
        self.item(name, "PASS" if good else "FAIL", detail)


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# settings

def read_settings(path):
    """Variables of a make settings file, both 'NAME=value' words and NAME := value lines."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error.strerror}")
    values = {}
    for match in re.finditer(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", text, flags=re.M):
        values[match.group(1)] = match.group(2).strip()
    for match in re.finditer(r"'([A-Z][A-Z0-9_]*)=([^']*)'", text):
        values[match.group(1)] = match.group(2).strip()
    return values


def routing_layer_settings(settings_path, settings):
    """Highest signal layer that the level's flow names, with where it was found."""
    found = []
    if "MAX_ROUTING_LAYER" in settings:
        found.append((settings["MAX_ROUTING_LAYER"], f"MAX_ROUTING_LAYER in {settings_path}"))
    folder = Path(settings_path).parent
    for script in sorted(folder.glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", script.read_text()):
            found.append((match.group(2), f"set_routing_layers -signal in {script}"))
    return found


# LEF

def platform_lefs(platform_dir):
    patterns = ["asap7sc7p5t_28_*_1x_*.lef", "fakeram*.lef", "fakeregfile*.lef"]
    files = []
    for pattern in patterns:
        files += sorted(glob.glob(os.path.join(platform_dir, "lef", pattern)))
    if not files:
        raise InputError(f"no ASAP7 LEF files under {platform_dir}/lef")
    return files


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, flags=re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"\bCLASS\s+(\w+)", body)
            masters[name] = {"size": (width, height), "class": found.group(1) if found else ""}
    return masters, sites


# DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.special = {}
        self.special_net = None
        self.sections = set()


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path, wanted):
    """Reads the header and the sections in wanted. Other sections are passed over unparsed."""
    design = Def()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        section = None
        body = []
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section in wanted:
                        parse_section(design, section, body)
                    design.sections.add(section)
                    section = None
                    body = []
                elif section == "SPECIALNETS" and section in wanted:
                    parse_special(design, words)
                elif section in wanted:
                    body.append(line)
                continue
            keyword = words[0]
            if keyword == "UNITS":
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                design.die = tuple(numbers)
            elif keyword == "ROW":
                design.rows.append(words)
            elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "VIAS",
                             "BLOCKAGES", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
                section = keyword
        if section is not None:
            raise InputError(f"{path}: section {section} has no END")
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    missing = [name for name in wanted if name not in design.sections]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} section")
    return design


def point(words, index):
    return int(words[index + 1]), int(words[index + 2])


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            place = None
            status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (point(words, index + 1), words[index + 5])
                    status = word
            design.components[name] = {"master": words[2], "place": place, "status": status}
        elif section == "PINS":
            design.pins[name] = parse_pin(words)
        elif section == "REGIONS":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.regions[name] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
        elif section == "GROUPS":
            members = []
            region = None
            index = 2
            while index < len(words) and words[index] != ";":
                if words[index] == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    index += 3
                    continue
                members.append(unescape(words[index]))
                index += 1
            design.groups[name] = (region, members)
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] not in ("+", ";"):
                if words[index] == "(":
                    connections.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                else:
                    index += 1
            design.nets[name] = connections


def parse_special(design, words):
    # The grid's special nets run to hundreds of thousands of lines, so each line is read on its own and only
    # the layers of wires with a width are kept. Vias are written with a width of 0.
    if words[0] == "-":
        design.special_net = unescape(words[1])
        design.special[design.special_net] = {"use": None, "layers": set()}
    net = design.special.get(design.special_net)
    if net is None:
        return
    for index, word in enumerate(words[:-1]):
        if word == "USE":
            net["use"] = words[index + 1]
        elif word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            if re.fullmatch(r"\d+", words[index + 2]) and int(words[index + 2]) > 0:
                net["layers"].add(words[index + 1])
        elif word in ("RECT", "POLYGON"):
            net["layers"].add(words[index + 1])


def parse_pin(words):
    pin = {"use": "SIGNAL", "special": False, "ports": []}
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "PORT":
            shapes = []
        elif word == "LAYER":
            layer = words[index + 1]
            first = words.index("(", index)
            low = point(words, first)
            high = point(words, first + 4)
            shapes.append((layer, low, high))
            index = first + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            (x, y), orient = point(words, index + 1), words[index + 5]
            turn = ORIENT[orient]
            for layer, low, high in shapes:
                corners = [turn(*low), turn(*high)]
                xs = [cx + x for cx, _ in corners]
                ys = [cy + y for _, cy in corners]
                pin["ports"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += 6
            continue
        index += 1
    return pin


def component_box(component, masters, units):
    master = masters[component["master"]]
    (x, y), orient = component["place"]
    width, height = (round(value * units) for value in master["size"])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bloat(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(inner, outer):
    return (inner[0] >= outer[0] - SLACK and inner[1] >= outer[1] - SLACK and
            inner[2] <= outer[2] + SLACK and inner[3] <= outer[3] + SLACK)


def pin_edge(box, die):
    edges = []
    if abs(box[0] - die[0]) <= SLACK:
        edges.append("west")
    if abs(box[2] - die[2]) <= SLACK:
        edges.append("east")
    if abs(box[1] - die[1]) <= SLACK:
        edges.append("south")
    if abs(box[3] - die[3]) <= SLACK:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items()
            if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def unknown_masters(design, masters):
    return sorted({component["master"] for component in design.components.values()} - set(masters))


# checks common to both levels

def check_placed(report, design):
    unplaced = [name for name, component in design.components.items() if component["place"] is None]
    report.check("placement", not unplaced and design.components,
                 f"{len(design.components)} instances, {len(unplaced)} unplaced"
                 + (f" ({sample(unplaced)})" if unplaced else ""))


def check_pin_layers(report, design, top_layer):
    limit = layer_number(top_layer)
    high = []
    for name, pin in signal_pins(design).items():
        for layer, _ in pin["ports"]:
            number = layer_number(layer)
            if number is None or number > limit:
                high.append(f"{name} on {layer}")
    report.check("pin layers", not high and design.pins,
                 f"every signal pin on {top_layer} or below" if not high else f"{len(high)} pins above {top_layer}: {sample(high)}")


def check_routing_setting(report, settings_path, settings, expected):
    found = routing_layer_settings(settings_path, settings)
    if not found:
        report.item("routing layer setting", "FAIL",
                    f"no highest signal layer set in {settings_path} or beside it "
                    f"(MAX_ROUTING_LAYER or set_routing_layers -signal), {expected} expected")
        return
    wrong = [f"{layer} by {where}" for layer, where in found if layer != expected]
    report.check("routing layer setting", not wrong,
                 f"{expected} by {found[0][1]}" if not wrong else f"{expected} expected, found {'; '.join(wrong)}")


# tile

def check_tile(args):
    report = Report("tile")
    settings = read_settings(args.settings)
    masters, sites = read_lefs(platform_lefs(args.platform_dir) + args.lef)
    design = read_def(args.def_file, ("COMPONENTS", "PINS", "NETS"))
    units = design.units
    unknown = unknown_masters(design, masters)
    if unknown:
        raise InputError(f"{args.def_file}: masters without a LEF size: {sample(unknown)}")

    check_placed(report, design)

    # utilization
    target = settings.get("CORE_UTILIZATION")
    report.check("floorplan utilization setting", target is not None and float(target) == TILE_UTILIZATION_START,
                 f"CORE_UTILIZATION {target} in {args.settings}, {TILE_UTILIZATION_START:.0f} expected")

    core = 0.0
    for row in design.rows:
        site = sites.get(row[2])
        if site is None:
            raise InputError(f"{args.def_file}: row site {row[2]} not in the LEF files")
        count = int(row[row.index("DO") + 1]) * int(row[row.index("BY") + 1])
        core += count * site[0] * site[1]
    cells = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                for component in design.components.values()
                if masters[component["master"]]["class"] == "CORE")
    low, high = TILE_UTILIZATION_BAND
    if core == 0:
        report.item("utilization", "FAIL", f"no rows in {args.def_file}")
    else:
        share = 100.0 * cells / core
        report.check("utilization", low <= share <= high,
                     f"{share:.1f}% ({cells:.1f} um2 of cells in {core:.1f} um2 of rows), band {low:.0f} to {high:.0f}%")

    # pin sides
    pins = signal_pins(design)
    sides = {"west_": "west", "east_": "east", "north_sum": "north", "south_sum": "south"}
    wrong = []
    where = {}
    for name, pin in pins.items():
        if not pin["ports"]:
            wrong.append(f"{name} unplaced")
            continue
        where[name] = pin["ports"][0][1]
        edges = {pin_edge(box, design.die) for _, box in pin["ports"]}
        for prefix, side in sides.items():
            if name.startswith(prefix) and edges != {side}:
                wrong.append(f"{name} on {' and '.join(sorted(edge or 'no edge' for edge in edges))}")
    counted = sum(1 for name in pins if name.startswith(tuple(sides)))
    report.check("pin sides", not wrong and counted,
                 f"{counted} array pins on their edges" if not wrong else f"{len(wrong)} pins off their edge: {sample(wrong)}")

    # abutment
    faults = []
    pairs = 0
    for name, box in where.items():
        for near, far, axis in (("west_", "east_", 1), ("north_sum", "south_sum", 0)):
            if not name.startswith(near):
                continue
            partner = far + name[len(near):]
            if partner not in where:
                faults.append(f"{name} has no {partner}")
                continue
            pairs += 1
            offset = abs(centre(box)[axis] - centre(where[partner])[axis])
            if offset > SLACK:
                faults.append(f"{name} and {partner} {offset / units:.3f} um apart")
    for name in where:
        for near, far in (("east_", "west_"), ("south_sum", "north_sum")):
            if name.startswith(near) and far + name[len(near):] not in where:
                faults.append(f"{name} has no {far + name[len(near):]}")
    report.check("abutment", not faults and pairs,
                 f"{pairs} west-east and north-south pairs aligned" if not faults else f"{len(faults)} faults: {sample(faults)}")

    # routing layers
    check_pin_layers(report, design, TILE_TOP_LAYER)
    check_routing_setting(report, args.settings, settings, TILE_TOP_LAYER)

    # scan flops
    flops = {name: component["master"] for name, component in design.components.items()
             if SCAN_FLOP.match(component["master"])}
    plain = [f"{name} ({component['master']})" for name, component in design.components.items()
             if PLAIN_FLOP.match(component["master"])]
    report.check("scan flops", not plain and flops,
                 f"{len(flops)} scan flops, no plain flop" if not plain else f"{len(plain)} plain flops: {sample(plain)}")

    check_chain(report, design, flops, args.stitched)
    return report


def check_chain(report, design, flops, demanded):
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net

    def reach(net):
        # Nets that a signal reaches through buffers and inverters, which the router adds on QN nets.
        seen, todo = set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if pin == "A" and SCAN_PATH_CELL.match(design.components.get(instance, {}).get("master", "")):
                    todo.append(pins_of.get((instance, "Y")))
        return seen

    own = [name for name in flops if pins_of.get((name, "SI")) in reach(pins_of.get((name, "QN")))]
    scan_in = pins_of.get(("PIN", "scan_in"))
    if len(own) == len(flops) or scan_in is None:
        status = "FAIL" if demanded else "NOT STITCHED"
        report.item("scan chain", status,
                    f"{len(own)} of {len(flops)} flops take SI from their own QN; "
                    + ("--stitched demands one chain" if demanded else "chains not checked until --stitched is given"))
        return

    chain = []
    visited = set()
    net = scan_in
    fault = None
    while True:
        nets = reach(net)
        found = sorted({instance for current in nets for instance, pin in design.nets.get(current, [])
                        if pin == "SI" and instance in flops} - ({chain[-1]} if chain else set()))
        ends = any(("PIN", "scan_out") in design.nets.get(current, []) for current in nets)
        if ends and not found:
            break
        if len(found) != 1:
            fault = f"after {chain[-1] if chain else 'scan_in'} the chain reaches {len(found)} scan inputs"
            break
        flop = found[0]
        if flop in visited:
            fault = f"{flop} is on the chain twice"
            break
        visited.add(flop)
        chain.append(flop)
        net = pins_of.get((flop, "QN"))
        if net is None:
            fault = f"{flop} has no QN net"
            break
    missing = len(flops) - len(visited)
    if fault is None and missing:
        fault = f"{missing} scan flops are on no chain"
    report.check("scan chain", fault is None,
                 f"one chain of {len(chain)} flops from scan_in to scan_out" if fault is None else fault)


# top

def check_top(args):
    report = Report("top")
    settings = read_settings(args.settings)
    groups = read_pin_groups(args.pins)
    masters, sites = read_lefs(platform_lefs(args.platform_dir) + args.lef)
    floorplan = args.stage == "floorplan"
    sections = ["COMPONENTS", "PINS", "REGIONS"] + ([] if floorplan else ["GROUPS"])
    if args.grid is None:
        sections.append("SPECIALNETS")
    design = read_def(args.def_file, sections)
    grid = design if args.grid is None else read_def(args.grid, ("PINS", "SPECIALNETS"))
    units = design.units
    unknown = unknown_masters(design, masters)
    if unknown:
        raise InputError(f"{args.def_file}: masters without a LEF size: {sample(unknown)}")

    placed = {name: component for name, component in design.components.items() if component["place"]}
    boxes = {name: component_box(component, masters, units) for name, component in placed.items()}
    if floorplan:
        waiting = len(design.components) - len(placed)
        report.item("placement", "NOT PLACED", f"floorplan stage, {waiting} of {len(design.components)} instances "
                    "wait for placement")
    else:
        check_placed(report, design)
    check_macro_placement(report, design, masters)

    # outline
    width = (design.die[2] - design.die[0]) / units
    height = (design.die[3] - design.die[1]) / units
    ratio = width / height if height else 0.0
    report.check("outline", abs(ratio / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, width over height {ratio:.3f}, "
                 f"{TOP_ASPECT} within {TOP_ASPECT_TOLERANCE:.0%} expected")

    # ports
    pins = signal_pins(design)
    off = [name for name, pin in pins.items()
           if not pin["ports"] or any(pin_edge(box, design.die) != "south" for _, box in pin["ports"])]
    report.check("port sides", not off and pins,
                 f"{len(pins)} ports on the south edge" if not off else f"{len(off)} ports off the south edge: {sample(off)}")
    check_pin_order(report, pins, groups, units, args.pins)

    # tile grid
    tiles = {}
    for name, component in placed.items():
        if component["master"] != TILE_MASTER:
            continue
        match = TILE_NAME.match(name)
        if match is None:
            raise InputError(f"{args.def_file}: tile {name} is not named u_tile_<row>_<column>")
        tiles[(int(match.group(1)), int(match.group(2)))] = boxes[name]
    report.check("tile count", len(tiles) == TILE_GRID * TILE_GRID,
                 f"{len(tiles)} tiles placed, {TILE_GRID * TILE_GRID} expected")
    check_grid(report, tiles, units)

    # macros
    srams = {name: component for name, component in placed.items() if component["master"] in SRAM_COUNTS}
    turned = [f"{name} {component['place'][1]} ({OPENDB_ORIENT.get(component['place'][1], '?')})"
              for name, component in placed.items()
              if (component["master"] == TILE_MASTER and component["place"][1] != TILE_ORIENT)
              or (name in srams and component["place"][1] not in MACRO_ORIENTS)]
    report.check("macro orientation", not turned and srams and tiles,
                 f"{len(tiles)} tiles in {TILE_ORIENT}, {len(srams)} SRAMs in {' or '.join(MACRO_ORIENTS)}"
                 if not turned else f"{len(turned)} macros turned: {sample(turned)}")

    # keep-outs of rows and placed cells
    rows = row_boxes(design, sites, args.def_file)
    blockers = {name: boxes[name] for name in placed if masters[placed[name]["master"]]["class"] == "CORE"}
    blockers.update({f"row {name}": box for name, box in rows.items()})
    halo = settings.get("MACRO_ROWS_HALO")
    if halo is None:
        report.item("sram halos", "FAIL", f"no MACRO_ROWS_HALO in {args.settings}")
    else:
        margin = round(float(halo) * units)
        check_keepout(report, "sram halos", {name: bloat(boxes[name], margin) for name in srams}, blockers,
                      f"{halo} um halo")
    tile_boxes = {name: boxes[name] for name, component in placed.items() if component["master"] == TILE_MASTER}
    check_keepout(report, "tile keep-out", tile_boxes, blockers, "tile outline")

    # routing layers
    check_pin_layers(report, design, TOP_SIGNAL_LAYER)
    check_routing_setting(report, args.settings, settings, TOP_SIGNAL_LAYER)
    check_supply_layers(report, grid, args.grid or args.def_file)

    check_skew(report, design, placed, boxes, tiles, units, floorplan)
    return report


def check_macro_placement(report, design, masters):
    faults = []
    counts = {master: 0 for master in SRAM_COUNTS}
    for name, component in design.components.items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if component["master"] in counts:
            counts[component["master"]] += 1
        if component["status"] != "FIXED":
            faults.append(f"{name} {component['status'].lower() if component['status'] else 'unplaced'}")
    wrong = [f"{count} {master}, {SRAM_COUNTS[master]} expected" for master, count in counts.items()
             if count != SRAM_COUNTS[master]]
    detail = []
    if faults:
        detail.append(f"{len(faults)} macros not fixed: {sample(faults)}")
    if wrong:
        detail.append("; ".join(wrong))
    report.check("macro placement", not faults and not wrong,
                 f"{sum(counts.values())} SRAMs and every macro fixed" if not detail else "; ".join(detail))


def read_pin_groups(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read pin order {path}: {error.strerror}")
    groups = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3:
            raise InputError(f"{path} line {number}: a group needs a name, an anchor and its ports")
        groups.append((words[0], words[2:]))
    if not groups:
        raise InputError(f"{path}: no pin groups")
    return groups


def natural_key(name):
    return [int(text) if text.isdigit() else text for text in re.split(r"(\d+)", name)]


def check_pin_order(report, pins, groups, units, source):
    # Within a group, ports come in the order of their patterns and buses from bit 0, as the floorplan
    # places them.
    expected = []
    empty = []
    for group, patterns in groups:
        members = []
        for pattern in patterns:
            matched = sorted((name for name in pins if fnmatch.fnmatchcase(name.split("[")[0], pattern)),
                             key=natural_key)
            members += [name for name in matched if name not in members and name not in expected]
        if not members:
            empty.append(group)
        expected += members

    faults = []
    stray = set(pins) - set(expected)
    if stray:
        faults.append(f"{len(stray)} ports in no group of {source}: {sample(stray)}")
    if empty:
        faults.append(f"groups without ports: {', '.join(empty)}")
    order = [name for name in expected if pins[name]["ports"]]
    crossed = []
    for west, east in zip(order, order[1:]):
        west_box = pins[west]["ports"][0][1]
        east_box = pins[east]["ports"][0][1]
        if east_box[0] <= west_box[2]:
            crossed.append(f"{east} at {centre(east_box)[0] / units:.3f} um not clear east of {west} "
                           f"at {centre(west_box)[0] / units:.3f} um")
    if crossed:
        faults.append(f"{len(crossed)} out of order: " + "; ".join(crossed[:3]) + (" and more" if len(crossed) > 3 else ""))
    report.check("pin order", not faults and order,
                 f"{len(order)} ports west to east in the {len(groups)} groups of {source}" if not faults
                 else "; ".join(faults))


def row_boxes(design, sites, source):
    boxes = {}
    for words in design.rows:
        site = sites.get(words[2])
        if site is None:
            raise InputError(f"{source}: row site {words[2]} not in the LEF files")
        x, y = int(words[3]), int(words[4])
        columns = int(words[words.index("DO") + 1])
        lines = int(words[words.index("BY") + 1])
        step = words.index("STEP") if "STEP" in words else None
        step_x = int(words[step + 1]) if step else 0
        step_y = int(words[step + 2]) if step else 0
        width = round(site[0] * design.units)
        height = round(site[1] * design.units)
        boxes[words[1]] = (x, y, x + max(step_x * (columns - 1), 0) + width, y + max(step_y * (lines - 1), 0) + height)
    return boxes


def check_supply_layers(report, grid, source):
    supplies = {name: net for name, net in grid.special.items() if net["use"] in ("POWER", "GROUND")}
    faults = []
    if not supplies:
        faults.append(f"no power or ground net in {source}")
    for name, net in sorted(supplies.items()):
        missing = [layer for layer in SUPPLY_LAYERS if layer not in net["layers"]]
        if missing:
            faults.append(f"{name} has no straps on {' or '.join(missing)}")
    power_pins = {name: pin for name, pin in grid.pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not power_pins:
        faults.append(f"no power pins in {source}")
    for name, pin in sorted(power_pins.items()):
        layers = {layer for layer, _ in pin["ports"]}
        if layers != {SUPPLY_LAYERS[-1]}:
            faults.append(f"pin {name} on {' and '.join(sorted(layers)) or 'no layer'}")
    report.check("supply layers", not faults,
                 f"{' and '.join(sorted(supplies))} strapped on {' and '.join(SUPPLY_LAYERS)}, "
                 f"pins on {SUPPLY_LAYERS[-1]}" if not faults else "; ".join(faults))


def check_grid(report, tiles, units):
    if len(tiles) != TILE_GRID * TILE_GRID:
        report.item("tile grid", "FAIL", "grid not checked, tiles missing")
        return
    faults = []
    for i in range(TILE_GRID):
        for j in range(TILE_GRID):
            box = tiles[(i, j)]
            if box[0] != tiles[(0, j)][0]:
                faults.append(f"u_tile_{i}_{j} out of column {j}")
            if box[1] != tiles[(i, 0)][1]:
                faults.append(f"u_tile_{i}_{j} out of row {i}")
    channels = []
    for i in range(TILE_GRID):
        for j in range(TILE_GRID):
            box = tiles[(i, j)]
            if j + 1 < TILE_GRID:
                channels.append((f"u_tile_{i}_{j} to u_tile_{i}_{j + 1}", tiles[(i, j + 1)][0] - box[2]))
            if i + 1 < TILE_GRID:
                # row 0 is the north row, so row i + 1 lies below row i
                channels.append((f"u_tile_{i}_{j} to u_tile_{i + 1}_{j}", box[1] - tiles[(i + 1, j)][3]))
    for name, gap in channels:
        if gap < 0 or gap > CHANNEL_MAX * units + SLACK:
            faults.append(f"{name} channel {gap / units:.3f} um")
    widest = max(gap for _, gap in channels) / units
    report.check("tile grid", not faults,
                 f"4 x 4, row 0 north, channels {min(gap for _, gap in channels) / units:.3f} to {widest:.3f} um, "
                 f"at most {CHANNEL_MAX:.0f} um" if not faults else f"{len(faults)} faults: {sample(faults)}")


def check_keepout(report, item, areas, blockers, what):
    # Sort by x so that each area scans only the cells and rows that can reach it.
    order = sorted(blockers, key=lambda name: blockers[name][0])
    starts = [blockers[name][0] for name in order]
    widest = max((blockers[name][2] - blockers[name][0] for name in order), default=0)
    intruders = []
    for area_name, area in areas.items():
        low = bisect.bisect_left(starts, area[0] - widest)
        for name in order[low:]:
            box = blockers[name]
            if box[0] >= area[2]:
                break
            if overlap(box, area):
                intruders.append(f"{name} in {area_name}")
    report.check(item, not intruders and areas,
                 f"{len(areas)} areas ({what}) free of rows and standard cells" if not intruders
                 else f"{len(intruders)} intrusions: {sample(intruders)}")


def check_skew(report, design, placed, boxes, tiles, units, floorplan):
    regions = {name: boxes_ for name, boxes_ in design.regions.items() if SKEW_REGION.match(name)}
    if not regions or len(tiles) != TILE_GRID * TILE_GRID:
        report.item("skew regions", "FAIL", "no skew_row_* regions in the DEF" if not regions else "tiles missing")
        return
    array_west = min(box[0] for box in tiles.values())
    faults = [f"region {name} reaches into the array" for name, shapes in regions.items()
              if any(shape[2] > array_west for shape in shapes)]
    wanted = {f"skew_row_{row}" for row in range(TILE_GRID)}
    if set(regions) != wanted:
        faults.append(f"regions {', '.join(sorted(regions))}, one per tile row expected")
    if floorplan:
        report.check("skew regions", not faults,
                     f"{len(regions)} regions west of x {array_west / units:.3f} um, cells not yet placed"
                     if not faults else "; ".join(faults))
        return
    grouped = set()
    for group, (region, members) in design.groups.items():
        if region not in regions:
            continue
        for name in members:
            grouped.add(name)
            if name in boxes and not any(inside(boxes[name], shape) for shape in regions[region]):
                faults.append(f"{name} outside {region}")
    skew = [name for name in placed if SKEW_NAME.match(name)]
    outside = [name for name in skew if boxes[name][2] > array_west]
    if outside:
        faults.append(f"{len(outside)} of {len(skew)} skew unit cells east of the west column, such as {sample(outside, 2)}")
    report.check("skew regions", not faults and skew,
                 f"{len(regions)} regions, {len(skew)} skew unit cells west of x {array_west / units:.3f} um"
                 if not faults else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    for level in ("tile", "top"):
        sub = levels.add_parser(level)
        sub.add_argument("--def", dest="def_file", required=True, help="placed DEF")
        sub.add_argument("--settings", required=True, help="the level's make settings")
        sub.add_argument("--lef", action="append", default=[], help="LEF of a macro that the kit lacks")
        sub.add_argument("--platform-dir", default=os.environ.get(
            "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
        if level == "tile":
            sub.add_argument("--stitched", action="store_true", help="demand one stitched scan chain")
        else:
            sub.add_argument("--pins", required=True, help="pin order of the south edge")
            sub.add_argument("--stage", choices=("floorplan", "placed"), default="placed",
                             help="floorplan: standard cells and skew unit cells are not placed yet")
            sub.add_argument("--grid", help="DEF with the power grid, when --def has none")
    args = parser.parse_args()

    try:
        report = check_tile(args) if args.level == "tile" else check_top(args)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"{args.level} input: FAIL {error}")
        return 1
    print(f"{args.level}: {'FAIL' if report.failed else 'PASS'} {args.def_file}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
