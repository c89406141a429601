#!/usr/bin/env python3
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def shape(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# one 0.5 um2 gate whose poly contact reaches a 2,000 um2 Metal2 plate, with no diffusion on the net
shape(1, 0, 0, 2, 1)
shape(5, 0.8, -0.5, 1.3, 2.0)
shape(6, 0.95, 1.6, 1.11, 1.76)
shape(8, 0.8, 1.5, 1.3, 1.9)
shape(19, 0.95, 1.6, 1.14, 1.79)
shape(10, 0.5, 1.4, 100.5, 21.4)

layout.write(sys.argv[1])
