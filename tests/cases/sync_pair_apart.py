"""Write a copy of a placed database with the second stage of lane 2's lock synchronizer
moved to the far corner of the core, and a buffer put between the stages of bit 4 of lane
1's read pointer synchronizer."""

import sys
from pathlib import Path

import odb

MOVED = "u_lock_sync2.stage1_q"
BUFFERED = "u_buffer1.u_read_pointer_sync.stage1_q_n[4]"


def first_stage(block, prefix):
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "").startswith(prefix) and inst.getMaster().getName().startswith("DFF")]
    if len(found) != 1:
        sys.exit(f"sync_pair_apart: found {len(found)} instances of {prefix}")
    return found[0]


def second_stage(first):
    net = first.findITerm("QN").getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1:
        sys.exit(f"sync_pair_apart: {first.getName()} drives {len(loads)} pins")
    return net, loads[0]


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()

# Move a second stage away
_, load = second_stage(first_stage(block, MOVED))
second = load.getInst()
second.setPlacementStatus("PLACED")
second.setLocation(core.xMax() - second.getMaster().getWidth(), core.yMax() - second.getMaster().getHeight())
print(f"sync_pair_apart: {second.getName()} moved to the north-east corner")

# Put a buffer between the stages of another pair
first = first_stage(block, BUFFERED)
net, load = second_stage(first)
net.setDoNotTouch(False)
buffer = odb.dbInst_create(block, db.findMaster("BUFx2_ASAP7_75t_R"), "sync_case_buffer")
buffered = odb.dbNet_create(block, "sync_case_buffered")
load.disconnect()
load.connect(buffered)
buffer.findITerm("A").connect(net)
buffer.findITerm("Y").connect(buffered)
x, y = first.getLocation()
buffer.setLocation(x, y + first.getMaster().getHeight())
buffer.setPlacementStatus("PLACED")
second_name = load.getInst().getName().replace("\\", "")
print(f"sync_pair_apart: sync_case_buffer put between {BUFFERED} and {second_name}")

output = Path(sys.argv[2])
output.parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, str(output))
print(f"sync_pair_apart: wrote {output}")
