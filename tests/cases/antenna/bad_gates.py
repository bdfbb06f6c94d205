#!/usr/bin/env python3
"""Writes a small GDS with three gates on large metal, as the bad case of
the strict antenna check (mk/antenna.mk). Generated at run time, never kept.

Each gate is 0.13 um of GatPoly across 1 um of Activ (0.13 um2), its poly
contacted outside the Activ to a Metal1 plate of 200 um2 (a ratio of
about 1,540 against the limit of 200):
  gate_bare    nothing else on the plate: must be marked;
  gate_diode   a contacted n-Activ diode of 4 um2 on the same Metal1
               plate: must not be marked;
  gate_high    the same diode, joined only through a Metal2 strap: must be
               marked from Metal1, since the diode is not on the plate while
               Metal1 is etched.
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}


def box(spec, x1, y1, x2, y2):
    top.shapes(layers[spec]).insert(db.DBox(x1, y1, x2, y2))


def gate(x0, diode):
    # transistor: Activ 1 um tall, poly across it and out to a contact
    box(ACTIV, x0, 0.0, x0 + 0.6, 1.0)
    box(GATPOLY, x0 + 0.235, -0.2, x0 + 0.365, 1.8)
    box(GATPOLY, x0 + 0.15, 1.3, x0 + 0.45, 1.8)
    box(CONT, x0 + 0.21, 1.46, x0 + 0.37, 1.62)
    # plate: 10 um by 20 um of Metal1 over the contact
    box(METAL1, x0 - 4.7, 1.3, x0 + 5.3, 21.3)
    if diode is None:
        return
    # diode: 2 um by 2 um of n-Activ with a contact, 4 um to the side
    dx = x0 + 8.0
    box(ACTIV, dx, 0.0, dx + 2.0, 2.0)
    box(CONT, dx + 0.92, 0.92, dx + 1.08, 1.08)
    if diode == "metal1":
        box(METAL1, x0 + 5.0, 0.7, dx + 1.3, 1.6)
    else:
        # its own Metal1 pad, then a Metal2 strap back to the plate
        box(METAL1, dx + 0.7, 0.7, dx + 1.3, 1.3)
        box(VIA1, dx + 0.905, 0.905, dx + 1.095, 1.095)
        box(VIA1, x0 + 4.905, 2.905, x0 + 5.095, 3.095)
        box(METAL2, x0 + 4.7, 0.7, dx + 1.3, 3.3)


gate(0.0, None)       # gate_bare
gate(30.0, "metal1")  # gate_diode
gate(60.0, "metal2")  # gate_high
layout.write(sys.argv[1])
