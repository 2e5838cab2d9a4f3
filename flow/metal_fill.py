# ============================================================================
# metal_fill.py : Metal2 to Metal5 fill, tiled, in the top cell
# ============================================================================
#
# The kit's metal filler places 5 x 2 um pieces on a fixed grid, and between
# routed nets it finds little room: after it, Metal2 to Metal5 stood below the
# 25% local density (MFil.h) in the routed core and Metal2 below its 35%
# global density (M2.j) in run R3.  Squares on a fixed grid still left
# Metal2 at 23% there, since the free room between its wires is ragged.
# This step fills the free room itself, cut into pieces, on the filler
# datatype, up to a target density per tile.
#
# Rules kept (the kit's deck, 5.18, and its extra rules): MFil.c, 0.42 um
# from any Metal(n) shape; MFil.a2, no filler wider than 5 um; MFil.a1, none
# narrower than 1 um; MFil.b, 0.42 um between fillers; MFil.d, 1 um from
# TRANS.  Pieces keep 0.45 um from the kit's own fill and from each other,
# so that no two merge into a wider shape.  SRAM macros keep their Metal1 to
# Metal4 to themselves, and pad cells are left out whole.
#
# Variables from klayout -rd: input, output, tile, seal_margin, threads,
# layers (comma-separated drawing layer numbers)

import sys
import time

import pya

start = time.time()
tile_um = float(tile)
seal_margin_um = float(seal_margin)
thread_count = int(threads)
layer_numbers = [int(number) for number in layers.split(",")]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

FILLER = 22
NOFILL = 23
CLEARANCE = 0.45
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
TRANS_CLEARANCE = 1.05
# Metal5 lies above the SRAMs' own wiring, which ends at Metal4.
MACRO_LAYERS = {8, 10, 30, 50}


def micron(value):
    return int(round(value / dbu))


def box(left, bottom, right, top_edge):
    return pya.Box(micron(left), micron(bottom), micron(right), micron(top_edge))


# ----------------------------------------------------------------------------
# Area inside the seal ring
# ----------------------------------------------------------------------------
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    print(f"ERROR {input}: no seal ring (EdgeSeal 39/0) in {top.name}")
    sys.exit(1)
inside = inside.sized(-micron(seal_margin_um))

# ----------------------------------------------------------------------------
# Outlines kept clear: pads on every layer, SRAMs below Metal5
# ----------------------------------------------------------------------------
pads = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_IOPad") or name.startswith("bondpad"):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
pads.merge()
macros.merge()
print(f"METAL FILL keep-outs: {pads.count()} pad areas, {macros.count()} macro areas")
if macros.is_empty():
    print(f"ERROR {input}: no SRAM macro found in {top.name}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# In each tile the free area is what lies the clearance away from every
# shape of the layer, drawn or filled.  A grid of gaps, one clearance wide
# at a 5 um pitch on one global origin, cuts it into pieces no wider than
# MFil.a2 allows and keeps them apart; an opening then drops every part
# narrower than MIN_WIDTH, and pieces under MIN_AREA go.
PITCH = 5.0
MIN_WIDTH = 1.0
MIN_SPACE = 0.42
MIN_AREA = 1.0


def gaps(area_box):
    pitch = micron(PITCH)
    gap = micron(CLEARANCE)
    grid = pya.Region()
    x = (area_box.left // pitch) * pitch
    while x <= area_box.right:
        grid.insert(pya.Box(x, area_box.bottom, x + gap, area_box.top))
        x += pitch
    y = (area_box.bottom // pitch) * pitch
    while y <= area_box.top:
        grid.insert(pya.Box(area_box.left, y, area_box.right, y + gap))
        y += pitch
    return grid


def opened(pieces):
    half = micron(MIN_WIDTH / 2)
    pieces = pieces.sized(-half).sized(half)
    return pieces.with_area(micron(1) * micron(MIN_AREA), None, False)


# An opening leaves steps where two widths meet, and the extra rules measure
# width and space between the corners of such steps too.  Each piece that
# fails either check gives way to rectangles cut from it, each kept the
# clearance from the last.
def rectangles(piece):
    best = pya.Region()
    for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
        slabs = sorted((part.bbox() for part in piece.decompose_trapezoids(mode)),
                       key=lambda slab: slab.area(), reverse=True)
        kept = pya.Region()
        for slab in slabs:
            room = opened(pya.Region(slab) - kept.sized(micron(CLEARANCE)))
            for part in room.each():
                if part.is_box():
                    kept.insert(part)
        if kept.area() > best.area():
            best = kept
    return best


def faults(pieces):
    found = pieces.width_check(micron(MIN_WIDTH)).edges()
    found += pieces.space_check(micron(MIN_SPACE)).edges()
    return found


def legal(pieces):
    found = faults(pieces)
    if found.is_empty():
        return pieces
    fixed = pieces.not_interacting(found)
    for piece in pieces.interacting(found).each():
        fixed += rectangles(piece)
    fixed = fixed.not_interacting(faults(fixed))
    if not faults(fixed).is_empty():
        raise RuntimeError("fill pieces still break the width or space rule")
    return fixed


class FillTile(pya.TileOutputReceiver):
    def put(self, ix, iy, tile_box, region, dbu_value, clip):
        # An error here would otherwise be lost inside the tiling processor.
        try:
            if region.is_empty():
                return
            free[(ix, iy)] = legal(opened(region - gaps(region.bbox())))
        except Exception as error:
            errors.append(f"tile {ix},{iy}: {error}")


class UsedTile(pya.TileOutputReceiver):
    def put(self, ix, iy, tile_box, region, dbu_value, clip):
        try:
            used[(ix, iy)] = (region.area(), tile_box)
        except Exception as error:
            errors.append(f"tile {ix},{iy}: {error}")


# Filling all the free room took Metal5 to 68% globally, over the 60% that
# Mn.k allows.  So each tile is filled up to TARGET of its area inside the
# seal ring, counting what the layer already holds there: where the free
# room holds more, a share of the 5 um grid cells keeps its pieces, the
# cells chosen by a fixed pattern so that the share spreads evenly.
TARGET = 0.40
SHARES = 20


def share_of(pieces, fraction):
    keep = min(SHARES, int(fraction * SHARES) + 1)
    pitch = micron(PITCH)
    chosen = pya.Region()
    for piece in pieces.each():
        centre = piece.bbox().center()
        i = centre.x // pitch
        j = centre.y // pitch
        if (3 * i + 7 * j) % SHARES < keep:
            chosen.insert(piece)
    return chosen


# Tiles start on the gap grid, so that a tile's edge runs along a gap and no
# piece is cut in two by it.
if tile_um % PITCH:
    print(f"ERROR {input}: tile {tile_um} um is no multiple of the {PITCH} um pitch")
    sys.exit(1)

trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
trans.merge()
trans = trans.sized(micron(TRANS_CLEARANCE))

errors = []
total_added = 0
for number in layer_numbers:
    drawing = layout.layer(number, 0)
    filler = layout.layer(number, FILLER)
    nofill = layout.layer(number, NOFILL)
    free = {}
    used = {}

    blocked = pads.dup()
    if number in MACRO_LAYERS:
        blocked += macros

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(tile_um, tile_um)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(2 * CLEARANCE, 2 * CLEARANCE)
    processor.input("inside", inside)
    processor.input("blocked", blocked)
    processor.input("metal", top.begin_shapes_rec(drawing))
    processor.input("filled", top.begin_shapes_rec(filler))
    processor.input("nofill", top.begin_shapes_rec(nofill))
    processor.input("trans", trans)
    processor.var("clearance", micron(CLEARANCE))
    processor.output("fill", FillTile())
    processor.output("used", UsedTile())
    processor.queue("_output(fill, (inside & _tile) - blocked - nofill - trans"
                    " - (metal + filled).sized(clearance))")
    processor.queue("_output(used, (metal + filled) & _tile)")
    processor.execute(f"Metal {number} fill")
    if errors:
        print(f"ERROR {input}: layer {number}: {errors[0]} ({len(errors)} tiles)")
        sys.exit(1)
    if len(used) < len(free):
        print(f"ERROR {input}: layer {number}: {len(free)} tiles of fill, {len(used)} measured")
        sys.exit(1)

    added = pya.Region()
    thinned = 0
    for key, pieces in free.items():
        used_area, tile_box = used[key]
        tile_area = (inside & pya.Region(tile_box)).area()
        need = TARGET * tile_area - used_area
        if need <= 0:
            continue
        room = pieces.area()
        if room > need:
            pieces = share_of(pieces, need / room)
            thinned += 1
        added += pieces
    if added.is_empty():
        print(f"ERROR {input}: no room for fill on layer {number}")
        sys.exit(1)
    top.shapes(filler).insert(added)
    area = added.area() * dbu * dbu
    total_added += area
    print(f"METAL FILL layer {number}: {added.count()} pieces, {area:.0f} um2 added, "
          f"{len(free)} tiles, {thinned} thinned")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"METAL FILL {output}: {total_added:.0f} um2 on {len(layer_numbers)} layers, "
      f"{time.time() - start:.0f} s")
