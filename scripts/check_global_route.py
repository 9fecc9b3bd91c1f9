#!/usr/bin/env python3
"""Judge a level's global route by the final congestion table in its stage log.

The global router writes its congestion report only where a route ends with overflow, so a missing report
alone proves nothing. The final congestion table that every full route prints gives the overflow in both
cases: the route passes when the table's total is within the limit, and a missing or unreadable table fails.
"""

import argparse
import os
import re
import sys

TITLE = "Final congestion report"
TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
LAYER = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_tables(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    for number, line in enumerate(lines):
        if TITLE not in line:
            continue
        layers = {}
        total = None
        for row in lines[number + 1:number + 40]:
            row = row.strip()
            if not row or row.startswith("Layer") or set(row) == {"-"}:
                if total is not None:
                    break
                continue
            match = TOTAL.match(row)
            if match:
                total = int(match.group(6))
                break
            match = LAYER.match(row)
            if not match:
                raise ValueError(f"{path}:{number + 1}: unread row in the congestion table: '{row}'")
            layers[match.group(1)] = int(match.group(7))
        if total is None:
            raise ValueError(f"{path}:{number + 1}: the congestion table has no total")
        if not layers:
            raise ValueError(f"{path}:{number + 1}: the congestion table has no layers")
        if sum(layers.values()) != total:
            raise ValueError(f"{path}:{number + 1}: the layers' overflow adds to {sum(layers.values())}, "
                             f"the total reads {total}")
        tables.append((number + 1, layers, total))
    if not tables:
        raise ValueError(f"{path}: no final congestion table")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global-route stage")
    parser.add_argument("--report", required=True, help="congestion report that the stage names")
    parser.add_argument("--limit", type=int, required=True, help="overflow in tracks that may go on")
    parser.add_argument("--label", default="global route")
    args = parser.parse_args()

    try:
        tables = read_tables(args.log)
    except (OSError, ValueError) as error:
        print(f"{args.label}: ERROR {error}")
        return 2

    reported = os.path.exists(args.report)
    status = 0
    for line, layers, total in tables:
        crowded = ", ".join(f"{layer} {count}" for layer, count in layers.items() if count) or "none"
        print(f"{args.label}: line {line}: overflow {total} tracks (limit {args.limit}), layers over: {crowded}")
        if total > args.limit:
            print(f"{args.label}: FAIL overflow of {total} tracks over the limit of {args.limit}")
            status = 1
    first = tables[0][2]
    if first and not reported:
        print(f"{args.label}: FAIL the first route overflows {first} tracks, but {args.report} is missing")
        status = 1
    if not first and reported:
        print(f"{args.label}: FAIL {args.report} stands beside a route without overflow; it is from another run")
        status = 1
    verdict = "PASS" if status == 0 else "FAIL"
    if reported:
        print(f"{args.label}: {verdict} on the final congestion table, congestion report present")
    else:
        print(f"{args.label}: {verdict} on the final congestion table, no congestion report "
              f"(the router writes one only on overflow)")
    return status


if __name__ == "__main__":
    sys.exit(main())
