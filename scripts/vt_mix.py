#!/usr/bin/env python3
"""Count ASAP7 standard cells by threshold-voltage flavour in a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)$")


def masters_from_verilog(text):
    body = re.sub(r"//.*", "", text)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(.*?\)\s*)?\\?[^\s(]+\s*\(", body, flags=re.M):
        yield match.group(1)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M):
        yield match.group(1)


def count(masters):
    flavours = Counter()
    for master in masters:
        match = CELL.match(master)
        if match is None:
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
    return flavours


# The recovered configurations' RVT share goal adds the resized cells to the closed database's RVT count,
# which only the closed layout gives, so it is written into the configuration as a number. Where the closed
# database holds SLVT cells, a resize may end at LVT, so the goal takes the SLVT count off as a bound.
def goal_constant(path):
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"^\[\[goal\]\]\s*$", text, flags=re.M)[1:]:
        if not re.search(r'^figure\s*=\s*"rvt_share_pct"', block, flags=re.M):
            continue
        match = re.search(r'^value\s*=\s*"\(\s*(\d+)\s*\+\s*cells_resized\s*(?:-\s*(\d+)\s*)?\)', block,
                          flags=re.M)
        if match is None:
            return None
        return int(match.group(1)), int(match.group(2) or 0)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, default=None, help="smallest RVT share in percent")
    parser.add_argument("--goal-config", default=None,
                        help="sign-off configuration whose rvt_share_pct goal counts this design's RVT cells")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = masters_from_def(text) if args.design.endswith(".def") else masters_from_verilog(text)
    flavours = count(masters)
    total = sum(flavours.values())
    if total == 0:
        print(f"vt_mix: FAIL no ASAP7 standard cells found in {args.design}")
        return 1

    shares = {name: 100.0 * flavours[name] / total for name in ("RVT", "LVT", "SLVT", "SRAM")}
    print(f"vt_mix: {args.design} cells {total} " + " ".join(f"{name} {flavours[name]} ({shares[name]:.1f}%)" for name in shares))

    failed = False
    if shares["SLVT"] > args.max_slvt:
        print(f"vt_mix: FAIL SLVT {shares['SLVT']:.1f}% is above {args.max_slvt}%")
        failed = True
    if args.min_rvt is not None and shares["RVT"] < args.min_rvt:
        print(f"vt_mix: FAIL RVT {shares['RVT']:.1f}% is below {args.min_rvt}%")
        failed = True
    if args.goal_config is not None:
        constant = goal_constant(args.goal_config)
        if constant is None:
            print(f"vt_mix: FAIL no rvt_share_pct goal of the form (N + cells_resized) or "
                  f"(N + cells_resized - S) in {args.goal_config}")
            failed = True
        elif constant[0] != flavours["RVT"]:
            print(f"vt_mix: FAIL {args.goal_config} counts {constant[0]} RVT cells before the recovery, "
                  f"the design holds {flavours['RVT']}")
            failed = True
        elif constant[1] != flavours["SLVT"]:
            print(f"vt_mix: FAIL {args.goal_config} takes off {constant[1]} SLVT cells, "
                  f"the design holds {flavours['SLVT']}")
            failed = True
        else:
            print(f"vt_mix: {args.goal_config} counts the same {constant[0]} RVT and {constant[1]} SLVT cells")
    if not failed:
        print("vt_mix: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
