#!/usr/bin/env python3
"""Sort the endpoints of one level's sign-off run into path classes, and count misses and cells per class.

Setup comes from sign-off's table at SS and hold from its table at FF. With --paths, the cells on the
failing setup paths of a timing session (scripts/failing_paths.tcl) are counted per class too, by
threshold voltage: these are the cells that the class would need faster.
"""

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase


class InputFault(Exception):
    pass


# classes of the top, first match wins; each rule names the class and patterns of startpoint and endpoint
TOP_RULES = [
    ("sum hop", None, "u_tile_*/north_sum*"),
    ("accumulator read-add-write", "u_tile_*/south_sum*", None),
    ("accumulator read-add-write", None, "u_accum.*"),
    ("accumulator read-add-write", "u_accum.*", None),
    ("tile ports", None, "u_tile_*/*"),
    ("tile ports", "u_tile_*/*", None),
    ("stream port asg_valid", "asg_valid", None),
    ("stream port res_ready", "res_ready", None),
    ("stream ports", "asg_*", None),
    ("stream ports", "act_*", None),
    ("stream ports", "wgt_*", None),
    ("stream ports", None, "asg_ready"),
    ("stream ports", None, "act_ready"),
    ("stream ports", None, "wgt_ready"),
    ("stream ports", None, "res_*"),
    ("scan ports", "scan_in*", None),
    ("scan ports", None, "scan_out*"),
    ("APB crossing", "u_config_sync.*", None),
    ("APB crossing", None, "u_config_sync.*"),
    ("APB crossing", "p*", None),
    ("APB crossing", None, "p*"),
    ("APB crossing", "u_apb_regs.*", None),
    ("APB crossing", None, "u_apb_regs.*"),
    ("reset", "rst_n", None),
    ("reset", "presetn", None),
    ("reset", "u_reset_tree.*", None),
    ("skew unit", None, "u_skew.*"),
    ("dispatch", None, "u_dispatch.*"),
    ("assignment", None, "u_assign.*"),
    ("scheduler", None, "u_sched.*"),
    ("weight input", None, "u_weight_in.*"),
    ("drain and result FIFO", None, "u_drain.*"),
]

# classes of the tile
TILE_RULES = [
    ("sum hop", "north_sum*", None),
    ("sum hop", None, "south_sum*"),
    ("multiplier", None, "*/product*"),
    ("column add", None, "*/south_sum*"),
    ("operand pipeline", None, "*/east_*"),
    ("operand pipeline", None, "*/weight*"),
    ("operand pipeline", None, "*_bank*"),
    ("tile ports", "west_*", None),
    ("tile ports", None, "east_*"),
    ("tile ports", "rst_n", None),
    ("scan ports", "scan_in", None),
    ("scan ports", None, "scan_out"),
]


def classify(rules, start, end):
    for name, start_pattern, end_pattern in rules:
        if start_pattern is not None and not fnmatchcase(start, start_pattern):
            continue
        if end_pattern is not None and not fnmatchcase(end, end_pattern):
            continue
        return name
    return "other"


def read_signoff(path, side):
    """sign-off's sta.tsv: slack, max or min, check, flag, slack in ns, endpoint, startpoint"""
    worst = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputFault(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputFault(f"{path}:{number}: unparsed slack line")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputFault(f"{path}:{number}: '{fields[4]}' is not a slack") from None
            endpoint = fields[5]
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, fields[6])
    if not worst:
        raise InputFault(f"{path}: no {side} slack lines")
    return worst


def strip_pin(name):
    return re.sub(r"/[A-Za-z0-9_]+$", "", name)


def read_paths(path):
    """a session's failing paths: endpoint, startpoint, slack in ps, then instance=cell words"""
    paths = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputFault(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise InputFault(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[2])
            except ValueError:
                raise InputFault(f"{path}:{number}: '{fields[2]}' is not a slack") from None
            cells = []
            for word in fields[3:]:
                if "=" not in word:
                    raise InputFault(f"{path}:{number}: '{word}' is not instance=cell")
                cells.append(tuple(word.split("=", 1)))
            paths.append((fields[0], fields[1], slack, cells))
    return paths


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        return "macro"
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


def summarize(rules, table):
    classes = defaultdict(lambda: [0, 0, None])
    for endpoint, (slack, start) in table.items():
        entry = classes[classify(rules, start, endpoint)]
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
        if entry[2] is None or slack < entry[2]:
            entry[2] = slack
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--setup", required=True, help="sign-off's sta.tsv at SS")
    parser.add_argument("--hold", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--paths", help="failing setup paths of a session at SS, with their cells")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    rules = TOP_RULES if args.level == "top" else TILE_RULES

    try:
        setup = summarize(rules, read_signoff(args.setup, "max"))
        hold = summarize(rules, read_signoff(args.hold, "min"))
        paths = read_paths(args.paths) if args.paths else None
    except InputFault as fault:
        print(f"path classes: {fault}", file=sys.stderr)
        return 2

    cells = defaultdict(dict)
    if paths is not None:
        for endpoint, start, slack, path_cells in paths:
            name = classify(rules, start, endpoint)
            for instance, cell in path_cells:
                cells[name][instance] = cell

    print(f"path classes {args.label}".rstrip())
    header = f"{'class':32} {'setup ends':>10} {'miss':>6} {'worst ps':>9} {'hold ends':>10} {'miss':>6} {'worst ps':>9}"
    if paths is not None:
        header += f" {'cells':>6} {'RVT':>5} {'LVT':>5} {'SLVT':>5}"
    print(header)
    for name in sorted(set(setup) | set(hold), key=lambda key: (setup.get(key, [0, 0, 1e9])[2], key)):
        setup_entry = setup.get(name, [0, 0, None])
        hold_entry = hold.get(name, [0, 0, None])
        line = (f"{name:32} {setup_entry[0]:10d} {setup_entry[1]:6d} "
                f"{'-' if setup_entry[2] is None else format(setup_entry[2], '.1f'):>9} "
                f"{hold_entry[0]:10d} {hold_entry[1]:6d} "
                f"{'-' if hold_entry[2] is None else format(hold_entry[2], '.1f'):>9}")
        if paths is not None:
            counts = defaultdict(int)
            for cell in cells[name].values():
                counts[vt_of(cell)] += 1
            line += f" {len(cells[name]):6d} {counts['RVT']:5d} {counts['LVT']:5d} {counts['SLVT']:5d}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
