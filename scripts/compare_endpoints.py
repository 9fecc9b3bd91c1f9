#!/usr/bin/env python3
"""Compare endpoint slacks of the router's sessions, flat timing and sign-off, for one level.

Setup is compared at SS and hold at FF. The table lists the worst endpoints by sign-off's slack, and the
figure that counts is how much kinder the router's session reads an endpoint than sign-off does.
"""

import argparse
import math
import re
import sys
from fnmatch import fnmatch

SIDES = {"setup": "max", "hold": "min"}


class InputFault(Exception):
    pass


def keep_worst(table, side, endpoint, slack):
    key = (side, endpoint)
    if key not in table or slack < table[key]:
        table[key] = slack


def read_signoff(path):
    """sign-off's sta.tsv: slack, max or min, check, flag, slack in ns, endpoint, startpoint"""
    table = {}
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
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise InputFault(f"{path}:{number}: '{fields[4]}' is not a slack") from None
            keep_worst(table, fields[1], fields[5], slack)
    if not table:
        raise InputFault(f"{path}: no slack lines")
    return table


def read_session(path):
    """a router session's table: max or min, slack in ps, endpoint"""
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputFault(f"{path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                raise InputFault(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                slack = float(fields[1])
            except ValueError:
                raise InputFault(f"{path}:{number}: '{fields[1]}' is not a slack") from None
            if not math.isfinite(slack):
                raise InputFault(f"{path}:{number}: '{fields[1]}' is not a slack")
            keep_worst(table, fields[0], fields[2], slack)
    if not table:
        raise InputFault(f"{path}: no endpoints")
    return table


def fold_copies(table, pattern):
    """flat endpoints of a block's copies, under the block's own names, worst copy kept"""
    if not pattern:
        return table
    folded = {}
    for (side, endpoint), slack in table.items():
        head, _, rest = endpoint.partition("/")
        if rest and fnmatch(head, pattern):
            keep_worst(folded, side, rest, slack)
    if not folded:
        raise InputFault(f"no flat endpoint lies in a copy named {pattern}")
    return folded


def show(value):
    return f"{'-':>9}" if value is None else f"{value:9.2f}"


def compare(side, corner, signoff, router, flat, count):
    direction = SIDES[side]
    ends = sorted((slack, endpoint) for (kind, endpoint), slack in signoff.items() if kind == direction)
    common = [(endpoint, router[(direction, endpoint)] - slack) for slack, endpoint in ends
              if (direction, endpoint) in router]
    untimed = [endpoint for _, endpoint in ends if (direction, endpoint) not in router]
    lines = [f"{side} at {corner}: worst {min(count, len(ends))} of {len(ends)} endpoints by sign-off, in ps",
             f"{'router':>9} {'flat':>9} {'sign-off':>9} {'kinder':>9}  endpoint"]
    for slack, endpoint in ends[:count]:
        mine = router.get((direction, endpoint))
        other = flat.get((direction, endpoint))
        kinder = None if mine is None else mine - slack
        lines.append(f"{show(mine)} {show(other)} {show(slack)} {show(kinder)}  {endpoint}")
    listed = {endpoint for _, endpoint in ends[:count]}
    worst_rows = [kinder for endpoint, kinder in common if endpoint in listed]
    largest = max(common, key=lambda item: item[1]) if common else (None, -math.inf)
    harshest = min(common, key=lambda item: item[1]) if common else (None, math.inf)
    flat_gaps = [router[(direction, endpoint)] - flat[(direction, endpoint)] for _, endpoint in ends
                 if (direction, endpoint) in router and (direction, endpoint) in flat]
    summary = {
        "side": side, "corner": corner, "compared": len(common), "untimed": untimed,
        "largest": largest[1], "where": largest[0], "harshest": -harshest[1], "harshest_where": harshest[0],
        "largest_listed": max(worst_rows) if worst_rows else -math.inf,
        "flat_compared": len(flat_gaps), "largest_over_flat": max(flat_gaps) if flat_gaps else None,
    }
    lines.append("")
    lines.append(f"router kinder than sign-off: largest {summary['largest']:.2f} ps over {len(common)} endpoints"
                 f" at {summary['where']}, {summary['largest_listed']:.2f} ps among those listed")
    lines.append(f"router harsher than sign-off: largest {summary['harshest']:.2f} ps at {summary['harshest_where']}")
    if summary["largest_over_flat"] is not None:
        lines.append(f"router kinder than flat timing: largest {summary['largest_over_flat']:.2f} ps over"
                     f" {len(flat_gaps)} endpoints")
    if untimed:
        lines.append(f"{len(untimed)} endpoints of sign-off are not timed by the router's session, such as"
                     f" {untimed[0]}")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--router-setup", required=True, help="router session's endpoints at SS")
    parser.add_argument("--router-hold", required=True, help="router session's endpoints at FF")
    parser.add_argument("--flat-setup", required=True, help="flat timing's endpoints at SS")
    parser.add_argument("--flat-hold", required=True, help="flat timing's endpoints at FF")
    parser.add_argument("--signoff-setup", required=True, help="sign-off's sta.tsv at SS")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--copies", default="", help="instances of the level in the flat netlist, as a pattern")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit", type=float, help="ps; fail where the router is kinder than this")
    parser.add_argument("--output", help="table file, besides the summary on standard output")
    args = parser.parse_args()

    try:
        tables = {}
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            tables[side] = (corner, read_signoff(getattr(args, f"signoff_{side}")),
                            read_session(getattr(args, f"router_{side}")),
                            fold_copies(read_session(getattr(args, f"flat_{side}")), args.copies))
    except InputFault as error:
        print(f"compare endpoints {args.level}: FAIL {error}")
        return 2

    text = []
    faults = []
    for side, (corner, signoff, router, flat) in tables.items():
        lines, summary = compare(side, corner, signoff, router, flat, args.count)
        text += lines + [""]
        print(f"{args.level} {side} at {corner}: router kinder than sign-off by at most {summary['largest']:.2f} ps"
              f" ({summary['where']}), {summary['compared']} endpoints, {len(summary['untimed'])} untimed")
        if summary["untimed"]:
            faults.append(f"{side}: {len(summary['untimed'])} endpoints untimed by the router")
        if args.limit is not None and summary["largest"] > args.limit:
            faults.append(f"{side}: {summary['largest']:.2f} ps kinder at {summary['where']}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(text))
    if faults:
        print(f"compare endpoints {args.level}: FAIL {'; '.join(faults)}"
              + (f" (limit {args.limit} ps)" if args.limit is not None else ""))
        return 1
    print(f"compare endpoints {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
