#!/usr/bin/env python3
"""Streams the routed top to GDS, with the kit's cell layouts and the tile's own GDS in place of their LEF
abstracts. The kit's SRAM macros have no layout, so they stay empty cells, which sign-off reads as black
boxes by their LEF."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gds import routed_vias  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="patterns of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEFs by their full paths, because the technology file names them relative to the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    with open(args.def_file) as handle:
        design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), None)
    top = layout.cell(design) if design else None
    if top is None:
        sys.exit(f"gds: no cell for the design {design} in {args.def_file}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
    allowed = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty)]
    missing = sorted(set(empty) - set(allowed))
    if missing:
        sys.exit(f"gds: {len(missing)} cells without a layout, such as {missing[:5]}")
    if args.empty and not allowed:
        sys.exit(f"gds: no cell matches {' '.join(args.empty)}, so the list of empty macros is stale")

    lost = sorted(name for name in routed_vias(args.def_file)
                  if not any(layout.has_cell(cell) and not layout.cell(cell).bbox().empty()
                             for cell in (name, f"VIA_{name}")))
    if lost:
        sys.exit(f"gds: {len(lost)} vias of the routing were lost, such as {lost[:5]}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {design}, {len(list(top.each_child_cell()))} cell types placed, "
          f"empty: {' '.join(allowed) or 'none'}")


if __name__ == "__main__":
    main()
