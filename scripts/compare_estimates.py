#!/usr/bin/env python3
"""Compare the endpoint slacks of a level's repair sessions before routing with sign-off's on the closed level.

Setup is compared at SS and hold at FF, over the worst endpoints by sign-off's slack. A session fails where
it reads one of them kinder than sign-off by more than the margin that it repairs that side with.
"""

import argparse
import math
import sys

from compare_endpoints import InputFault, read_session, read_signoff

SIDES = (("setup", "max", "SS"), ("hold", "min", "FF"))


def margin(text):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputFault(f"'{text}' is not a margin in ps") from None
    if not math.isfinite(value) or value < 0:
        raise InputFault(f"'{text}' is not a margin in ps")
    return value


def compare(signoff, session, direction, count):
    """kinder figures of the session over the worst endpoints by sign-off, and those it does not time"""
    ends = sorted((slack, endpoint) for (kind, endpoint), slack in signoff.items() if kind == direction)[:count]
    kinder = [(session[(direction, endpoint)] - slack, endpoint) for slack, endpoint in ends
              if (direction, endpoint) in session]
    untimed = [endpoint for _, endpoint in ends if (direction, endpoint) not in session]
    return kinder, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff-setup", required=True, help="sign-off's sta.tsv at SS")
    parser.add_argument("--signoff-hold", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--session", nargs=5, action="append", required=True,
                        metavar=("NAME", "SETUP", "HOLD", "SETUP_MARGIN", "HOLD_MARGIN"),
                        help="a session's endpoint tables at SS and FF and its margins in ps, - where it does not repair")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--output", help="table of every compared endpoint, besides the summary")
    args = parser.parse_args()

    try:
        signoff = {side: read_signoff(getattr(args, f"signoff_{side}")) for side, _, _ in SIDES}
        sessions = []
        for name, setup, hold, setup_margin, hold_margin in args.session:
            sessions.append((name, {"setup": read_session(setup), "hold": read_session(hold)},
                             {"setup": margin(setup_margin), "hold": margin(hold_margin)}))
    except InputFault as error:
        print(f"compare estimates {args.level}: FAIL {error}")
        return 2

    rows = [f"{'session':<12} {'check':<12} {'margin':>7} {'largest':>8} {'mean':>8}  {'covered':<8} endpoint"]
    detail = []
    faults = []
    for name, tables, margins in sessions:
        for side, direction, corner in SIDES:
            kinder, untimed = compare(signoff[side], tables[side], direction, args.count)
            limit = margins[side]
            if not kinder:
                faults.append(f"{name} {side}: no endpoint in common with sign-off")
                continue
            largest, where = max(kinder)
            mean = sum(value for value, _ in kinder) / len(kinder)
            if limit is None:
                covered = "-"
            elif largest > limit:
                covered = "no"
                faults.append(f"{name} {side}: {largest:.2f} ps kinder at {where}, margin {limit:g} ps")
            else:
                covered = "yes"
            if untimed:
                faults.append(f"{name} {side}: {len(untimed)} endpoints untimed, such as {untimed[0]}")
            shown = "-" if limit is None else f"{limit:g}"
            rows.append(f"{name:<12} {side + ' at ' + corner:<12} {shown:>7} {largest:8.2f} {mean:8.2f}"
                        f"  {covered:<8} {where}")
            detail.append(f"{name}, {side} at {corner}: session minus sign-off over the worst {len(kinder)} endpoints, ps")
            detail += [f"{value:9.2f}  {endpoint}" for value, endpoint in sorted(kinder, reverse=True)]
            detail.append("")

    print(f"{args.level}: sessions against sign-off, worst {args.count} endpoints, ps")
    print("\n".join(rows))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(detail))
    if faults:
        print(f"compare estimates {args.level}: FAIL {'; '.join(faults)}")
        return 1
    print(f"compare estimates {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
