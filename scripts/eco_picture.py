"""Pictures of a change in metal over the top: the spares it used and the nets routed again.

Run as: klayout -zz -r scripts/eco_picture.py -rd gds=GDS -rd def=DEF -rd changes=CHANGES -rd moved=MOVED
        -rd png=PNG -rd zoom_png=PNG [-rd width=1600]
CHANGES is the stage's record ('spare NAME CELL at X Y um' and 'net NAME' lines), MOVED the list of
eco/rerouted.py. The first picture shows the whole top, the second the area of the change with
the layout's metal in grey. Touched nets are red, other nets that moved blue, spares orange.
"""
import re

import klayout.db as db
import klayout.lay as lay

METALS = (8, 10, 30, 50, 67, 126)
TOUCHED, MOVED, SPARES, OUTLINE = (1001, 0), (1002, 0), (1003, 0), (1000, 0)


def def_nets(path, names):
    """Routed points of the named nets in the DEF's NETS section: a list of point lists each."""
    text = open(path).read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise SystemExit(f"eco_picture: no NETS section in {path}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    wanted = set(names)
    routes = {}
    for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if name not in wanted:
            continue
        statements = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)|\bNEW\b", entry)[1:]
        lines = []
        for statement in statements:
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement.split("+")[0].split(";")[0])
            points, x, y = [], None, None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append(db.DPoint(x / units, y / units))
            if points:
                lines.append(points)
        routes[name] = lines
    missing = wanted - set(routes)
    if missing:
        raise SystemExit(f"eco_picture: nets not in {path}: {', '.join(sorted(missing))}")
    return routes


def main(gds, def_file, changes, moved, png, zoom_png, width):
    # CHANGE RECORD
    spares, touched = [], []
    for line in open(changes):
        words = line.split()
        if len(words) == 7 and words[0] == "spare":
            spares.append((words[1], float(words[4]), float(words[5])))
        elif len(words) == 2 and words[0] == "net":
            touched.append(words[1])
    moved_nets = [line.split()[1] for line in open(moved) if line.startswith("nets ")]
    if not spares or not touched:
        raise SystemExit(f"eco_picture: no spare or no net in {changes}")
    routes = def_nets(def_file, touched + moved_nets)

    # LAYOUT
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("default-text-size", "6")
    index = view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    def add_layer(source, colour, frame_width=1, dither=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.width = frame_width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    # OUTLINES AND METAL
    outline = layout.layer(db.LayerInfo(*OUTLINE))
    top.shapes(outline).insert(top.bbox())
    for instance in top.each_inst():
        if instance.cell.name.startswith(("RM_IHPSG13", "dss_site")):
            top.shapes(outline).insert(instance.bbox())
    add_layer(f"{OUTLINE[0]}/{OUTLINE[1]}", 0x404040, 1, 1)
    for metal in METALS:
        add_layer(f"{metal}/0", 0xe6e6e6, 0)

    # NETS AND SPARES
    for nets, key, colour in ((moved_nets, MOVED, 0x2050e0), (touched, TOUCHED, 0xe02020)):
        layer = layout.layer(db.LayerInfo(*key))
        for name in nets:
            for points in routes[name]:
                for start, end in zip(points, points[1:]):
                    top.shapes(layer).insert(db.DEdge(start, end))
        add_layer(f"{key[0]}/{key[1]}", colour, 3)
    marks = layout.layer(db.LayerInfo(*SPARES))
    for name, x, y in spares:
        top.shapes(marks).insert(db.DBox(x - 4, y - 2, x + 8, y + 6))
        top.shapes(marks).insert(db.DText(name, db.DTrans(db.DVector(x + 10, y + 6))))
    add_layer(f"{SPARES[0]}/{SPARES[1]}", 0xe08000, 2)

    # WHOLE TOP
    # Metal and names are left out, and the change is framed so that it shows at this scale.
    box = top.dbbox()
    changed = db.DBox()
    for name in touched:
        for points in routes[name]:
            for point in points:
                changed += point
    for _, x, y in spares:
        changed += db.DPoint(x, y)
    top.shapes(outline).insert(changed.enlarged(db.DVector(40, 40)))
    for node in view.each_layer():
        node.visible = not node.source.startswith(tuple(f"{metal}/0@" for metal in METALS))
    view.zoom_fit()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)

    # AREA OF THE CHANGE
    for node in view.each_layer():
        node.visible = True
    view.set_config("text-visible", "true")
    area = changed.enlarged(db.DVector(60, 60))
    view.zoom_box(area)
    view.save_image(zoom_png, width, int(width * area.height() / area.width()))
    print(f"eco_picture: {png} and {zoom_png}: {len(spares)} spares, {len(touched)} touched nets, "
          f"{len(moved_nets)} moved nets, change within ({changed.left:.1f}, {changed.bottom:.1f})-"
          f"({changed.right:.1f}, {changed.top:.1f}) um")


main(gds, def_file=globals()["def"], changes=changes, moved=moved, png=png, zoom_png=zoom_png,  # noqa: F821
     width=int(globals().get("width", 1600)))
