#!/usr/bin/env python3
"""Write the GDS of a release diff selftest folder: top ipred, its 10 um wide outline (HEIGHT um high, 10 if not
given), and COUNT cell references."""

import sys

import klayout.db as db

folder, count = sys.argv[1], int(sys.argv[2])
height = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
layout = db.Layout()
top = layout.create_cell("ipred")
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 10, height))
for index in range(count):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(float(index), 0.0)))
layout.write(f"{folder}/ipred.gds")
