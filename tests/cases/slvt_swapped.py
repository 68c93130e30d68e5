"""Write a copy of a database with every RVT cell swapped for its SLVT twin."""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_R"):
        continue
    twin = db.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"slvt_swapped: {swapped} RVT cells swapped for SLVT")
odb.write_db(db, sys.argv[2])
