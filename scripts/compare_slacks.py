#!/usr/bin/env python3
"""Compare two slack tables of flow/common/port_slacks.tcl, for the same level and corner.

Constraints: every figure of the second table lies within the tolerance of the first.
View: the second table is a timing view's, and no port path may have more slack there than in the first
(flat) table by more than the tolerance. The worst and total figures are left out, since a view holds no
paths inside the level.
"""

import argparse
import math
import re
import sys

LINE = re.compile(r"^(worst|total) (setup|hold) (\S+)$|^(setup|hold) (\S+) (\S+)$")


def read_table(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            if match.group(1):
                key, text = (match.group(1), match.group(2)), match.group(3)
            else:
                key, text = (match.group(4), match.group(5)), match.group(6)
            if key in figures:
                raise ValueError(f"{path}:{number}: {' '.join(key)} is given twice")
            try:
                figures[key] = math.inf if text == "INF" else float(text)
            except ValueError:
                raise ValueError(f"{path}:{number}: '{text}' is not a slack") from None
    for side in ("setup", "hold"):
        if ("worst", side) not in figures:
            raise ValueError(f"{path}: no worst {side} slack")
    if not any(kind in ("setup", "hold") for kind, _ in figures):
        raise ValueError(f"{path}: no port slacks")
    return figures


def show(value):
    return "INF" if math.isinf(value) else f"{value:.3f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference", help="table of the original constraints, or of the flat netlist")
    parser.add_argument("other", help="table of the resolved constraints, or of the timing view")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--view", action="store_true", help="the second table is a timing view's")
    parser.add_argument("--skip", action="append", default=[], help="a port left out, such as a clock")
    parser.add_argument("--label", default="compare_slacks")
    args = parser.parse_args()

    try:
        reference = read_table(args.reference)
        other = read_table(args.other)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL {error}")
        return 1

    def kept(key):
        if key[0] in ("worst", "total"):
            return not args.view
        return key[1] not in args.skip

    reference = {key: value for key, value in reference.items() if kept(key)}
    other = {key: value for key, value in other.items() if kept(key)}

    faults = []
    for key in sorted(reference.keys() - other.keys()):
        faults.append(f"{' '.join(key)} is missing from {args.other}")
    for key in sorted(other.keys() - reference.keys()):
        faults.append(f"{' '.join(key)} is missing from {args.reference}")

    largest = (0.0, None)
    for key in sorted(reference.keys() & other.keys()):
        first, second = reference[key], other[key]
        if math.isinf(first) or math.isinf(second):
            if first == second or (args.view and math.isinf(first)):
                continue
            faults.append(f"{' '.join(key)}: {show(first)} against {show(second)}")
            continue
        difference = second - first if args.view else abs(second - first)
        if difference > largest[0]:
            largest = (difference, key)
        if difference > args.tolerance:
            faults.append(f"{' '.join(key)}: {show(first)} against {show(second)}")

    compared = len(reference.keys() & other.keys())
    where = f" at {' '.join(largest[1])}" if largest[1] else ""
    measure = "most optimism" if args.view else "largest difference"
    summary = f"{compared} figures, {measure} {largest[0]:.3f} ps{where}, tolerance {args.tolerance} ps"
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        print(f"{args.label}: FAIL {len(faults)} of {summary}")
        return 1
    print(f"{args.label}: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
