#!/usr/bin/env python3
# Two gates with 24 um2 of Metal2 each: one reaches its diode on Metal1, the other only through Metal3.
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_jump")


def box(name, x1, y1, x2, y2, dy):
    layer = layout.layer(*LAYERS[name])
    top.shapes(layer).insert(db.DBox(x1, y1 + dy, x2, y2 + dy))


# GATE WITH A LONG METAL2 WIRE
# The gate is 0.13 x 0.5 um, so 24 um2 of Metal2 gives a ratio of about 370.
def gate_with_wire(dy):
    box("Activ", 0.0, 0.0, 1.0, 0.5, dy)
    box("GatPoly", 0.435, -0.3, 0.565, 1.6, dy)
    box("GatPoly", 0.3, 1.2, 0.7, 1.6, dy)
    box("Cont", 0.42, 1.32, 0.58, 1.48, dy)
    box("Metal1", 0.3, 1.2, 0.7, 1.6, dy)
    box("Via1", 0.41, 1.31, 0.59, 1.49, dy)
    box("Metal2", 0.3, 1.2, 60.3, 1.6, dy)


# DIODE OF 1 UM2
def diode(x, dy):
    box("Activ", x - 0.5, 0.0, x + 0.5, 1.0, dy)
    box("Cont", x - 0.08, 0.42, x + 0.08, 0.58, dy)
    box("Metal1", x - 0.2, 0.3, x + 0.2, 1.6, dy)


# PROTECTED GATE
# The diode sits under the far end of the wire and is joined on Metal1 and Via1.
protected = 0.0
gate_with_wire(protected)
diode(60.0, protected)
box("Via1", 59.91, 1.31, 60.09, 1.49, protected)

# GATE WHOSE DIODE ONLY METAL3 JOINS
# Through Metal2 the gate is unprotected, which the kit's deck misses because it takes the
# diode from the whole net.
jump = 10.0
gate_with_wire(jump)
box("Via2", 60.01, 1.31, 60.19, 1.49, jump)
box("Metal3", 59.9, 1.2, 70.2, 1.6, jump)
box("Via2", 69.91, 1.31, 70.09, 1.49, jump)
box("Metal2", 69.8, 1.2, 70.2, 1.6, jump)
box("Via1", 69.91, 1.31, 70.09, 1.49, jump)
diode(70.0, jump)

layout.write(sys.argv[1])
