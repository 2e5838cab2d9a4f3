#!/usr/bin/env python3
# ============================================================================
# antenna_gate.py : one gate on a long Metal1 wire, no diode
# ============================================================================

import sys

import klayout.db as db

# Layers (number, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# A 0.13 x 1.0 um gate, its poly led off the active area to a contact, and
# 100 um of Metal1 on it: a ratio near 390 against the limit of 200.
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.5, 0.565, 2.0)
box(GATPOLY, 0.3, 1.5, 0.7, 2.0)
box(CONT, 0.41, 1.66, 0.57, 1.82)
box(METAL1, 0.3, 1.55, 100.3, 2.05)

layout.write(sys.argv[1])
