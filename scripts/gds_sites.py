#!/usr/bin/env python3
"""Checks that the top's GDS holds the four sites with the whole layout of the site's own GDS.

usage: gds_sites.py TOP.gds SITE.gds
"""
import sys

import klayout.db as db


def fail(message):
    raise SystemExit(f"gds_sites: FAIL {message}")


def content(cell):
    """For the cell and every cell below it, by name: shapes, references and geometry by layer."""
    layout = cell.layout()
    found = {}
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        below = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            shapes = below.shapes(layer)
            if shapes.size():
                texts = {(text.string, text.x, text.y) for text in db.Texts(shapes).each()}
                layers[str(layout.get_info(layer))] = (db.Region(shapes), texts)
        count = sum(below.shapes(layer).size() for layer in layout.layer_indexes())
        found[below.name] = (count, below.child_instances(), layers)
    return found


def same_geometry(own, merged):
    """True where both hold the same polygons and texts on every layer, whatever the duplicates."""
    if own.keys() != merged.keys():
        return False
    for layer, (region, texts) in own.items():
        other_region, other_texts = merged[layer]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    top, site = db.Layout(), db.Layout()
    top.read(argv[1])
    site.read(argv[2])
    top_cell, merged, own = top.cell("dss_top"), top.cell("dss_site"), site.cell("dss_site")
    if top_cell is None or merged is None or own is None:
        fail("no dss_top cell in the top's GDS, or no dss_site cell in one of the two")

    # PLACEMENTS
    placed = [inst for inst in top_cell.each_inst() if inst.cell_index == merged.cell_index()]
    mirrored = sum(1 for inst in placed if inst.trans.is_mirror())
    if len(placed) != 4 or mirrored != 2:
        fail(f"dss_top places dss_site {len(placed)} times, {mirrored} of them mirrored, not 4 and 2")

    # CONTENT
    if merged.dbbox() != own.dbbox():
        fail(f"dss_site's outline is {merged.dbbox()} in the top's GDS and {own.dbbox()} in its own")
    merged_cells, own_cells = content(merged), content(own)
    copies = []
    for name, (count, references, layers) in sorted(own_cells.items()):
        if name not in merged_cells:
            fail(f"cell {name} of the site is not in the top's GDS")
        merged_count, merged_references, merged_layers = merged_cells[name]
        if merged_references != references or not same_geometry(layers, merged_layers):
            fail(f"cell {name} differs: {count} shapes and {references} references in the site's GDS, "
                 f"{merged_count} and {merged_references} in the top's")
        if merged_count != count:
            copies.append(name)
    if copies:
        fail(f"{len(copies)} cells of the site hold repeated shapes in the top's GDS, such as {', '.join(copies[:3])}")
    count, references, _ = own_cells["dss_site"]
    print(f"gds_sites: PASS dss_top places dss_site 4 times (2 mirrored); dss_site ({count} shapes, "
          f"{references} references) and the {len(own_cells) - 1} cells below it have the site's geometry")


if __name__ == "__main__":
    main(sys.argv)
