"""Write a copy of a placed database with one first synchronizer stage of lane 0's
write pointer moved to the far corner of the core."""

import sys

import odb

FLOP = "u_buffer0.u_write_pointer_sync.stage1_q_n[3]"

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()

moved = 0
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if name.startswith(FLOP) and inst.getMaster().getName().startswith("DFF"):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(core.xMax() - inst.getMaster().getWidth(), core.yMax() - inst.getMaster().getHeight())
        moved += 1
        print(f"moved_synchronizer: {name} moved to the north-east corner")
if moved != 1:
    sys.exit(f"moved_synchronizer: found {moved} instances of {FLOP}")
odb.write_db(db, sys.argv[2])
