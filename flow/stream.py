# ============================================================================
# stream.py : GDS of the routed DEF with the kit's cell layouts
# ============================================================================

import re
import sys

import pya

# Variables from klayout -rd: def_file, lef_files, map_file, tech_file,
# gds_files, allow_empty, output

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# LEF and map paths are given in full, because the technology file would
# look for them beside the DEF and lose the signal vias without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells drawn from LEF abstracts are emptied, so that the kit's layouts
# read below take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in gds_files.split():
    layout.read(gds)

# ----------------------------------------------------------------------------
# Top cell only
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top.name}")
        errors += 1

if errors:
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
result.write(output, save)
print(f"STREAM {output}: {result.cells()} cells")
