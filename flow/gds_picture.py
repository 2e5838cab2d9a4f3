# ============================================================================
# gds_picture.py : layout picture from the finished GDS
# ============================================================================

import os
import re
import xml.etree.ElementTree as tree

import pya

# Variables from klayout -rd: gds, image, width

# ----------------------------------------------------------------------------
# Kit layers by name
# ----------------------------------------------------------------------------
kit_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
kit_layers = {}
for properties in tree.parse(kit_properties).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source:
        layer, datatype = source.split("@")[0].split("/")
        kit_layers[name] = pya.LayerInfo(int(layer), int(datatype))

drawn = [
    "prBoundary.boundary",
    "SRAM.drawing",
    "TopMetal1.drawing",
    "TopMetal2.drawing",
    "Passiv.drawing",
    "EdgeSeal.drawing",
]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Only the drawn layers are read, which leaves out the fill and the lower
# metals and keeps the read to a few seconds.
layer_map = pya.LayerMap()
for index, name in enumerate(drawn):
    layer_map.map(kit_layers[name], index)
options = pya.LoadLayoutOptions()
options.layer_map = layer_map
options.create_other_layers = False
layout = pya.Layout()
layout.read(gds, options)
top = layout.top_cell()

layers = {}
for name in drawn:
    layers[name] = layout.find_layer(kit_layers[name])
    if layers[name] is None or top.begin_shapes_rec(layers[name]).at_end():
        raise RuntimeError(f"{gds} has no shapes on {name} ({kit_layers[name]})")

# Pad and macro outlines
kinds = {
    "pads":   r"sg13g2_(IOPad|Corner)",
    "macros": r"RM_IHPSG13_",
}
for kind, pattern in kinds.items():
    layers[kind] = layout.layer(pya.LayerInfo(kind))
    for instance in top.each_inst():
        if re.match(pattern, instance.cell.name):
            top.shapes(layers[kind]).insert(instance.bbox())
    count = top.shapes(layers[kind]).size()
    if count == 0:
        raise RuntimeError(f"{gds} has no {kind}")
    print(f"gds_picture: {count} {kind}")

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# Layers from the bottom up.  prBoundary is drawn one level down only,
# from the cell instances, because the top cell's own boundary covers the
# whole die.  Levels are given as (first, last + 1).
SOLID = 0
HOLLOW = 1
style = [
    # layer                  fill       frame      pattern  levels  frame width
    ("prBoundary.boundary", "#d5dde6", "#d5dde6", SOLID,   (1, 2), 0),
    ("pads",                "#a9dfbf", "#a9dfbf", SOLID,   None,   0),
    ("macros",              "#e8daef", "#e8daef", SOLID,   None,   0),
    ("SRAM.drawing",        "#a57fcb", "#a57fcb", SOLID,   None,   0),
    ("TopMetal1.drawing",   "#eda66f", "#eda66f", SOLID,   None,   0),
    ("TopMetal2.drawing",   "#d2766c", "#d2766c", SOLID,   None,   0),
    ("pads",                "#1e8449", "#1e8449", HOLLOW,  None,   2),
    ("macros",              "#5b2c6f", "#5b2c6f", HOLLOW,  None,   2),
    ("Passiv.drawing",      "#f4d03f", "#9a7d0a", SOLID,   None,   0),
    ("EdgeSeal.drawing",    "#1c2833", "#1c2833", SOLID,   None,   0),
]
for name, fill, frame, pattern, levels, frame_width in style:
    info = layout.get_info(layers[name])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.name or f'{info.layer}/{info.datatype}'}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = pattern
    node.width = frame_width
    if levels:
        node.lower_hier_level, node.upper_hier_level = levels
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
# Threefold oversampling smooths the top-metal mesh straps, which are about one
# pixel wide at this scale.
box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(image, int(width), height, 0, 3, 0, pya.DBox(), False)
print(f"gds_picture: {image}, {width} x {height} pixels")
