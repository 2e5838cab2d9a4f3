# ============================================================================
# ragged_metal.py : routed-like Metal2 to Metal5 inside a seal ring
# ============================================================================
# Generates the input of make fill-rules, run as klayout -zz -r with
# -rd output=FILE.  The wires stand at spacings that leave free room from 0
# to 3 um wide between them, as routing does.  With -rd narrow_fill=1 a
# Metal2 filler 0.5 um wide is added, for make drc-cuts-case.

import random

import pya

SIZE = 300.0
SEAL_WIDTH = 10.0
# Drawing layers of Metal2 to Metal5; even layers run along x
LAYERS = [10, 30, 50, 67]


def micron(value):
    return int(round(value / 0.001))


def box(left, bottom, right, top):
    return pya.Box(micron(left), micron(bottom), micron(right), micron(top))


def grid(value):
    return round(value / 0.01) * 0.01


def wires(shapes, along_x, rng):
    position = 30.0
    while position < SIZE - 30.0:
        width = grid(rng.uniform(0.2, 0.4))
        start = 30.0
        while start < SIZE - 40.0:
            length = grid(rng.uniform(2.0, 40.0))
            end = min(start + length, SIZE - 30.0)
            if along_x:
                shapes.insert(box(start, position, end, position + width))
            else:
                shapes.insert(box(position, start, position + width, end))
            start = grid(end + rng.uniform(0.6, 6.0))
        position = grid(position + width + rng.uniform(0.6, 4.0))


def main():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ragged_metal")
    rng = random.Random(47)

    ring = pya.Region(box(0.0, 0.0, SIZE, SIZE)) - pya.Region(
        box(SEAL_WIDTH, SEAL_WIDTH, SIZE - SEAL_WIDTH, SIZE - SEAL_WIDTH))
    top.shapes(layout.layer(39, 0)).insert(ring)

    # metal_fill.py keeps SRAM outlines clear and needs one
    macro = layout.create_cell("RM_IHPSG13_outline")
    macro.shapes(layout.layer(8, 0)).insert(box(0.0, 0.0, 12.0, 12.0))
    top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(micron(140.0), micron(140.0))))

    for order, number in enumerate(LAYERS):
        wires(top.shapes(layout.layer(number, 0)), order % 2 == 0, rng)

    if globals().get("narrow_fill"):
        top.shapes(layout.layer(10, 22)).insert(box(150.0, 20.0, 150.5, 24.0))

    options_save = pya.SaveLayoutOptions()
    options_save.write_context_info = False
    layout.write(output, options_save)


main()
