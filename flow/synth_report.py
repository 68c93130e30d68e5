"""Lichen synthesis cell count and threshold-voltage share."""

import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25


def main():
    netlist = sys.argv[1]
    masters = Counter()
    pattern = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL)|fake\w+)\s+\S+\s*\($")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                masters[found.group(1)] += 1

    cells = sum(count for master, count in masters.items() if not master.startswith("fake"))
    by_flavor = Counter()
    for master, count in masters.items():
        if master.startswith("fake"):
            continue
        by_flavor[master.rsplit("_", 1)[1]] += count
    ties = sum(count for master, count in masters.items() if master.startswith("TIE"))
    buffers = sum(count for master, count in masters.items() if master.startswith("BUF"))
    flops = sum(count for master, count in masters.items() if master.startswith(("DFF", "SDF")))
    gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
    macros = sum(count for master, count in masters.items() if master.startswith("fake"))
    slvt = by_flavor["SL"] / cells if cells else 0.0

    print(f"synth: {cells} cells ({cells - ties - buffers} without ties and buffers), {macros} macros")
    print(f"synth: {flops} flops, {gates} clock gates")
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"synth: {name} {by_flavor[flavor]} cells, {100.0 * by_flavor[flavor] / cells:.1f}%")
    if slvt > SLVT_LIMIT:
        print(f"synth: SLVT share {100 * slvt:.1f}% is over {100 * SLVT_LIMIT:.0f}%; check-floorplan will fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
