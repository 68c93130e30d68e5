"""Compare two DEF files: cells, masters, places, pins and wires."""

import argparse
import re
import sys
from pathlib import Path

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 5


def read_def(path, required=SECTIONS):
    """Return the die area and, for each section, its statements by name."""
    die = None
    sections = {name: {} for name in SECTIONS}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    die = " ".join(words)
                elif words[0] in SECTIONS:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Gather a statement from its dash to its semicolon
            if words[0] == "-":
                statement = []
            statement += words
            if statement and statement[-1] == ";":
                name = statement[1]
                if name in sections[section]:
                    sys.exit(f"def: FAIL {path} has {name} twice in {section}")
                sections[section][name] = statement[2:-1]
                statement = []
    if die is None or not all(sections[name] for name in required):
        empty = [name for name in required if not sections[name]]
        sys.exit(f"def: FAIL {path} has no {'DIEAREA' if die is None else ', '.join(empty)}")
    return die, sections


def component_fields(words):
    """Split a component into its master and its placement."""
    text = " ".join(words)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return words[0], place.groups() if place else None


def net_fields(words):
    """Split a net into its connections and its wiring."""
    text = " ".join(words)
    start = text.find("+ ROUTED")
    if start < 0:
        return text, ""
    return text[:start], text[start:]


def report(label, names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN]) + (", ..." if len(names) > SHOWN else "")
    print(f"def: {label}: {len(names)}" + (f" ({shown})" if names else ""))
    return len(names)


def main():
    parser = argparse.ArgumentParser(description="Compare the cells, masters, places, pins and wires of two DEF files")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--boundary", action="store_true", help="compare the die area and the pins alone")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not path.exists():
            sys.exit(f"def: FAIL no DEF at {path}")
    print(f"def: reading {args.before} and {args.after}", flush=True)
    required = ("PINS",) if args.boundary else SECTIONS
    die_before, before = read_def(args.before, required)
    die_after, after = read_def(args.after, required)
    differences = 0

    # Compare the die
    if die_before != die_after:
        print(f"def: die area differs: {die_before} against {die_after}")
        differences += 1

    # Compare the boundary alone: each pin's net, direction, layers, shapes and place
    if args.boundary:
        old, new = before["PINS"], after["PINS"]
        print(f"def: {len(old)} and {len(new)} pins")
        differences += report("pins added or removed", old.keys() ^ new.keys())
        differences += report("pins with another net, layer, shape or place", [name for name in old.keys() & new.keys() if old[name] != new[name]])
        if differences:
            print(f"def: DIFFER, {differences} differences in the boundary")
            sys.exit(1)
        print("def: EQUAL die area and pins")
        return

    # Compare cells by name, master and place
    cells_before, cells_after = before["COMPONENTS"], after["COMPONENTS"]
    print(f"def: {len(cells_before)} and {len(cells_after)} cells")
    common = cells_before.keys() & cells_after.keys()
    differences += report("cells only in the first", cells_before.keys() - cells_after.keys())
    differences += report("cells only in the second", cells_after.keys() - cells_before.keys())
    fields = {name: (component_fields(cells_before[name]), component_fields(cells_after[name])) for name in common}
    differences += report("cells with another master", [name for name, (old, new) in fields.items() if old[0] != new[0]])
    differences += report("cells in another place", [name for name, (old, new) in fields.items() if old[1] != new[1]])

    # Compare pins and supply wiring as whole statements
    for section, label in (("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        old, new = before[section], after[section]
        changed = [name for name in old.keys() & new.keys() if old[name] != new[name]]
        differences += report(f"{label} added or removed", old.keys() ^ new.keys())
        differences += report(f"{label} with other shapes", changed)

    # Compare nets by connections and wires
    nets_before, nets_after = before["NETS"], after["NETS"]
    print(f"def: {len(nets_before)} and {len(nets_after)} nets")
    differences += report("nets added or removed", nets_before.keys() ^ nets_after.keys())
    split = {name: (net_fields(nets_before[name]), net_fields(nets_after[name])) for name in nets_before.keys() & nets_after.keys()}
    differences += report("nets with other connections", [name for name, (old, new) in split.items() if old[0] != new[0]])
    differences += report("nets with other wires", [name for name, (old, new) in split.items() if old[1] != new[1]])

    if differences:
        print(f"def: DIFFER, {differences} differences in all")
        sys.exit(1)
    print("def: EQUAL cells, masters, places, pins, supply wiring and wires")


if __name__ == "__main__":
    main()
