import os
import sys

import odb

# a channel floorplan whose logic grew by a tenth of the free core after the outline was derived
source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("sg13g2_dlygate4sd3_1")

core = block.getCoreArea()
core_area = core.dx() * core.dy()
macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
added = 0.10 * (core_area - macro_area)
count = int(added / (master.getWidth() * master.getHeight())) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"grown_{index}")

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
odb.write_db(database, target)
print(f"added {count} {master.getName()} to {block.getName()}, wrote {target}")
