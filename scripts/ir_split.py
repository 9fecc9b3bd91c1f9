#!/usr/bin/env python3
"""Hold each level's static IR drop to its share of the 3% limit, and their sum to the whole."""

import argparse
import json
import sys

SHARES = {"moe_tile": 1.0, "moe_engine": 2.0}
TOTAL = 3.0


def drop_of(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()

    try:
        drops = {"moe_tile": drop_of(args.tile), "moe_engine": drop_of(args.top)}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"ir_split: FAIL {error}")
        return 1

    failed = False
    for level, drop in drops.items():
        verdict = "PASS" if drop <= SHARES[level] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_split: {verdict} {level} {drop:.2f}% against its share of {SHARES[level]:.1f}%")
    total = sum(drops.values())
    verdict = "PASS" if total <= TOTAL else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir_split: {verdict} together {total:.2f}% against {TOTAL:.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
