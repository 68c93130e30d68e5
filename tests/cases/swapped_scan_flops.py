"""Write a copy of a database with two flops of chain 6 out of their listed order.

By default the two flops trade places, so the chain keeps its length and its
scan_out stream, and only their order differs from the list. With --si-only
just their scan inputs are swapped, which breaks the chain into a shorter one
and a loop.
"""

import argparse

import odb

CHAIN = 6
FIRST = 100
SECOND = 300

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--si-only", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()

# Find the chain's flops in shift order
order = []
for line in open(args.chains):
    chain, _, name = line.split()
    if int(chain) == CHAIN:
        order.append(block.findInst(name))
first, second = order[FIRST], order[SECOND]


def move(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)


# Swap the scan inputs of the two flops
first_in = first.findITerm("SI").getNet()
second_in = second.findITerm("SI").getNet()
move(first, "SI", second_in)
move(second, "SI", first_in)
print(f"swapped_scan_flops: SI of {first.getName()} and {second.getName()} swapped")

# Swap what the two flops drive on the chain
if not args.si_only:
    move(order[FIRST + 1], "SI", second.findITerm("QN").getNet())
    move(order[SECOND + 1], "SI", first.findITerm("QN").getNet())
    print(f"swapped_scan_flops: chain {CHAIN} positions {FIRST} and {SECOND} traded places")

odb.write_db(db, args.output)
print(f"swapped_scan_flops: wrote {args.output}")
