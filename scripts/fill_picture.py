"""Picture of a level's GDS with one metal layer and its fill, for the run records.

Run as: klayout -zz -r scripts/fill_picture.py -rd gds=GDS -rd png=PNG -rd layer=67 [-rd width=1600]
Drawn metal is blue, fill (datatype 22) orange, and the SRAM and site outlines grey.
"""
import klayout.db as db
import klayout.lay as lay

FILL_DATATYPE = 22


def main(gds, png, layer, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # LAYERS
    for datatype, colour in ((0, 0x3060c0), (FILL_DATATYPE, 0xe08020)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    # OUTLINES
    # A box around every macro and site instance, on a scratch layer
    outline = layout.layer(db.LayerInfo(1000, 0))
    for instance in top.each_inst():
        if instance.cell.name.startswith(("RM_IHPSG13", "dss_site")):
            top.shapes(outline).insert(instance.bbox())
    properties = lay.LayerPropertiesNode()
    properties.source = f"1000/0@{index + 1}"
    properties.fill_color = 0x808080
    properties.frame_color = 0x404040
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"fill_picture: {png}, layer {layer} and its fill over {top.name}, {width} x {height}")


main(gds, png, int(layer), int(globals().get("width", 1600)))  # noqa: F821
