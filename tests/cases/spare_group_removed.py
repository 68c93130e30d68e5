"""Write a copy of a database with spare group 5 removed, its cells and tie nets."""

import sys
from pathlib import Path

import odb

GROUP = "spare_g05_"

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
removed = [inst for inst in block.getInsts() if inst.getName().startswith(GROUP)]
if not removed:
    sys.exit(f"spare_group_removed: no cells {GROUP}* in {sys.argv[1]}")
ties = [net for net in block.getNets() if net.getName() in (GROUP + "low", GROUP + "high")]
for net in ties:
    net.setDoNotTouch(False)
for inst in removed:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
for net in ties:
    odb.dbNet_destroy(net)
output = Path(sys.argv[2])
output.parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, str(output))
print(f"spare_group_removed: wrote {output} without the {len(removed)} cells of {GROUP}*")
