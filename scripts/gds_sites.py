#!/usr/bin/env python3
"""Checks that the top's GDS holds the four sites with the whole layout of the site's own GDS.

usage: gds_sites.py TOP.gds SITE.gds

Every cell of the site's tree must have the same shapes and texts on every layer and place the
same cells at the same places in both files. The site's vias and metal fill are placed cells, so
a change of them shows in the placements.
"""
import collections
import sys

import klayout.db as db


def fail(message):
    raise SystemExit(f"gds_sites: FAIL {message}")


def placements(cell):
    """Every placement of a cell below it: name, transformation and array, with their count."""
    layout = cell.layout()
    found = collections.Counter()
    for inst in cell.each_inst():
        array = (inst.a.x, inst.a.y, inst.b.x, inst.b.y, inst.na, inst.nb) if inst.is_regular_array() else ()
        found[(layout.cell(inst.cell_index).name, str(inst.cplx_trans), array)] += 1
    return found


def content(cell):
    """For the cell and every cell below it, by name: shape count, placements, geometry by layer."""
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
        found[below.name] = (count, placements(below), layers)
    return found


def geometry_differences(own, merged, dbu):
    """Layers whose polygons or texts differ, each with the area and extent of the difference."""
    differences = []
    for layer in sorted(set(own) | set(merged)):
        empty = (db.Region(), set())
        region, texts = own.get(layer, empty)
        other_region, other_texts = merged.get(layer, empty)
        difference = region ^ other_region
        if difference.is_empty() and texts == other_texts:
            continue
        if difference.is_empty():
            differences.append(f"{layer} texts ({len(texts ^ other_texts)})")
            continue
        box = difference.bbox()
        differences.append(f"{layer} {difference.area() * dbu * dbu:.2f} um2 in "
                           f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f})-({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    return differences


def placement_differences(own, merged, site_layout):
    """Placements in one file and not the other, with the cells most often concerned and their extent."""
    missing, extra = own - merged, merged - own
    if not missing and not extra:
        return []
    names = collections.Counter()
    box = db.Box()
    for (name, trans, _), count in list(missing.items()) + list(extra.items()):
        names[name] += count
        cell = site_layout.cell(name)
        if cell is not None:
            box += cell.bbox().transformed(db.ICplxTrans.from_s(trans))
    box = box.to_dtype(site_layout.dbu)
    common = ", ".join(f"{name} {count}" for name, count in names.most_common(3))
    return [f"{sum(missing.values())} placements only in the site's GDS and {sum(extra.values())} only in the "
            f"top's ({common}) in ({box.left:.2f}, {box.bottom:.2f})-({box.right:.2f}, {box.top:.2f})"]


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    top, site = db.Layout(), db.Layout()
    top.read(argv[1])
    site.read(argv[2])
    top_cell, merged, own = top.cell("dss_top"), top.cell("dss_site"), site.cell("dss_site")
    if top_cell is None or merged is None or own is None:
        fail("no dss_top cell in the top's GDS, or no dss_site cell in one of the two")
    if top.dbu != site.dbu:
        fail(f"database units {top.dbu} in the top's GDS and {site.dbu} in the site's")

    # PLACEMENTS OF THE SITE
    placed = [inst for inst in top_cell.each_inst() if inst.cell_index == merged.cell_index()]
    mirrored = sum(1 for inst in placed if inst.trans.is_mirror())
    if len(placed) != 4 or mirrored != 2:
        fail(f"dss_top places dss_site {len(placed)} times, {mirrored} of them mirrored, not 4 and 2")

    # CONTENT
    if merged.dbbox() != own.dbbox():
        fail(f"dss_site's outline is {merged.dbbox()} in the top's GDS and {own.dbbox()} in its own")
    merged_cells, own_cells = content(merged), content(own)
    copies = []
    differing = []
    for name, (count, own_placements, layers) in sorted(own_cells.items()):
        if name not in merged_cells:
            fail(f"cell {name} of the site is not in the top's GDS")
        merged_count, merged_placements, merged_layers = merged_cells[name]
        differences = geometry_differences(layers, merged_layers, site.dbu) \
            + placement_differences(own_placements, merged_placements, site)
        if differences:
            differing.append(f"cell {name} differs: {count} shapes and {sum(own_placements.values())} placements in "
                             f"the site's GDS, {merged_count} and {sum(merged_placements.values())} in the top's; "
                             + "; ".join(differences[:8])
                             + (f"; and {len(differences) - 8} more" if len(differences) > 8 else ""))
        elif merged_count != count:
            copies.append(name)
    if differing:
        fail(f"{len(differing)} of the site's {len(own_cells)} cells differ in the top's GDS "
             + " ".join(f"({text})" for text in differing))
    if copies:
        fail(f"{len(copies)} cells of the site hold repeated shapes in the top's GDS, such as {', '.join(copies[:3])}")
    count, own_placements, _ = own_cells["dss_site"]
    print(f"gds_sites: PASS dss_top places dss_site 4 times (2 mirrored); dss_site ({count} shapes, "
          f"{sum(own_placements.values())} placements) and the {len(own_cells) - 1} cells below it have the site's "
          f"geometry and placements")


if __name__ == "__main__":
    main(sys.argv)
