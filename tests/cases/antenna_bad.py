#!/usr/bin/env python3
# bad input of the stricter antenna check: a 0.13 um2 gate on about 150 um2 of Metal1, and with
# --diode the same gate with a contacted n+ diode on the wire
# usage: antenna_bad.py OUT.gds [--diode]
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 2.0, 1.0)          # Activ
box(5, 0.8, -0.5, 0.93, 1.5)        # GatPoly across it
box(5, 0.6, 1.5, 1.13, 2.2)         # poly pad on field
box(6, 0.78, 1.7, 0.94, 1.86)       # contact
box(8, 0.5, 1.5, 100.0, 3.0)        # Metal1 antenna
if "--diode" in sys.argv[2:]:
    box(1, 5.0, 1.5, 6.0, 2.5)      # Activ outside the gate: an n+ diode
    box(6, 5.42, 1.92, 5.58, 2.08)  # contact to the Metal1 wire
layout.write(sys.argv[1])
