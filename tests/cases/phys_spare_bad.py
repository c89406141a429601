"""Write a copy of a placed level in which one spare buffer is gone and one spare gate has lost its
dont_touch, as a resizer that removes unused gates would leave it, for check_floorplan.py to reject.

    openroad -python -exit tests/cases/phys_spare_bad.py RESULTS_DIR OUT_DIR
"""

import os
import shutil
import sys

import odb

results, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "3_place.odb"))
block = db.getChip().getBlock()

removed = block.findInst("spare_0_buf_1")
loosened = block.findInst("spare_1_nand_0")
if removed is None or loosened is None:
    sys.exit(f"no spare cells in {results}/3_place.odb")
# the database refuses to destroy a dont_touch cell or to take it off a dont_touch net
removed.setDoNotTouch(False)
block.findNet("spare_0_low").setDoNotTouch(False)
odb.dbInst_destroy(removed)
loosened.setDoNotTouch(False)

odb.write_db(db, os.path.join(out, "3_place.odb"))
shutil.copy(os.path.join(results, "2_floorplan.odb"), out)
print(f"spare_0_buf_1 removed and dont_touch cleared on spare_1_nand_0 in {out}/3_place.odb")
