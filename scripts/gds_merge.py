#!/usr/bin/env python3
"""Streams the top's final DEF to GDS with every cell defined once.

usage: gds_merge.py TECH.lyt FINAL.def DESIGN OUT.gds ALLOW_EMPTY GDS...

ALLOW_EMPTY is the platform's pattern of cells that its GDS leaves empty.

The site's GDS carries its own copies of the standard cells and of the single-port SRAM, which the
kit's GDS files define as well. Read one after the other into one layout, each definition would
add its shapes to the cell again, so the first file that defines a cell gives its geometry and
later definitions of that cell are skipped.
"""
import re
import sys

import klayout.db as db


def main(argv):
    if len(argv) < 7:
        raise SystemExit(__doc__)
    tech_file, def_file, design, out_file, allow_empty = argv[1:6]
    gds_files = argv[6:]

    # DEF WITH EMPTY MASTERS
    tech = db.Technology()
    tech.load(tech_file)
    layout = db.Layout()
    layout.read(def_file, tech.load_layout_options)
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"gds_merge: no cell {design} in {def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
        cell.ghost_cell = True

    # MASTERS FROM GDS, FIRST DEFINITION WINS
    # A ghost cell takes the first definition read; a cell that already has one skips the next.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in gds_files:
        layout.read(gds, options)

    # TOP'S TREE ALONE
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith("VIA_") and not re.match(allow_empty, cell.name):
            print(f"gds_merge: ERROR cell {cell.name} has no GDS")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds_merge: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        raise SystemExit(1)
    merged.write(out_file)
    print(f"gds_merge: {out_file}, {merged.cells()} cells from {len(gds_files)} GDS files")


if __name__ == "__main__":
    main(sys.argv)
