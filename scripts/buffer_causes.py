#!/usr/bin/env python3
"""Count the cells that layout added after synthesis, by the stage, driver, net and unit that they serve."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PREFIX = re.compile(r"^[a-z]+(?:_[a-z]+)*")
STRENGTH = re.compile(r"^(.*?)(xp\d+|x\d+f?)_ASAP7")
LIBERTY_LINE = re.compile(rb"^[ \t]*(?:cell|pin|bus|direction|area|clock)\b[^\n]*", re.M)
FANOUT_BINS = [(1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (256, "65-256"), (None, "over 256")]


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_text(path, mode="rt"):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    return gzip.open(path, mode) if path.suffix == ".gz" else open(path, mode)


# libraries

def read_liberty(paths):
    masters = {}
    for path in paths:
        with open_text(path, "rb") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            for statement in re.split(r"[{;]", match.group(0).decode(errors="replace")):
                words = re.match(r"\s*(\w+)\s*[(:]\s*\"?([^\")\s;]+)", statement)
                if words is None:
                    continue
                word, value = words.groups()
                if word == "cell" and "(" in statement:
                    cell = masters.setdefault(value, {"area": 0.0, "pins": {}, "clocks": set()})
                    pin = None
                elif word in ("pin", "bus") and "(" in statement and cell is not None:
                    pin = value
                elif word == "direction" and cell is not None and pin is not None:
                    cell["pins"][pin] = value
                elif word == "area" and cell is not None and pin is None:
                    cell["area"] = float(value)
                elif word == "clock" and value == "true" and pin is not None:
                    cell["clocks"].add(pin)
    if not masters:
        raise InputError("no cells in the libraries")
    return masters


def pin_direction(masters, master, pin):
    pins = masters[master]["pins"]
    direction = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    if direction is None:
        raise InputError(f"pin {pin} of {master} is in no library")
    return direction


# synthesized netlist

def read_synth(path):
    cells = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise InputError(f"no cells in {path}")
    return cells


# DEF

def def_sections(path, wanted):
    section = None
    with open_text(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head in wanted:
                    section = head
                    yield section, None
                continue
            if head == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            yield section, line
    if section is not None:
        raise InputError(f"section {section} of {path} has no END")


def add_component(components, line, path):
    words = line.split()
    if words[:1] == ["-"]:
        if len(words) < 3:
            raise InputError(f"unparsed component in {path}: {line.strip()}")
        components[unescape(words[1])] = words[2]


def read_components(path):
    components = {}
    for section, line in def_sections(path, {"COMPONENTS"}):
        if line is not None:
            add_component(components, line, path)
    if not components:
        raise InputError(f"no COMPONENTS in {path}")
    return components


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    found = set()
    pin_text = []
    net = None
    state = "outside"
    for section, line in def_sections(path, {"COMPONENTS", "PINS", "NETS"}):
        if line is None:
            found.add(section)
            continue
        if section == "COMPONENTS":
            add_component(components, line, path)
        elif section == "PINS":
            pin_text.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(pin_text)
                pin_text = []
                name = re.search(r"-\s+(\S+)", text)
                direction = re.search(r"DIRECTION\s+(\w+)", text)
                if name is None or direction is None:
                    raise InputError(f"unparsed pin in {path}: {text.strip()[:80]}")
                ports[unescape(name.group(1))] = direction.group(1)
        elif section == "NETS":
            words = line.split()
            if state == "skip":
                if words and words[-1] == ";":
                    state = "outside"
                continue
            index = 0
            if state == "outside":
                if words[:1] != ["-"] or len(words) < 2:
                    raise InputError(f"unparsed net in {path}: {line.strip()[:80]}")
                net = unescape(words[1])
                nets[net] = []
                index = 2
                state = "pins"
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    if end - index < 3:
                        raise InputError(f"unparsed connection of {net} in {path}")
                    nets[net].append((unescape(words[index + 1]), words[index + 2]))
                    index = end + 1
                elif word == ";":
                    state = "outside"
                    break
                elif word.startswith("+"):
                    state = "outside" if words[-1] == ";" else "skip"
                    break
                else:
                    raise InputError(f"unparsed net {net} in {path}: {word}")
    missing = {"COMPONENTS", "PINS", "NETS"} - found
    if missing:
        raise InputError(f"no {' or '.join(sorted(missing))} in {path}")
    if not components or not nets:
        raise InputError(f"empty COMPONENTS or NETS in {path}")
    return components, ports, nets


# the design as a graph of drivers and loads

class Design:
    def __init__(self, masters, components, ports, nets, synth):
        self.masters = masters
        self.components = components
        self.synth = synth
        self.physical = {name for name, master in components.items() if PHYSICAL.match(master)}
        unknown = sorted({master for name, master in components.items()
                          if name not in self.physical and master not in masters})
        if unknown:
            raise InputError(f"cells in no library: {', '.join(unknown[:5])}")
        self.added = {name for name in components if name not in synth and name not in self.physical}
        self.removed = [name for name in synth if name not in components]
        if len(self.removed) > len(synth) / 2:
            raise InputError(f"{len(self.removed)} of {len(synth)} synthesized cells are not in the DEF: "
                             "the netlist does not belong to it")

        self.driver = {}
        self.loads = defaultdict(list)
        self.input_nets = defaultdict(list)
        self.output_nets = defaultdict(list)
        self.port_nets = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                        self.port_nets[pin].append(net)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise InputError(f"net {net} reaches {inst}, which is no component")
                if pin_direction(masters, components[inst], pin) == "output":
                    self.driver[net] = (inst, pin)
                    self.output_nets[inst].append((pin, net))
                else:
                    self.loads[net].append((inst, pin))
                    self.input_nets[inst].append(net)

        self.repeaters = {name for name in self.added if self.is_repeater(components[name])}
        self.tree_roots = {}
        self.tree_leaves = {}

    def is_repeater(self, master):
        directions = Counter(self.masters[master]["pins"].values())
        return directions["input"] == 1 and directions["output"] == 1 and not self.masters[master]["clocks"]

    def is_tie(self, master):
        directions = Counter(self.masters[master]["pins"].values())
        return directions["input"] == 0 and directions["output"] == 1

    def root(self, inst):
        # added buffers and inverters lead back to the cell or port that they serve
        path = []
        key = None
        while inst in self.repeaters:
            if inst in self.tree_roots:
                key = self.tree_roots[inst]
                break
            path.append(inst)
            driver = self.driver.get(next(iter(self.input_nets.get(inst, [])), None))
            if driver is None:
                key = ("undriven", inst)
            elif driver[0] == "PIN" or driver[0] not in self.repeaters:
                key = driver
            if key is not None:
                break
            inst = driver[0]
        for cell in path:
            self.tree_roots[cell] = key
        return key

    def leaves(self, key):
        if key in self.tree_leaves:
            return self.tree_leaves[key]
        found = []
        if key[0] == "PIN":
            nets = self.port_nets.get(key[1], [])
        elif key[0] == "undriven":
            nets = []
        elif key[1] is None:
            nets = [net for _, net in self.output_nets.get(key[0], [])]
        else:
            nets = [net for pin, net in self.output_nets.get(key[0], []) if pin == key[1]]
        stack = list(nets)
        while stack:
            for inst, pin in self.loads.get(stack.pop(), []):
                if inst in self.repeaters:
                    stack.extend(net for _, net in self.output_nets.get(inst, []))
                else:
                    found.append((inst, pin))
        self.tree_leaves[key] = found
        return found


# units

def named_unit(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    match = re.match(r"([A-Za-z]\w*?)(?:_\d+)*(?:[.\[]|$)", name)
    return match.group(1) if match else None


def infer_units(design):
    units = {}
    for name in design.synth:
        if name in design.components:
            unit = named_unit(name)
            if unit:
                units[name] = unit
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for name in design.synth:
        if name not in design.components:
            continue
        for inst, _ in design.leaves((name, None)):
            if inst != "PIN" and inst in design.synth:
                fanout[name].add(inst)
                fanin[inst].add(name)
    for neighbours in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for name in design.synth:
                if name in units or name not in design.components:
                    continue
                votes = Counter(units[other] for other in neighbours[name] if other in units)
                if votes:
                    units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return units


# causes

def drive(master):
    match = STRENGTH.match(master)
    return (match.group(1), match.group(2)) if match else (master, "-")


def fanout_bin(count):
    for limit, label in FANOUT_BINS:
        if limit is None or count <= limit:
            return label


def classify(design, args, units):
    trees = {}
    cells = []
    for name in sorted(design.added):
        master = design.components[name]
        key = design.root(name) if name in design.repeaters else (name, None)
        if key not in trees:
            leaves = design.leaves(key)
            trees[key] = describe(design, args, units, key, leaves)
        match = PREFIX.match(name)
        prefix = match.group(0) if match and not name.startswith("u_") else "named after its load"
        cells.append({"name": name, "master": master, "area": design.masters[master]["area"],
                      "prefix": prefix, "tree": key})
    return cells, trees


def source(design, key):
    # a net that synthesis inverted or buffered keeps the class of the net before it
    seen = set()
    while key[0] in design.synth and key[0] not in seen and design.is_repeater(design.components[key[0]]):
        seen.add(key[0])
        driver = design.driver.get(next(iter(design.input_nets.get(key[0], [])), None))
        if driver is None:
            break
        key = design.root(driver[0]) if driver[0] in design.repeaters else driver
    return key


def reads(design, leaves, depth=3):
    # registers and macros that the net reaches, through up to a few gates of synthesis
    names = Counter()
    frontier = [cell for cell, _ in leaves if cell != "PIN"]
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for cell in frontier:
            if re.fullmatch(r"_\d+_", cell):
                for inst, _ in design.leaves((cell, None)):
                    if inst != "PIN" and inst not in seen:
                        seen.add(inst)
                        following.append(inst)
            else:
                names[re.sub(r"\[\d+\]|\$.*", "", cell)] += 1
        if names:
            break
        frontier = following
    return names.most_common(1)[0][0] if names else "-"


def describe(design, args, units, key, leaves):
    inst = key[0]
    leaf_units = Counter(units.get(cell) or named_unit(cell) for cell, _ in leaves if cell != "PIN")
    leaf_units.pop(None, None)
    leaf_unit = sorted(leaf_units.items(), key=lambda item: (-item[1], item[0]))[0][0] if leaf_units else "none"
    if inst == "PIN":
        driver, strength, unit, name = "port", "-", leaf_unit, key[1]
    elif inst == "undriven":
        driver, strength, unit, name = "none", "-", leaf_unit, key[1]
    else:
        driver, strength = drive(design.synth.get(inst, design.components[inst]))
        unit = units.get(inst) or (leaf_unit if inst in design.added else named_unit(inst)) or leaf_unit
        name = inst
    origin = source(design, key)
    origin_name = origin[1] if origin[0] == "PIN" else origin[0]
    clock_leaves = sum(1 for cell, pin in leaves
                       if cell != "PIN" and pin in design.masters[design.components[cell]]["clocks"])
    if origin[0] == "PIN" and origin_name in args.clock or leaves and clock_leaves * 2 > len(leaves):
        net_class = "clock"
    elif origin[0] == "PIN" and origin_name in args.scan_enable:
        net_class = "scan enable"
    elif any(fnmatch.fnmatchcase(origin_name, pattern) for pattern in args.reset):
        net_class = "reset"
    elif inst not in ("PIN", "undriven") and design.is_tie(design.components[inst]):
        net_class = "constant"
    elif len(leaves) >= args.high_fanout:
        net_class = "high-fanout control"
    else:
        net_class = "data"
    return {"name": name, "driver": driver, "strength": strength, "fanout": len(leaves),
            "class": net_class, "unit": unit}


# tables

def table(title, rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(word).ljust(width) if column == 0 else str(word).rjust(width)
                           for column, (word, width) in enumerate(zip(header, widths))))
    for row in rows:
        lines.append("  ".join(str(word).ljust(width) if column == 0 else str(word).rjust(width)
                               for column, (word, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def tally(cells, trees, field, order=None, limit=None):
    counts = Counter()
    areas = Counter()
    roots = defaultdict(set)
    for cell in cells:
        value = field(cell, trees[cell["tree"]])
        counts[value] += 1
        areas[value] += cell["area"]
        roots[value].add(cell["tree"])
    keys = order or sorted(counts, key=lambda value: (-counts[value], str(value)))
    keys = [key for key in keys if counts[key]]
    rows = [[key, counts[key], f"{areas[key]:.1f}", len(roots[key])] for key in keys]
    if limit and len(rows) > limit:
        rest = rows[limit:]
        rows = rows[:limit] + [["other", sum(row[1] for row in rest), f"{sum(float(row[2]) for row in rest):.1f}",
                                sum(row[3] for row in rest)]]
    rows.append(["total", len(cells), f"{sum(cell['area'] for cell in cells):.1f}",
                 len({cell["tree"] for cell in cells})])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="the stage's DEF")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--stages", nargs="*", default=[], help="DEFs of the stages before, in flow order")
    parser.add_argument("--clock", nargs="*", default=["clk", "pclk"], help="clock ports")
    parser.add_argument("--scan-enable", nargs="*", default=["scan_en"], help="scan enable ports")
    parser.add_argument("--reset", nargs="*", default=["rst_n", "presetn", "u_reset_tree.*", "u_presetn_sync.*"],
                        help="reset ports and the registers that drive resets")
    parser.add_argument("--high-fanout", type=int, default=32, help="sinks from which a net counts as control")
    parser.add_argument("--largest", type=int, default=15, help="trees listed by size")
    args = parser.parse_args()

    try:
        masters = read_liberty(args.liberty)
        synth = read_synth(args.synth)
        components, ports, nets = read_def(args.def_file)
        stages = [(Path(path).name.removesuffix(".def"), set(read_components(path))) for path in args.stages]
        design = Design(masters, components, ports, nets, synth)
        units = infer_units(design)
        cells, trees = classify(design, args, units)
    except InputError as error:
        print(f"buffer_causes: FAIL {error}")
        return 1

    final_stage = Path(args.def_file).name.removesuffix(".def")
    stage_names = [name for name, _ in stages] + [final_stage]
    for cell in cells:
        cell["stage"] = next((name for name, found in stages if cell["name"] in found), final_stage)

    print(f"buffer_causes: {args.def_file}: {len(components)} components, {len(design.physical)} taps and fillers, "
          f"{len(synth)} synthesized cells of which {len(design.removed)} were removed, "
          f"{len(cells)} cells added after synthesis in {len(trees)} trees\n")
    header = ["", "cells", "area um2", "trees"]
    print(table("By stage", tally(cells, trees, lambda cell, tree: cell["stage"], stage_names), header))
    print(table("By name", tally(cells, trees, lambda cell, tree: cell["prefix"]), header))
    print(table("By stage and name", tally(cells, trees, lambda cell, tree: f"{cell['stage']} {cell['prefix']}"),
                header))
    print(table("By net class", tally(cells, trees, lambda cell, tree: tree["class"]), header))
    print(table("By driver", tally(cells, trees, lambda cell, tree: tree["driver"] + tree["strength"]
                                   if tree["strength"] != "-" else tree["driver"], limit=20), header))
    print(table("By drive strength of the driver", tally(cells, trees, lambda cell, tree: tree["strength"]), header))
    print(table("By fanout of the net", tally(cells, trees, lambda cell, tree: fanout_bin(tree["fanout"]),
                                              [label for _, label in FANOUT_BINS]), header))
    print(table("By unit", tally(cells, trees, lambda cell, tree: tree["unit"]), header))
    print(table("By unit and net class", tally(cells, trees, lambda cell, tree: f"{tree['unit']} {tree['class']}"),
                header))

    control = [cell for cell in cells if trees[cell["tree"]]["class"] in ("reset", "high-fanout control")]
    readers = {key: reads(design, design.leaves(key)) for key in {cell["tree"] for cell in control}}
    print(table("Control and reset nets by the registers that they reach",
                tally(control, trees, lambda cell, tree: f"{tree['class']} {readers[cell['tree']]}", limit=20),
                header))

    sizes = Counter(cell["tree"] for cell in cells)
    rows = []
    for key, count in sizes.most_common(args.largest):
        tree = trees[key]
        driver = tree["driver"] + ("" if tree["strength"] == "-" else tree["strength"])
        rows.append([tree["name"], driver, tree["class"], tree["unit"], reads(design, design.leaves(key)),
                     tree["fanout"], count])
    print(table("Largest trees", rows, ["root", "driver", "class", "unit", "reads", "fanout", "cells"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
