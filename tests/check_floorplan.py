"""Lichen floorplan and scan check."""

import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import odb

ASPECT = 1.4
# The outline fixed at RTL freeze, and the specification's bound on the die area
DIE_WIDTH = 194.832
DIE_HEIGHT = 140.40
DIE_AREA_MAX = 27360.0
UTILIZATION_MAX = 0.70
EDGE_STRIP = 14.0
BANK_CHANNEL = 15.0
CHANNEL_MIN = 14.0
HALO = 1.0
SLVT_MAX = 0.25
MESH_LOW = 20.0
MESH_HIGH = 115.0
TOP_SIGNAL_LAYER = "M7"
CHAINS = {"rx0_clk": [0], "rx1_clk": [1], "rx2_clk": [2], "rx3_clk": [3],
          "fabric_clk": [4, 5], "core_clk": list(range(6, 16))}
NORTH = ("command_", "readout_", "core_clk", "core_rst_n", "scan_", "test_mode")

failures = []


def report(start, message):
    """Print a section's summary if the section added no failure."""
    if len(failures) == start:
        print(f"check-floorplan: {message}")


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"check-floorplan: FAIL {message}")
    return condition


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.core = self.block.getCoreArea()
        self.die = self.block.getDieArea()

    def um(self, value):
        return value / self.unit

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def core_box(self, rect):
        x0, y0, x1, y1 = self.box(rect)
        cx, cy = self.um(self.core.xMin()), self.um(self.core.yMin())
        return x0 - cx, y0 - cy, x1 - cx, y1 - cy

    def macros(self, master):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getName())


def check_core(layout):
    start = len(failures)
    width = layout.um(layout.core.dx())
    height = layout.um(layout.core.dy())
    check(abs(width / height - ASPECT) < 0.02, f"core is {width:.1f} x {height:.1f} um, not {ASPECT}:1")
    die_width, die_height = layout.um(layout.die.dx()), layout.um(layout.die.dy())
    check(abs(die_width - DIE_WIDTH) < 1e-3 and abs(die_height - DIE_HEIGHT) < 1e-3,
          f"die is {die_width:.3f} x {die_height:.3f} um, not the fixed {DIE_WIDTH} x {DIE_HEIGHT} um")
    check(die_width * die_height <= DIE_AREA_MAX, f"die area {die_width * die_height:.0f} um2 is over {DIE_AREA_MAX:.0f} um2")
    # Leave out fill and decap, so that a filled layout reads as the placement did
    area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("DECAP", "FILLER")):
            continue
        area += layout.um(master.getWidth()) * layout.um(master.getHeight())
    utilization = area / (width * height)
    check(utilization <= UTILIZATION_MAX, f"utilization {100 * utilization:.1f}% is over {100 * UTILIZATION_MAX:.0f}%")
    report(start, f"die {die_width:.2f} x {die_height:.2f} um, core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")


def check_macros(layout):
    start = len(failures)
    width = layout.um(layout.core.dx())
    height = layout.um(layout.core.dy())
    banks = layout.macros("fakeram_256x128")
    lanes = layout.macros("fakeregfile_64x64")
    links = layout.macros("fakeram7_256x32")
    times = layout.macros("fakeram7_256x34")
    if not (check(len(banks) == 4, f"{len(banks)} record banks, not 4")
            and check(len(lanes) == 4, f"{len(lanes)} lane regfiles, not 4")
            and check(len(links) == 1 and len(times) == 1, "link or time memory missing")):
        return []
    macros = banks + lanes + links + times

    # Legal: fixed, inside the core, on the grid, no overlap, upright
    for inst in macros:
        name = inst.getName()
        x0, y0, x1, y1 = layout.core_box(inst.getBBox())
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(x0 >= -1e-6 and y0 >= -1e-6 and x1 <= width + 1e-6 and y1 <= height + 1e-6, f"{name} leaves the core")
        check(inst.getBBox().yMin() % 48 == 0, f"{name} pins are off the M4 tracks (y {layout.um(inst.getBBox().yMin()):.3f})")
        check(inst.getOrient() in ("R0", "MY"), f"{name} is turned {inst.getOrient()}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            overlap = min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin())
            check(not overlap, f"{first.getName()} overlaps {second.getName()}")

    # Banks: two pairs flush north, west bank mirrored, facing a 15 um channel
    boxes = sorted((layout.core_box(inst.getBBox()), inst) for inst in banks)
    for pair in (boxes[0:2], boxes[2:4]):
        (west_box, west), (east_box, east) = pair
        check(abs(west_box[3] - height) < 1e-3 and abs(east_box[3] - height) < 1e-3, "record banks are not flush with the north edge")
        check(west.getOrient() == "MY" and east.getOrient() == "R0", f"bank pair {west.getName()} and {east.getName()} does not face its channel")
        channel = east_box[0] - west_box[2]
        check(abs(channel - BANK_CHANNEL) < 0.1, f"bank channel is {channel:.2f} um, not {BANK_CHANNEL}")
    check(boxes[0][0][0] >= EDGE_STRIP - 1e-3, f"west bank pair leaves {boxes[0][0][0]:.2f} um at the edge")
    check(width - boxes[3][0][2] >= EDGE_STRIP - 1e-3, f"east bank pair leaves {width - boxes[3][0][2]:.2f} um at the edge")
    column = (boxes[1][0][2], boxes[2][0][0])

    # Link and time memories against the inner banks at the foot of the bank row, pins facing into the column
    bank_foot = boxes[0][0][1]
    for inst, orient, side in ((links[0], "MY", 0), (times[0], "R0", 1)):
        x0, y0, x1, y1 = layout.core_box(inst.getBBox())
        against = abs((x0, x1)[side] - column[side]) < 1e-3
        check(abs(y0 - bank_foot) < 1e-3 and against, f"{inst.getName()} is not against the inner bank at the foot of the bank row")
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, not {orient}")

    # Lane regfiles at the south edge, two on each side of the column, pins facing their lane logic
    lane_boxes = sorted((layout.core_box(inst.getBBox()), inst) for inst in lanes)
    for (box, inst), orient in zip(lane_boxes, ("MY", "R0", "MY", "R0")):
        check(abs(box[1]) < 1e-3, f"{inst.getName()} is not at the south edge")
        check(box[2] <= column[0] + 1e-3 or box[0] >= column[1] - 1e-3, f"{inst.getName()} is in the center column")
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, not {orient}")

    # Channels between macros and from macros to the core edge: none or at least 14 um
    edges = [(0.0, 0.0, 0.0, height), (width, 0.0, width, height)]
    boxes = [layout.core_box(inst.getBBox()) for inst in macros]
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:] + edges:
            if min(box[3], other[3]) - max(box[1], other[1]) > 0:
                gap = max(other[0] - box[2], box[0] - other[2])
                check(gap < 0.5 or gap >= CHANNEL_MIN - 1e-3, f"a {gap:.2f} um channel at x {min(box[2], other[2]):.2f}")
    report(start, f"{len(macros)} macros placed as planned, center column x {column[0]:.1f} to {column[1]:.1f}")
    return column


def check_keepouts(layout, column):
    start = len(failures)
    # Soft blockages over both bank channels
    soft = [layout.core_box(blockage.getBBox()) for blockage in layout.block.getBlockages() if blockage.isSoft()]
    banks = sorted(layout.core_box(inst.getBBox()) for inst in layout.macros("fakeram_256x128"))
    for west, east in (banks[0:2], banks[2:4]):
        covered = any(box[0] <= west[2] + 0.1 and box[2] >= east[0] - 0.1 and box[1] <= west[1] + 0.1 for box in soft)
        check(covered, f"no soft blockage over the bank channel at x {west[2]:.1f}")

    # Rows keep a halo around every macro
    macros = [inst.getBBox() for inst in layout.block.getInsts() if inst.getMaster().isBlock()]
    halo = int(HALO * layout.unit)
    intruding = 0
    for row in layout.block.getRows():
        box = row.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo and box.xMax() > macro.xMin() - halo
                    and box.yMin() < macro.yMax() + halo and box.yMax() > macro.yMin() - halo):
                intruding += 1
    check(intruding == 0, f"{intruding} rows reach into a macro halo")
    report(start, f"{len(soft)} soft blockages, rows clear of {HALO} um halos")


def check_pins(layout, column):
    start = len(failures)
    height = layout.um(layout.core.dy())
    width_core = layout.um(layout.core.dx())
    tile = column[0] / 2
    tiles = [(0.0, tile), (tile, column[0]), (column[1], column[1] + tile), (column[1] + tile, width_core)]
    die = layout.box(layout.die)
    count = 0
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x0, y0, x1, y1 = layout.box(box)
        x, y = (x0 + x1) / 2 - layout.um(layout.core.xMin()), (y0 + y1) / 2 - layout.um(layout.core.yMin())
        edge = {abs(y0 - die[1]) < 1e-3: "south", abs(y1 - die[3]) < 1e-3: "north",
                abs(x0 - die[0]) < 1e-3: "west", abs(x1 - die[2]) < 1e-3: "east"}.get(True, "inside")
        lane = re.match(r"rx(\d)_", name)
        if lane:
            low, high = tiles[int(lane.group(1))]
            check(edge == "south" and layer == "M5" and low <= x <= high, f"{name} is {edge} on {layer} at x {x:.1f}, not south in tile {lane.group(1)}")
        elif name.startswith(NORTH):
            check(edge == "north" and layer == "M5" and column[0] <= x <= column[1], f"{name} is {edge} on {layer} at x {x:.1f}, not north over the column")
        elif name.startswith(("mesh_in", "fabric_")):
            check(edge == "west" and layer in ("M4", "M6"), f"{name} is {edge} on {layer}, not west on M4 or M6")
        elif name.startswith("mesh_out"):
            check(edge == "east" and layer in ("M4", "M6"), f"{name} is {edge} on {layer}, not east on M4 or M6")
        else:
            check(False, f"port {name} belongs to no interface")
        if name.startswith("mesh"):
            check(MESH_LOW <= y <= min(MESH_HIGH, height - 16.0) + 0.5, f"{name} at y {y:.1f} is outside the mesh band")
        check(int(layer[1:]) <= int(TOP_SIGNAL_LAYER[1:]), f"{name} is on {layer}, above {TOP_SIGNAL_LAYER}")
        count += 1
    report(start, f"{count} signal pins on their edges and layers")


def check_layers(layout, setup):
    start = len(failures)
    text = Path(setup).read_text()
    top = re.search(r"set max_signal_layer (\S+)", text)
    check(top and top.group(1) == TOP_SIGNAL_LAYER, f"flow routes signals up to {top.group(1) if top else 'an unknown layer'}")
    layer = layout.db.getTech().findRoutingLayer(layout.block.getMaxRoutingLayer())
    check(layer is not None and layer.getName() == TOP_SIGNAL_LAYER, "database's top routing layer is not M7")
    report(start, f"signals routed up to {TOP_SIGNAL_LAYER}")


def check_flavors(layout):
    start = len(failures)
    flavors = Counter()
    for inst in layout.block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("TAPCELL", "fake")):
            continue
        flavors[name.rsplit("_", 1)[1]] += 1
    total = sum(flavors.values())
    share = flavors["SL"] / total
    check(share <= SLVT_MAX, f"SLVT share {100 * share:.1f}% is over {100 * SLVT_MAX:.0f}%")
    report(start, f"{total} cells, LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} ({100 * share:.1f}%)")


def check_supplies(layout, config):
    before = len(failures)
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    check(set(sources) == {"VDD", "VSS"}, f"power sources name {sorted(sources)}, not VDD and VSS")
    for name, points in sources.items():
        net = layout.block.findNet(name)
        if not check(net is not None, f"no supply net {name}"):
            continue
        boxes = [box for wire in net.getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "M9"]
        for layer, x, y in points:
            inside = any(box.xMin() <= x * layout.unit <= box.xMax() and box.yMin() <= y * layout.unit <= box.yMax()
                         for box in boxes)
            check(layer == "M9" and inside, f"{name} source at {x}, {y} is not on a {name} M9 strap")
        pins = layout.block.findBTerm(name)
        check(pins is not None and all(box.getTechLayer().getName() == "M9" for pin in pins.getBPins() for box in pin.getBoxes()),
              f"{name} has no supply pins on M9")
    report(before, f"{sum(len(points) for points in sources.values())} supply sources lie on their M9 straps")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def trace_back(net):
    """Follow a net back through buffers and clock gates to its port."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_flops(net):
    """Scan inputs fed by a net, through repeaters, and the ports that it reaches."""
    found, ports, pending = [], set(), [net]
    while pending:
        current = pending.pop()
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_repeater(inst):
                output = inst.findITerm("Y")
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found, ports


def check_scan(layout):
    start = len(failures)
    block = layout.block
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    check(not plain, f"{len(plain)} plain flops were not swapped for scan flops")

    # Every scan enable, clock gates too, comes from scan_en
    enables = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    loose = [inst.getName() for inst in enables if inst.findITerm("SE").getNet() is None
             or trace_back(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not loose, f"{len(loose)} scan enables are not driven by scan_en, e.g. {loose[:3]}")

    # Walk each chain from scan_in to scan_out
    seen = set()
    lengths = defaultdict(dict)
    for clock, chains in CHAINS.items():
        for chain in chains:
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            members, end = [], None
            while net is not None:
                loads, ports = next_flops(net)
                if f"scan_out[{chain}]" in ports and not loads:
                    end = f"scan_out[{chain}]"
                    break
                if not check(len(loads) == 1, f"chain {chain} forks or breaks after {len(members)} flops"):
                    break
                flop = loads[0]
                if flop.getName() in seen:
                    check(False, f"chain {chain} reaches {flop.getName()} twice")
                    break
                seen.add(flop.getName())
                members.append(flop)
                net = flop.findITerm("QN").getNet()
            check(end is not None, f"chain {chain} does not reach scan_out[{chain}]")
            domains = {trace_back(flop.findITerm("CLK").getNet()) for flop in members}
            check(domains == {clock}, f"chain {chain} mixes clocks {sorted(d or '?' for d in domains)}, not {clock}")
            if members:
                check("stage1_q" not in members[-1].getName(), f"chain {chain} ends on a synchronizer's first stage")
            synchronizers = [flop.getName() for flop in members if re.search(r"stage[12]_q", flop.getName())]
            check(not synchronizers, f"chain {chain} holds synchronizer flops {synchronizers[:2]}")
            lengths[clock][chain] = len(members)
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    for clock, chains in lengths.items():
        spread = max(chains.values()) - min(chains.values())
        check(spread <= 1, f"{clock} chains are unbalanced: {chains}")
    summary = ", ".join(f"{clock} {sorted(set(chains.values()))}" for clock, chains in lengths.items())
    report(start, f"16 chains over {len(seen)} scan flops, lengths {summary}")


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py DATABASE")
        return 2
    path = Path(sys.argv[1])
    if not path.exists():
        print(f"check-floorplan: FAIL {path} does not exist")
        return 1
    print(f"check-floorplan: reading {path}")
    layout = Layout(path)
    check_core(layout)
    column = check_macros(layout)
    if column:
        check_keepouts(layout, column)
        check_pins(layout, column)
    check_layers(layout, Path(__file__).resolve().parent.parent / "flow" / "setup.tcl")
    check_flavors(layout)
    check_supplies(layout, Path(__file__).resolve().parent.parent / "signoff" / "lichen.common.toml")
    check_scan(layout)
    if failures:
        print(f"check-floorplan: {len(failures)} failed")
        return 1
    print("check-floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
