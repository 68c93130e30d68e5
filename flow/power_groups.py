"""Lichen power by design class."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SECTIONS = (
    "clock tree",
    "clock gates",
    "registers",
    "mesh stage",
    "hold",
    "repair",
    "logic",
    "spares",
    "tie cells",
    "fill, decap and tap",
    "macros",
)
CLOCK_NAMES = (
    ("clkbuf_gate_", "gate taps (clkbuf_gate_*)"),
    ("clkbuf_macro_", "macro taps (clkbuf_macro_*)"),
    ("clkbuf_", "tree buffers (clkbuf_*)"),
    ("clkload", "load inverters (clkload*)"),
    ("delaybuf_", "delay buffers (delaybuf_*)"),
)
HOLD_NAMES = (
    (r"hold\d+", "hold buffers (hold*)"),
    (r"tree_hold_\w+", "delay cells (tree_hold_*)"),
    (r"[^.]*hold[^.]*", "other hold names"),
)
REPAIR_NAMES = (
    (r"place\d+", "placement buffers (place*)"),
    (r"rebuffer\d+", "rebuffers (rebuffer*)"),
    (r"wire\d+", "wire buffers (wire*)"),
    (r"load_slew\d+", "slew buffers (load_slew*)"),
    (r"split\d*", "split buffers (split*)"),
    (r"input\d+", "input port buffers (input*)"),
    (r"output\d+", "output port buffers (output*)"),
    (r"clone\d+", "gate clones (clone*)"),
    (r"max_cap\d+", "load buffers (max_cap*)"),
)
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},:\[\]]|\d+")


def fail(message):
    sys.exit(f"power: FAIL {message}")


def is_buffer(cell):
    return bool(BUFFER.match(cell))


def is_register(cell):
    return bool(REGISTER.match(cell))


def read_instances(path):
    """Return the rows of a power table as (instance, cell, internal, switching, leakage, total) in watts."""
    print(f"power: reading {path}")
    if not path.exists():
        fail(f"{path} does not exist")
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not all(fields[position] for position in index):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line.rstrip()[:100]}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number: {line.rstrip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} has a power that is not finite")
            internal, switching, leakage, total = values
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path} line {number} has a total that is not the sum of its parts")
            if name in seen:
                fail(f"{path} line {number} repeats {name}")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} has no instances")
    print(f"power: {len(rows)} instances")
    return rows


class Netlist:
    """Cells, pins and nets of one flat structural Verilog module."""

    def __init__(self):
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()

    def pin_net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace_back(self, net):
        """Walk from a net to its source through buffers and inverters."""
        chain = []
        while net in self.drivers:
            instance, pin = self.drivers[net]
            if instance is None or not is_buffer(self.cells[instance][0]) or instance in chain:
                return chain, instance, pin, net
            chain.append(instance)
            net = self.pin_net(instance, "A")
        return chain, None, None, net

    def trace_forward(self, net):
        """Return the buffers and inverters fed from a net, and the nets that they drive."""
        chain = []
        nets = {net}
        pending = [net]
        while pending:
            for instance, pin in self.loads.get(pending.pop(), []):
                if instance is not None and pin == "A" and is_buffer(self.cells[instance][0]):
                    output = self.pin_net(instance, "Y")
                    chain.append(instance)
                    if output is not None and output not in nets:
                        nets.add(output)
                        pending.append(output)
        return chain, nets


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, label="power"):
    """Parse a flat gate-level netlist as written by OpenROAD."""
    print(f"{label}: reading {path}")
    if not path.exists():
        sys.exit(f"{label}: FAIL {path} does not exist")
    netlist = Netlist()
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    line = 1
    for statement in text.split(";"):
        start = line
        line += statement.count("\n")
        tokens = TOKEN.findall(statement)
        if "".join(tokens) != re.sub(r"\s+", "", statement):
            sys.exit(f"{label}: FAIL {path} line {start} cannot be parsed: {statement.strip()[:100]}")
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] in ("module", "wire"):
            continue

        # Expand port declarations bit by bit
        if tokens[0] in ("input", "output"):
            ports = netlist.inputs if tokens[0] == "input" else netlist.outputs
            if tokens[1] == "[":
                high, low, names = int(tokens[2]), int(tokens[4]), tokens[6:]
                for name in names[::2]:
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{net_name(name)}[{bit}]")
            else:
                ports.update(net_name(name) for name in tokens[1::2])
            continue

        # Read one cell and its pin connections
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            sys.exit(f"{label}: FAIL {path} line {start} cannot be parsed: {statement.strip()[:100]}")
        cell, instance = tokens[0], net_name(tokens[1])
        pins = {}
        position = 3
        try:
            while position < len(tokens) - 1:
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ValueError
                close = tokens.index(")", position + 3)
                inside = tokens[position + 3:close]
                if any(token in ".()" for token in inside):
                    raise ValueError
                pins[tokens[position + 1]] = [net_name(token) for token in inside if token not in "{},"]
                position = close + 1
        except (IndexError, ValueError):
            sys.exit(f"{label}: FAIL {path} line {start} has a connection that cannot be parsed in {instance}")
        if instance in netlist.cells:
            sys.exit(f"{label}: FAIL {path} line {start} repeats {instance}")
        netlist.cells[instance] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))

    # Treat ports as the drivers and loads of their own nets
    for port in netlist.inputs:
        netlist.drivers.setdefault(port, (None, port))
    for port in netlist.outputs:
        netlist.loads[port].append((None, port))
    if not netlist.cells:
        sys.exit(f"{label}: FAIL {path} has no cells")
    print(f"{label}: {len(netlist.cells)} cells, {len(netlist.inputs)} input and {len(netlist.outputs)} output port bits")
    return netlist


def read_activity(path, label="power"):
    """Return toggles a second and static probability by pin, as INSTANCE.PIN or PORT."""
    print(f"{label}: reading {path}")
    if not path.exists():
        sys.exit(f"{label}: FAIL {path} does not exist")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set \"::so::activity("):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                sys.exit(f"{label}: FAIL {path} line {number} cannot be parsed: {line.rstrip()[:100]}")
            try:
                rate, probability = float(found.group(2)), float(found.group(3))
            except ValueError:
                sys.exit(f"{label}: FAIL {path} line {number} has an activity that is not a number")
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, probability)
    if not activity:
        sys.exit(f"{label}: FAIL {path} has no activity lines")
    print(f"{label}: {len(activity)} pins with activity")
    return activity


def trace_mesh(netlist):
    """Return the role of each mesh stage cell: register, bus buffer or reset gate."""
    print("power: tracing the mesh bus")
    inputs = sorted(port for port in netlist.inputs if port.startswith("mesh_in["))
    outputs = sorted(port for port in netlist.outputs if port.startswith("mesh_out["))
    if not inputs or len(inputs) != len(outputs):
        fail(f"netlist has {len(inputs)} mesh_in and {len(outputs)} mesh_out port bits")
    roles = {}
    input_nets = set()
    for port in inputs:
        chain, nets = netlist.trace_forward(port)
        input_nets |= nets
        roles.update((instance, "bus buffers and inverters") for instance in chain)

    # Walk each output port back to its register, and the register back to mesh_in
    untraced = []
    for port in outputs:
        chain, instance, pin, net = netlist.trace_back(port)
        if instance is None or not instance.startswith("mesh_out[") or not is_register(netlist.cells[instance][0]):
            untraced.append(port)
            continue
        roles[instance] = "registers"
        roles.update((cell, "bus buffers and inverters") for cell in chain)
        chain, source, pin, net = netlist.trace_back(netlist.pin_net(instance, "D"))
        roles.update((cell, "bus buffers and inverters") for cell in chain)
        if net in input_nets:
            continue
        gate_inputs = [net for gate_pin, nets in netlist.cells[source][1].items() if gate_pin not in OUTPUT_PINS for net in nets] if source else []
        if not input_nets.intersection(gate_inputs):
            untraced.append(port)
            continue
        roles[source] = "reset gates"
    if untraced:
        fail(f"{len(untraced)} mesh bits do not trace from mesh_in through a register to mesh_out, first {untraced[0]}")
    print(f"power: {len(outputs)} of {len(outputs)} mesh bits traced, {len(roles)} cells")

    # Name the bus buffers as the other rules would have
    names = defaultdict(int)
    for instance, role in roles.items():
        if role == "bus buffers and inverters":
            section, group = classify(instance, netlist.cells[instance][0], {})
            names["synthesis cells (_N_)" if section == "logic" else group] += 1
    print("power: mesh bus buffers by name, " + ", ".join(f"{count} {name}" for name, count in sorted(names.items(), key=lambda item: -item[1])))
    return roles


def trace_clocks(netlist):
    """Return the buffers and inverters on clock nets that the tree's names miss."""
    print("power: tracing the clock nets")
    roots = sorted(port for port in netlist.inputs if port.endswith("_clk"))
    if not roots:
        fail("netlist has no clock ports")
    cells = set()
    nets = set(roots)
    pending = list(roots)
    while pending:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            cell = netlist.cells[instance][0] if instance else ""
            if is_buffer(cell) and pin == "A":
                output = netlist.pin_net(instance, "Y")
            elif cell.startswith("ICG") and pin == "CLK":
                output = netlist.pin_net(instance, "GCLK")
            else:
                continue
            cells.add(instance)
            if output is not None and output not in nets:
                nets.add(output)
                pending.append(output)
    extra = sorted(name for name in cells if not name.startswith(tuple(prefix for prefix, group in CLOCK_NAMES))
                   and not netlist.cells[name][0].startswith("ICG"))
    print(f"power: {len(cells)} cells on the nets of {', '.join(roots)}, {len(extra)} of them outside the tree's names"
          + (f" ({', '.join(extra[:4])})" if extra else ""))
    return {name: "other buffers on clock nets" for name in extra}


def register_unit(name):
    if "." in name:
        return name.split(".")[0]
    if re.fullmatch(r"_\d+_", name):
        return "unnamed"
    return "top " + re.split(r"[\[$]", name)[0]


def classify(name, cell, traced):
    """Return the section and group of one instance, or None."""
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and tap", cell.split("_")[0].rstrip("0123456789xp")
    if name.startswith("spare_"):
        return "spares", "spare flops" if is_register(cell) else "spare gates and ties"
    if cell.startswith("TIE"):
        return "tie cells", cell.split("_")[0]
    if cell.startswith("fake"):
        return "macros", cell
    if name in traced:
        return traced[name]
    if cell.startswith("ICG"):
        return "clock gates", "ICG cells"
    for prefix, group in CLOCK_NAMES:
        if name.startswith(prefix):
            return "clock tree", group
    if is_register(cell):
        return "registers", register_unit(name)
    for pattern, group in HOLD_NAMES:
        if re.fullmatch(pattern, name):
            return "hold", group
    for pattern, group in REPAIR_NAMES:
        if re.fullmatch(pattern, name):
            return "repair", group
    if re.fullmatch(r"_\d+_", name) or "." in name:
        return "logic", "other logic"
    return None


def print_groups(rows, traced):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unclassified = []
    for name, cell, *values in rows:
        key = classify(name, cell, traced)
        if key is None:
            unclassified.append(name)
            continue
        group = groups[key]
        group[0] += 1
        for position, value in enumerate(values, start=1):
            group[position] += value
    if unclassified:
        fail(f"{len(unclassified)} instances match no rule: {', '.join(unclassified[:8])}")

    total = math.fsum(row[5] for row in rows)
    print(f"{'group':44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for section in SECTIONS:
        keys = sorted(key for key in groups if key[0] == section)
        if not keys:
            continue
        subtotal = [sum(groups[key][position] for key in keys) for position in range(5)]
        sums = [left + right for left, right in zip(sums, subtotal)]
        lines = [(section, subtotal)]
        if len(keys) > 1:
            lines += [("  " + key[1], groups[key]) for key in keys]
        for label, values in lines:
            print(f"{label:44} {values[0]:7d} {1e3 * values[1]:9.3f} {1e3 * values[2]:9.3f} {1e3 * values[3]:9.3f}"
                  f" {1e3 * values[4]:9.3f} {100 * values[4] / total:5.1f}%")
    print(f"{'instances':44} {sums[0]:7d} {1e3 * sums[1]:9.3f} {1e3 * sums[2]:9.3f} {1e3 * sums[3]:9.3f} {1e3 * sums[4]:9.3f}")

    # Hold the groups to the file's own sums
    expected = [len(rows)] + [math.fsum(row[position] for row in rows) for position in range(2, 6)]
    for label, left, right in zip(("cells", "internal", "switching", "leakage", "total"), sums, expected):
        if abs(left - right) > 1e-9 * max(abs(right), 1e-12):
            fail(f"the groups' {label} is {left}, the file's is {right}")
    print(f"power: groups add up to the file, {len(rows)} instances and {1e3 * total:.4f} mW")
    return groups


def print_thresholds(rows):
    counts = defaultdict(int)
    leakage = defaultdict(float)
    for name, cell, internal, switching, leak, total in rows:
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if found:
            flavor = THRESHOLDS[found.group(1)]
        elif cell.startswith("fake"):
            flavor = "macro"
        else:
            fail(f"{name} is a {cell}, which has no threshold suffix")
        counts[flavor] += 1
        leakage[flavor] += leak
    whole = sum(leakage.values())
    logic = sum(count for flavor, count in counts.items() if flavor != "macro")
    print(f"{'threshold':12} {'cells':>7} {'of cells':>8} {'leakage mW':>10} {'share':>6}")
    for flavor in ("RVT", "LVT", "SLVT", "macro"):
        share = f"{100 * counts[flavor] / logic:7.1f}%" if flavor != "macro" else f"{'':8}"
        print(f"{flavor:12} {counts[flavor]:7d} {share} {1e3 * leakage[flavor]:10.4f} {100 * leakage[flavor] / whole:5.1f}%")
    print(f"{'all':12} {sum(counts.values()):7d} {'':8} {1e3 * whole:10.4f}")

    # Count SLVT without the physical cells, which have no logic of their own
    cells = [cell for name, cell, *values in rows if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "fake"))]
    slvt = sum(cell.endswith("_SL") for cell in cells)
    print(f"power: without fill, decap, tap and macros, SLVT is {slvt} of {len(cells)} cells ({100 * slvt / max(len(cells), 1):.1f}%)")


def print_mesh_activity(activity, fabric_period_ns):
    rates = [rate for key, (rate, probability) in activity.items() if key.startswith("mesh_in[")]
    if not rates:
        fail("the activity has no mesh_in ports")
    mean = sum(rates) / len(rates)
    print(f"power: mesh_in mean toggle rate {mean / 1e6:.1f} M/s over {len(rates)} bits,"
          f" {mean * fabric_period_ns * 1e-9:.3f} a fabric_clk cycle at {fabric_period_ns} ns")


def compare_report(rows, report_path, limits_path, groups):
    """Check the report's figures against the file, with the macros' fixed power added."""
    print(f"power: reading {report_path} and {limits_path}")
    for path in (report_path, limits_path):
        if not path.exists():
            fail(f"{path} does not exist")
    figures = json.loads(report_path.read_text()).get("figures", {})
    with open(limits_path, "rb") as handle:
        fixed_table = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not fixed_table:
        fail(f"{limits_path} has no power.macro_mw")
    macros = defaultdict(int)
    for name, cell, *values in rows:
        if cell.startswith("fake"):
            macros[cell] += 1
    missing = [cell for cell in macros if cell not in fixed_table]
    if missing:
        fail(f"{limits_path} gives no macro power for {', '.join(missing)}")
    fixed = sum(count * fixed_table[cell] for cell, count in macros.items())
    print("power: fixed macro power " + ", ".join(f"{count} x {fixed_table[cell]:g} mW {cell}" for cell, count in sorted(macros.items()))
          + f", {fixed:g} mW in all")

    # Match each figure to the file's sums
    sums = {
        "internal_power_mw": math.fsum(row[2] for row in rows) * 1e3,
        "switching_power_mw": math.fsum(row[3] for row in rows) * 1e3,
        "leakage_power_mw": math.fsum(row[4] for row in rows) * 1e3,
        "power_mw": math.fsum(row[5] for row in rows) * 1e3 + fixed,
        "macro_power_mw": math.fsum(row[5] for row in rows if row[1].startswith("fake")) * 1e3 + fixed,
    }
    if groups is not None:
        def section_sum(test):
            return 1e3 * math.fsum(values[4] for key, values in groups.items() if test(key))
        sums["clock_power_mw"] = section_sum(lambda key: key[0] in ("clock tree", "clock gates"))
        flops = (("mesh stage", "registers"), ("spares", "spare flops"))
        sums["sequential_power_mw"] = section_sum(lambda key: key[0] == "registers" or key in flops)
        sums["combinational_power_mw"] = section_sum(lambda key: key[0] not in ("clock tree", "clock gates", "registers", "macros")
                                                     and key not in flops)
    for figure, value in sums.items():
        if figure not in figures:
            fail(f"{report_path} has no figure {figure}")
        print(f"power: {figure} {figures[figure]:.4f} in the report, {value:.4f} from the file")
        if abs(figures[figure] - value) > 1e-3:
            fail(f"{figure} differs from the file by {figures[figure] - value:.4f} mW")
    print(f"power: power_mw is the instances' {sums['power_mw'] - fixed:.4f} mW and the fixed {fixed:g} mW")


def main():
    parser = argparse.ArgumentParser(description="Group the power of a sign-off instance table by the design's classes")
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", type=Path, help="final structural netlist, to trace the mesh stage")
    parser.add_argument("--activity", type=Path, help="activity/activity.tcl of the same run")
    parser.add_argument("--report", type=Path, help="report.json of the same run, to check its figures")
    parser.add_argument("--limits", type=Path, default=Path("signoff/lichen.limits.toml"), help="limits with power.macro_mw")
    parser.add_argument("--fabric-period", type=float, default=0.8, help="fabric_clk period in ns")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    traced = {}
    if args.netlist:
        netlist = read_netlist(args.netlist)
        names = {row[0] for row in rows}
        absent = [name for name in netlist.cells if name not in names]
        if absent:
            fail(f"{len(absent)} cells of the netlist are not in the table, first {absent[0]}")
        traced.update((name, ("mesh stage", role)) for name, role in trace_mesh(netlist).items())
        traced.update((name, ("clock tree", group)) for name, group in trace_clocks(netlist).items())
    else:
        print("power: no netlist, so the mesh stage and clock nets are not traced and their cells fall in the other groups")
    groups = print_groups(rows, traced)
    print_thresholds(rows)
    if args.activity:
        print_mesh_activity(read_activity(args.activity), args.fabric_period)
    if args.report:
        compare_report(rows, args.report, args.limits, groups if args.netlist else None)
    print("power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
