#!/usr/bin/env python3
"""Split a level's power at the workload, from its sign-off report, into its own cells, its tiles and its SRAMs.

The report gives the total and the macro power, and names the power that each tile counts with. The SRAMs
take the rest of the macro power. The instance table of the same run must agree on the level's own cells.
"""

import argparse
import json
import re
import sys
from pathlib import Path

MEMORIES = ("fakeram", "fakeregfile")


def read_table(path, tile):
    own = 0.0
    memories = 0.0
    counts = {"tiles": 0, "SRAMs": 0}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            total = float(fields[5])
            if fields[1] == tile:
                counts["tiles"] += 1
            elif fields[1].startswith(MEMORIES):
                counts["SRAMs"] += 1
                memories += total
            else:
                own += total
    return own * 1e3, memories * 1e3, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run of the top (report.json, power/instances.tsv)")
    parser.add_argument("--tile", default="moe_tile", help="cell name of the hardened tile")
    parser.add_argument("--tolerance", type=float, default=0.05, help="mW between the report and the table")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
        notes = report["checks"]["power"]["notes"]
        found = [re.search(rf"each {args.tile} counts with the ([0-9.]+) mW of its own run", note) for note in notes]
        found = [match for match in found if match]
        if len(found) != 1:
            raise ValueError(f"no single note gives the power of each {args.tile}")
        each_tile = float(found[0].group(1))
        own, liberty_memories, counts = read_table(run / "power" / "instances.tsv", args.tile)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power sources: ERROR {error}")
        return 2

    tiles = each_tile * counts["tiles"]
    memories = macros - tiles
    own_report = total - macros
    print(f"power at the workload, {run}")
    print(f"  total         {total:8.2f} mW")
    print(f"  own cells     {own_report:8.2f} mW  (instance table {own:.2f} mW)")
    print(f"  tiles         {tiles:8.2f} mW  ({counts['tiles']} at {each_tile:.2f} mW)")
    print(f"  SRAMs         {memories:8.2f} mW  ({counts['SRAMs']}, of which {liberty_memories:.2f} mW from their "
          f"Liberty in the instance table)")
    if abs(own - own_report) > args.tolerance or counts["tiles"] == 0 or memories < liberty_memories - args.tolerance:
        print("power sources: ERROR the report and its instance table disagree")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
