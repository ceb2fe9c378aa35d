#!/usr/bin/env python3
"""Checks that every cell of a level's GDS holds exactly the shapes of its definition in each GDS
file that it was built from, so that no cell carries its shapes twice.

usage: gds_cells.py LEVEL.gds SOURCE.gds...
"""
import sys

import klayout.db as db


def shape_counts(cell):
    """Shapes of the cell itself on each layer, by layer name."""
    layout = cell.layout()
    return {str(layout.get_info(layer)): cell.shapes(layer).size()
            for layer in layout.layer_indexes() if cell.shapes(layer).size()}


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    level = db.Layout()
    level.read(argv[1])
    sources = []
    for path in argv[2:]:
        source = db.Layout()
        source.read(path)
        sources.append((path, source))

    # EACH CELL AGAINST EACH SOURCE THAT DEFINES IT
    checked = 0
    differing = []
    for cell in level.each_cell():
        own = shape_counts(cell)
        for path, source in sources:
            defined = source.cell(cell.name)
            if defined is None or defined.is_empty():
                continue
            checked += 1
            theirs = shape_counts(defined)
            if own != theirs or cell.child_instances() != defined.child_instances():
                layer = next((name for name in sorted(set(own) | set(theirs)) if own.get(name) != theirs.get(name)),
                             "references")
                differing.append(f"{cell.name} ({own.get(layer, cell.child_instances())} on {layer} against "
                                 f"{theirs.get(layer, defined.child_instances())} in {path})")
    if not checked:
        raise SystemExit(f"gds_cells: FAIL no cell of {argv[1]} is defined in the sources")
    if differing:
        raise SystemExit(f"gds_cells: FAIL {len(differing)} cells differ from their definition, such as "
                         f"{'; '.join(differing[:3])}")
    print(f"gds_cells: PASS {argv[1]}: {level.cells()} cells, {checked} definitions compared, none differs")


if __name__ == "__main__":
    main(sys.argv)
