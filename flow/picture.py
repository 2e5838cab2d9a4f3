# ============================================================================
# picture.py : layout picture from a stage's DEF
# ============================================================================

import re

import pya

# Variables from klayout -rd: def_file, lef_files, image, width

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The kit's LEF macros name a FOREIGN cell; their LEF geometry is taken
# instead of leaving them empty for a GDS that is not loaded here.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
design = pya.Layout()
design.read(def_file, options)
design_top = design.top_cell()

# ----------------------------------------------------------------------------
# Outlines by kind
# ----------------------------------------------------------------------------
# Every instance is drawn as its outline on a layer of its kind, in a flat
# layout of its own, because standard cells are too small at this scale to
# show their own shapes.
layout = pya.Layout()
layout.dbu = design.dbu
top = layout.create_cell(design_top.name)
kinds = {
    "rows":   ("#e4e4e4", "#e4e4e4"),
    "cells":  ("#3a7bd5", "#3a7bd5"),
    "macros": ("#8e44ad", "#4a235a"),
    "pads":   ("#27ae60", "#145a32"),
}
layers = {kind: layout.layer(pya.LayerInfo(100 + index, 0, kind)) for index, kind in enumerate(kinds)}


def kind_of(name):
    if re.match(r"sg13g2_(fill|decap)_", name):
        return "rows"
    if name.startswith("RM_IHPSG13"):
        return "macros"
    if re.match(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad", name):
        return "pads"
    return "cells"


for instance in design_top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    top.shapes(layers[kind_of(instance.cell.name)]).insert(instance.bbox())

# Rows from the DEF's ROW statements
units = 1000.0
row_height = 3.78
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            box = pya.DBox(x / units, y / units, (x + count * step) / units, y / units + row_height)
            top.shapes(layers["rows"]).insert(box)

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
for kind, (fill, frame) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{kind}@1"
    node.source_layer_index = layers[kind]
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(image, int(width), height)
