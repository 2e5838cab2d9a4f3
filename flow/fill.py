# ============================================================================
# fill.py : Activ and GatPoly fill, tiled, in the top cell
# ============================================================================

import sys
import time

import pya

# Variables from klayout -rd: input, output, tile, clearance, seal_margin,
# threads

start = time.time()
tile_um = float(tile)
clearance_um = float(clearance)
seal_margin_um = float(seal_margin)
thread_count = int(threads)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def micron(value):
    return int(round(value / dbu))


def box(left, bottom, right, top_edge):
    return pya.Box(micron(left), micron(bottom), micron(right), micron(top_edge))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
activ_fill   = layer(1, 22)
activ_nofill = layer(1, 23)
poly_fill    = layer(5, 22)
poly_nofill  = layer(5, 23)
edge_seal    = layer(39, 0)

# Layers that the fill must keep clear of where they lie in the top cell
# itself; shapes inside cells are covered by the cell outlines.
front_end = [layer(*pair) for pair in [
    (1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
    (31, 0), (32, 0), (46, 21)]]

# Cells that hold filler shapes alone (datatype 22) are the kit's metal fill.
filler_datatype = 22

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------
# Each step holds an Activ bar and a GatPoly bar side by side.  Bars never
# overlap, so GFil.j does not apply.  They keep enough margin inside their
# step's edges that any two steps which do not overlap, from either
# pattern, meet AFil.b (0.42) and GFil.c (0.8).
# GatPoly gets the larger share of the coarse step (36% against 32%) because
# the pad ring holds almost none, and GatPoly is the layer furthest below
# its limit.
class Pattern:
    def __init__(self, name, step, activ, poly):
        self.name = name
        self.step = step
        self.cell = layout.create_cell(name)
        self.index = self.cell.cell_index()
        self.cell.shapes(activ_fill).insert(box(*activ))
        self.cell.shapes(poly_fill).insert(box(*poly))
        self.box = box(0.0, 0.0, step, step)
        self.vectors = (pya.Vector(micron(step), 0), pya.Vector(0, micron(step)))


# Steps in um, bars as (left, bottom, right, top) inside the step
coarse = Pattern("ff_fill_coarse", 5.0, (0.25, 0.25, 2.05, 4.75), (2.45, 0.40, 4.60, 4.60))
fine   = Pattern("ff_fill_fine",   2.5, (0.25, 0.25, 1.25, 2.25), (1.55, 0.40, 2.25, 2.10))

# ----------------------------------------------------------------------------
# Area inside the seal ring
# ----------------------------------------------------------------------------
seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    print(f"ERROR {input}: no seal ring (EdgeSeal 39/0) in {top.name}")
    sys.exit(1)
inside = inside.sized(-micron(seal_margin_um))


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
def is_filler(cell):
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == filler_datatype:
            continue
        if not cell.bbox(index).empty():
            return False
    return True


# Every cell but the seal ring and the kit's metal fill is a keep-out, vias
# included, so that no device layer lies over a cell.
seal_cells = set()
for index in top.each_child_cell():
    if not layout.cell(index).bbox(edge_seal).empty():
        seal_cells.add(index)

keepout_cells = {}
keepout = pya.Region()
outlines = 0
for instance in top.each_inst():
    index = instance.cell_index
    if index in seal_cells:
        continue
    if index not in keepout_cells:
        keepout_cells[index] = not is_filler(layout.cell(index))
    if keepout_cells[index]:
        keepout.insert(instance.bbox())
        outlines += 1

for index in front_end:
    keepout.insert(top.shapes(index))
keepout.merge()
keepout = keepout.sized(micron(clearance_um))
keepout.insert(pya.Region(top.begin_shapes_rec(activ_nofill)))
keepout.insert(pya.Region(top.begin_shapes_rec(poly_nofill)))
print(f"FILL keep-outs: {outlines} cell outlines, {clearance_um} um clearance")

# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------
# Both patterns keep one global origin, so that steps in neighbouring tiles
# never come closer than inside one tile.  The fine pattern takes what the
# coarse one leaves along the keep-outs.
scratch = layout.create_cell("ff_fill_scratch")
origin = pya.Point(0, 0)


class FillTile(pya.TileOutputReceiver):
    def put(self, ix, iy, tile_box, region, dbu_value, clip):
        left = pya.Region()
        scratch.fill_region(region, coarse.index, coarse.box,
                            *coarse.vectors, origin, left, pya.Vector(0, 0))
        scratch.fill_region(left, fine.index, fine.box,
                            *fine.vectors, origin)


processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = thread_count
processor.tile_size(tile_um, tile_um)
processor.input("inside", inside)
processor.input("keepout", keepout)
processor.output("fill", FillTile())
processor.queue("_output(fill, (inside & _tile) - keepout)")
processor.execute("Activ and GatPoly fill")

# Fill goes into the top cell as plain shapes.
steps = {}
for instance in scratch.each_inst():
    name = instance.cell.name
    steps[name] = steps.get(name, 0) + instance.size()
for pattern in (coarse, fine):
    print(f"FILL {pattern.name}: {steps.get(pattern.name, 0)} steps of {pattern.step} um")
if not steps:
    print(f"ERROR {input}: no room for fill inside the seal ring")
    sys.exit(1)

scratch.flatten(True)
for index in (activ_fill, poly_fill):
    top.shapes(index).insert(scratch.shapes(index))
layout.delete_cell(scratch.cell_index())
for pattern in (coarse, fine):
    if layout.is_valid_cell_index(pattern.index):
        layout.delete_cell(pattern.index)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"FILL {output}: {time.time() - start:.0f} s")
