#!/usr/bin/env python3
"""Writes a 1.9 mm die whose layers break the density rules in known places."""

import sys

import klayout.db as db

DIE = 1900.0


def um(value):
    return int(round(value * 1000))


def stripes(cell, layer, width, pitch):
    for x in range(0, um(DIE), um(pitch)):
        cell.shapes(layer).insert(db.Box(x, 0, x + um(width), um(DIE)))


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_bad")
top.shapes(layout.layer(39, 4)).insert(db.Box(0, 0, um(DIE), um(DIE)))

# Activ only in the lower left corner: too little overall, too much in the
# first window and nothing in the windows that end on the top and right edges
top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, um(700), um(700)))

# Metal1 at 50% in drawn and fill shapes, which passes
stripes(top, layout.layer(8, 0), 0.5, 2.0)
for x in range(um(1.0), um(DIE), um(2.0)):
    top.shapes(layout.layer(8, 22)).insert(db.Box(x, 0, x + um(0.5), um(DIE)))

# Metal2 at 20%, Metal3 at 80%, Metal4 and Metal5 at 45%
stripes(top, layout.layer(10, 0), 0.4, 2.0)
stripes(top, layout.layer(30, 0), 1.6, 2.0)
stripes(top, layout.layer(50, 22), 0.9, 2.0)
stripes(top, layout.layer(67, 0), 0.9, 2.0)

# TopMetal1 at 30%, TopMetal2 at 80%
stripes(top, layout.layer(126, 0), 3.0, 10.0)
stripes(top, layout.layer(134, 0), 8.0, 10.0)

layout.write(sys.argv[1])
