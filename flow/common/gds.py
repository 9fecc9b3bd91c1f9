#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the kit's cell layouts in place of their LEF abstracts."""

import argparse
import os
import re
import sys

import klayout.db as db

ROUTE_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE", "USE", "ROUTED", "FIXED",
                  "COVER", "NOSHIELD"}


def routed_vias(def_file):
    """Names of the vias that the routing of the DEF's nets and special nets places."""
    names = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("NETS ", "SPECIALNETS ")):
                inside = True
            elif text.startswith(("END NETS", "END SPECIALNETS")):
                inside = False
            elif inside:
                names.update(name for name in re.findall(r"\)\s*([A-Za-z_][^\s;]*)", text)
                             if name not in ROUTE_KEYWORDS)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
    # loses every via with no more than a warning. All LEFs are therefore given by their full paths.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # cells from their layouts, never from the LEF abstracts
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    design = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    top = layout.cell(design) if design else None
    if top is None:
        sys.exit(f"gds: no cell for the design {design} in {args.def_file}")

    # Cells of the kit that the design does not use come in with the layouts and are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).bbox().empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout, such as {empty[:5]}")

    # KLayout makes a cell VIA_NAME of each via that it can resolve, and drops the others with a warning.
    missing = sorted(name for name in routed_vias(args.def_file)
                     if not any(layout.has_cell(cell) and not layout.cell(cell).bbox().empty()
                                for cell in (name, f"VIA_{name}")))
    if missing:
        sys.exit(f"gds: {len(missing)} vias of the routing were lost, such as {missing[:5]}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {design}, {len(list(top.each_child_cell()))} cell types placed")


if __name__ == "__main__":
    main()
