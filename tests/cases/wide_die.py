"""Write a copy of a placed database with the die 2.16 um wider than the fixed outline."""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
extra = round(2.16 * block.getDbUnitsPerMicron())
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + extra, die.yMax()))
print(f"wide_die: die widened to {(die.dx() + extra) / block.getDbUnitsPerMicron():.3f} um")
odb.write_db(db, sys.argv[2])
