#!/usr/bin/env python3
"""Summarize a level's pin nets and fail where one carries more wire capacitance than the limit.

The first cell's pin capacitance is left out of the limit, because a timing view carries it exactly.
"""

import argparse
import sys

COLUMNS = ["port", "direction", "cells", "distance_um", "length_um", "wire_fF", "total_fF"]


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for key in COLUMNS[3:]:
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise ValueError(f"{path}:{number}: {key} '{row[key]}' is not a number") from None
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="report of flow/common/port_nets.tcl")
    parser.add_argument("--label", default="pin nets")
    parser.add_argument("--limit", type=float, default=2.0, help="largest wire capacitance of a pin net, fF")
    parser.add_argument("--skip", action="append", default=[], help="port left out, such as an unused input")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"{args.label}: ERROR {error}")
        return 2

    rows = [row for row in rows if row["port"] not in args.skip]
    largest = max(rows, key=lambda row: row["total_fF"])
    largest_wire = max(rows, key=lambda row: row["wire_fF"])
    longest = max(rows, key=lambda row: row["length_um"])
    farthest = max(rows, key=lambda row: row["distance_um"])
    over = [row for row in rows if row["wire_fF"] > args.limit]
    unused = [row["port"] for row in rows if not row["cells"]]

    print(f"{args.label}: {len(rows)} ports")
    print(f"  largest wire capacitance {largest_wire['wire_fF']:.3f} fF at {largest_wire['port']}")
    print(f"  largest capacitance with pins {largest['total_fF']:.3f} fF at {largest['port']}")
    print(f"  longest routed wire {longest['length_um']:.3f} um at {longest['port']}")
    print(f"  farthest first cell {farthest['distance_um']:.3f} um at {farthest['port']}")
    print(f"  wire over {args.limit:g} fF: {len(over)}")
    for row in sorted(over, key=lambda row: -row["wire_fF"])[:10]:
        print(f"    {row['port']}: {row['wire_fF']:.3f} fF of wire, {row['length_um']:.3f} um to {row['cells']}")
    if unused:
        print(f"  reaching no cell: {' '.join(unused)}")
    verdict = "FAIL" if over else "PASS"
    print(f"{args.label}: {verdict} {len(over)} of {len(rows)} pin nets with wire over {args.limit:g} fF")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
