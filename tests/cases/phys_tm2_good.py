#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parents[2]
target = Path(sys.argv[1]) if len(sys.argv) > 1 else PROJECT / "build/tests/phys_tm2_good.gds"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("phys_tm2_good")
metal = layout.layer(134, 0)

# two 10 um straps exactly 5 um apart over 300 um
top.shapes(metal).insert(db.DBox(0, 0, 300, 10))
top.shapes(metal).insert(db.DBox(0, 15, 300, 25))

# an 8 um strap beside a 2 um line, 3 um apart over exactly 50 um
top.shapes(metal).insert(db.DBox(0, 100, 50, 108))
top.shapes(metal).insert(db.DBox(0, 111, 50, 113))

# two lines exactly 5 um wide, 3 um apart over 200 um
top.shapes(metal).insert(db.DBox(0, 200, 200, 205))
top.shapes(metal).insert(db.DBox(0, 208, 200, 213))

target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target))
print(f"wrote {target}")
