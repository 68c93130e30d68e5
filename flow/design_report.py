"""Lichen utilization and SLVT report."""

import sys
from collections import Counter
from pathlib import Path

import odb

SLVT_MAX = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 2 or not Path(sys.argv[1]).exists():
    print(f"design: FAIL no database {sys.argv[1:]}")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / unit**2
print(f"design: {sys.argv[1]}, core {core.dx() / unit:.2f} x {core.dy() / unit:.2f} um")

# Sum areas by kind and count logic cells by threshold voltage
areas = Counter()
flavors = Counter()
flavor_areas = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / unit**2
    name = master.getName()
    if master.isBlock():
        areas["macro"] += area
    elif name.startswith(PHYSICAL):
        areas["physical"] += area
    else:
        areas["logic"] += area
        flavor = name.rsplit("_", 1)[1]
        flavors[flavor] += 1
        flavor_areas[flavor] += area

cells = sum(flavors.values())
if cells == 0:
    print("design: FAIL the database holds no logic cells")
    sys.exit(1)

# Utilization with and without the physical-only cells
placed = areas["logic"] + areas["physical"] + areas["macro"]
print(f"design: logic cells {cells}, {areas['logic']:.0f} um2; taps, decap and filler {areas['physical']:.0f} um2; "
      f"macros {areas['macro']:.0f} um2; core {core_area:.0f} um2")
print(f"design: utilization {100 * placed / core_area:.1f}% of the core with every cell, "
      f"{100 * (areas['logic'] + areas['macro']) / core_area:.1f}% with logic cells and macros only")

# SLVT share by count, which is the limit, and by area
share = flavors["SL"] / cells
print(f"design: LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} cells; "
      f"SLVT {100 * share:.1f}% of cells (limit {100 * SLVT_MAX:.0f}%), "
      f"{100 * flavor_areas['SL'] / areas['logic']:.1f}% of cell area")
if share > SLVT_MAX:
    print(f"DESIGN REPORT FAIL: SLVT share {100 * share:.1f}% is over {100 * SLVT_MAX:.0f}%")
    sys.exit(1)
print("DESIGN REPORT PASS")
