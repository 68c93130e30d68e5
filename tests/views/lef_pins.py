"""Lichen abstract read back with the OpenROAD LEF reader."""

import json
import sys

import odb

technology, abstract = sys.argv[1], sys.argv[2]

# Read the kit's technology, then the abstract
db = odb.dbDatabase.create()
odb.read_lef(db, technology)
library = odb.read_lef(db, abstract)
if library is None:
    sys.exit(f"lef: could not read {abstract}")
masters = library.getMasters()
if len(masters) != 1:
    sys.exit(f"lef: {abstract} holds {len(masters)} macros, not one")
master = masters[0]
scale = db.getTech().getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


# Write the outline, every pin's shapes and the obstructions as one JSON object
pins = []
for mterm in master.getMTerms():
    shapes = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            shapes.append([box.getTechLayer().getName()] + microns(box))
    pins.append({"name": mterm.getName(), "direction": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes})
obstructions = [[box.getTechLayer().getName()] + microns(box) for box in master.getObstructions()]
print(json.dumps({"macro": master.getName(), "class": master.getType(), "width": master.getWidth() / scale,
                  "height": master.getHeight() / scale, "pins": pins, "obstructions": obstructions}))
