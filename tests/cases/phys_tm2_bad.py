#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parents[2]
target = Path(sys.argv[1]) if len(sys.argv) > 1 else PROJECT / "build/tests/phys_tm2_bad.gds"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("phys_tm2_bad")
metal = layout.layer(134, 0)

# two 10 um straps 4.9 um apart over 300 um
top.shapes(metal).insert(db.DBox(0, 0, 300, 10))
top.shapes(metal).insert(db.DBox(0, 14.9, 300, 24.9))

# an 8 um strap beside a 2 um line, 3 um apart over 60 um
top.shapes(metal).insert(db.DBox(0, 100, 60, 108))
top.shapes(metal).insert(db.DBox(0, 111, 60, 113))

target.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(target))
print(f"wrote {target}")
