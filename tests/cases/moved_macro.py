"""Write a copy of a placed database with the link memory moved 5 um north."""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram7_256x32":
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + 5 * block.getDbUnitsPerMicron())
        inst.setPlacementStatus("FIRM")
        print(f"moved_macro: {inst.getName()} moved to y {(y + 5000) / 1000:.3f} um")
odb.write_db(db, sys.argv[2])
