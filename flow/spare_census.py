"""Lichen spare cell census."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

REACH_UM = 30.0
GROUP_KINDS = {"nand2": ("NAND2", 2), "nor2": ("NOR2", 3), "inv": ("INV", 2), "aoi21": ("AOI21", 1),
               "oai21": ("OAI21", 1), "ao22": ("AO22", 1), "xor2": ("XOR2", 2), "xnor2": ("XNOR2", 1),
               "buf": ("BUF", 1), "delay": ("HB1", 1), "tielow": ("TIELO", 1), "tiehigh": ("TIEHI", 1)}
CORE_FLOPS = 2
LANE_CLOCKS = ("rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk")
NAME = re.compile(r"spare_g(\d+)_(?:flop_(core|rx\d)_(\d+)|([a-z0-9]+?)_?(\d+)?)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FIRST_CHANGE = {
    "allocator link memory arbitration": re.compile(r"u_allocator\.(link_|prefetch_link|refill_link|patch_)"),
    "readout engine": re.compile(r"u_readout\."),
}
# A 4-bit counter with enable, clear and a compare against a constant, from flops with QN only
COUNTER = {"flop": 4, "xor": 4, "nand or nor": 8, "inv": 3}
COUNTER_KINDS = {"flop": "flop", "xor2": "xor", "xnor2": "xor", "nand2": "nand or nor", "nor2": "nand or nor",
                 "aoi21": "nand or nor", "oai21": "nand or nor", "inv": "inv"}

errors = []


def fail(message):
    errors.append(message)
    print(f"spares: FAIL {message}", flush=True)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def buffered_from(net, port):
    """Whether a net is a port's net or reaches it through buffers."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        inst = driver(net)
        if inst is None or not inst.getMaster().getName().startswith("BUF"):
            return False
        net = inst.findITerm("A").getNet()
    return False


def clock_root(net, through_gates):
    """Clock port behind a net, through tree buffers and, if allowed, clock gates."""
    for _ in range(64):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        inst = driver(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "CKBUF")):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG") and through_gates:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--created", required=True, help="spares that the global placement stage created")
    parser.add_argument("--list", help="spare list to write (CSV)")
    args = parser.parse_args()

    for path in (args.database, args.created):
        if not Path(path).exists():
            print(f"spares: FAIL {path} does not exist")
            return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    reach = REACH_UM * unit
    print(f"spares: census of {args.database}", flush=True)

    # Survivors against the created list
    created = {}
    for number, line in enumerate(Path(args.created).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            print(f"spares: FAIL {args.created} line {number} cannot be parsed: {line[:100]}")
            return 1
        created[fields[0]] = fields[1]
    if not created:
        print(f"spares: FAIL {args.created} lists no spares")
        return 1
    spares = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}
    missing = sorted(set(created) - set(spares))
    if missing:
        fail(f"{len(missing)} of {len(created)} created spares are not in the database: {' '.join(missing[:12])}")
    extra = sorted(set(spares) - set(created))
    if extra:
        fail(f"{len(extra)} spares in the database were never created: {' '.join(extra[:12])}")
    changed = sorted(name for name in set(created) & set(spares) if spares[name].getMaster().getName() != created[name])
    if changed:
        fail(f"{len(changed)} spares changed master: {' '.join(changed[:12])}")

    # Kinds, ties, clocks and scan of each spare
    groups = defaultdict(list)
    kinds = Counter()
    flops = defaultdict(list)
    rows = []
    for name, inst in sorted(spares.items()):
        match = NAME.match(name)
        if not match:
            fail(f"{name} does not follow the spare names")
            continue
        group = int(match.group(1))
        master = inst.getMaster().getName()
        if match.group(2):
            kind = "flop"
            clock = "core_clk" if match.group(2) == "core" else f"{match.group(2)}_clk"
            root = clock_root(inst.findITerm("CLK").getNet(), through_gates=False)
            if root != clock:
                fail(f"{name} is clocked from {root or 'no port'} through more than tree buffers, not {clock}")
            d_net = inst.findITerm("D").getNet()
            if d_net is None or d_net.getName() != f"spare_g{group:02d}_low":
                fail(f"{name} D is not tied to its group's low tie")
            if not buffered_from(inst.findITerm("SE").getNet(), "scan_en"):
                fail(f"{name} scan enable is not on scan_en")
            si_net = inst.findITerm("SI").getNet()
            qn_net = inst.findITerm("QN").getNet()
            if si_net is None or qn_net is None:
                fail(f"{name} is not in a scan chain")
            if inst.isDoNotTouch():
                fail(f"{name} is dont_touch, which stops the tree builder")
            flops[clock].append(center(inst))
        else:
            kind = match.group(4)
            clock = ""
            if kind not in GROUP_KINDS or not master.startswith(GROUP_KINDS[kind][0]):
                fail(f"{name} is a {master}, not a spare {kind}")
                continue
            if not inst.isDoNotTouch():
                fail(f"{name} is not dont_touch")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal():
                    tie = driver(net) if net is not None else None
                    if tie is None or not re.fullmatch(rf"spare_g{group:02d}_tie(low|high)", tie.getName()):
                        fail(f"{name}/{iterm.getMTerm().getName()} is not tied by its own group")
                elif iterm.isOutputSignal() and not kind.startswith("tie") and net is not None and len(net.getITerms()) > 1:
                    fail(f"{name}/{iterm.getMTerm().getName()} drives a load")
        kinds[kind] += 1
        groups[group].append((kind, clock, inst))
        x, y = center(inst)
        rows.append([name, kind, master, f"{x / unit:.3f}", f"{y / unit:.3f}", clock, group])

    # Contents and centers of the groups
    centers = {}
    for group, members in sorted(groups.items()):
        count = Counter(kind for kind, clock, inst in members)
        core_flops = sum(1 for kind, clock, inst in members if clock == "core_clk")
        short = [kind for kind, (prefix, wanted) in GROUP_KINDS.items() if count[kind] < wanted]
        if core_flops < CORE_FLOPS:
            short.append("core_clk flop")
        if short:
            fail(f"group {group} lacks {', '.join(short)}")
        points = [center(inst) for kind, clock, inst in members]
        centers[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        spread = max(manhattan(point, centers[group]) for point in points) / unit
        if spread > 10:
            fail(f"group {group} spreads {spread:.1f} um from its center")
    print(f"spares: {len(groups)} groups, {len(spares)} cells: "
          + ", ".join(f"{kind} {kinds[kind]}" for kind in ["flop", *GROUP_KINDS]), flush=True)
    for clock in ("core_clk", *LANE_CLOCKS):
        print(f"spares: {len(flops[clock])} spare flops on {clock}")

    # Share of the standard cells
    cells = sum(1 for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL))
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares.values()) / unit**2
    print(f"spares: {len(spares)} of {cells} standard cells, {100.0 * len(spares) / cells:.2f}%, {area:.2f} um2")

    # Distance from every core and lane register to a group and to a spare flop of its clock
    registers = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or "DF" not in master.getName() or inst.getName().startswith("spare_"):
            continue
        clock_pin = inst.findITerm("CLK")
        root = clock_root(clock_pin.getNet(), through_gates=True) if clock_pin is not None else None
        registers[root].append((inst.getName(), center(inst)))
    if not registers["core_clk"] or not all(registers[clock] for clock in LANE_CLOCKS):
        fail("found no registers on core_clk or a lane clock")
    for clock in ("core_clk", *LANE_CLOCKS):
        worst_group = worst_flop = (0.0, "")
        over = 0
        for name, point in registers[clock]:
            to_flop = min((manhattan(point, flop) for flop in flops[clock]), default=float("inf"))
            to_group = min((manhattan(point, group) for group in centers.values()), default=float("inf"))
            if clock == "core_clk" and to_group > reach:
                over += 1
            if to_flop > reach:
                over += 1
            worst_group = max(worst_group, (to_group / unit, name))
            worst_flop = max(worst_flop, (to_flop / unit, name))
        line = (f"{clock}: {len(registers[clock])} registers, nearest spare flop at most {worst_flop[0]:.1f} um "
                f"({worst_flop[1]})")
        if clock == "core_clk":
            line += f", nearest group at most {worst_group[0]:.1f} um ({worst_group[1]})"
        print(f"spares: {line}")
        if over:
            fail(f"{over} distances from {clock} registers are over {REACH_UM:.0f} um")

    # Spares within reach of one register of each unit that the first change may go into, at
    # the register with the most
    for unit_name, pattern in FIRST_CHANGE.items():
        points = [(name, point) for name, point in registers["core_clk"] if pattern.match(name)]
        if not points:
            fail(f"no registers of the {unit_name}")
            continue
        best = None
        for name, point in points:
            near = Counter()
            for group, members in groups.items():
                for kind, clock, inst in members:
                    if clock in ("", "core_clk") and kind in COUNTER_KINDS and manhattan(center(inst), point) <= reach:
                        near[COUNTER_KINDS[kind]] += 1
            score = min(near[kind] / need for kind, need in COUNTER.items())
            if best is None or score > best[0]:
                best = (score, name, near)
        score, name, near = best
        print(f"spares: within {REACH_UM:.0f} um of {name} ({unit_name}): "
              + ", ".join(f"{near[kind]} {kind}" for kind in COUNTER))
        if score < 1:
            fail(f"the {unit_name} has no register with a 4-bit counter's spares within {REACH_UM:.0f} um "
                 + f"({', '.join(f'{need} {kind}' for kind, need in COUNTER.items())})")

    if args.list:
        with open(args.list, "w", newline="") as handle:
            handle.write(f"# Spare list of {args.database}, written by flow/spare_census.py\n")
            writer = csv.writer(handle)
            writer.writerow(["instance", "kind", "master", "x_um", "y_um", "clock", "group"])
            writer.writerows(rows)
        print(f"spares: wrote {args.list}")

    if errors:
        print(f"spares: FAIL, {len(errors)} problems")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
