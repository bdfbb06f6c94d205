#!/usr/bin/env python3
"""Writes a faulty copy of the lane's GDS for scripts/lane_in_chip.py: one
Metal2 shape of the lane's own wiring is removed and one cell instance moves
by one site (0.48 um), as a stale or edited lane GDS would differ."""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
lane = layout.cell("ingoda_lane")
metal2 = layout.find_layer(10, 0)
shape = next(iter(lane.shapes(metal2).each()))
lane.shapes(metal2).erase(shape)
inst = next(i for i in lane.each_inst() if i.cell.name.startswith("sg13g2_") and not i.cell.name.startswith("sg13g2_fill"))
inst.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
layout.write(target)
print(f"removed one Metal2 shape of ingoda_lane, moved {inst.cell.name} by 0.48 um")
