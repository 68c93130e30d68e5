"""Lichen clock gating and macro clock activity."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_groups import is_register, read_activity, read_instances, read_netlist, register_unit

GATE_REGISTERS = 16
MACRO_CLOCKS = ("clk", "wclk", "rclk")
MACRO_ENABLES = ("ce_in", "we_in", "ren_in", "wen_in")


def fail(message):
    sys.exit(f"gating: FAIL {message}")


def gate_name(instance):
    return re.sub(r"_split_\d+$", "", instance)


def gating_unit(name):
    unit = register_unit(name)
    if unit == "top mesh_out":
        return "mesh_out"
    return "top level" if unit.startswith("top ") else unit


def clock_root(netlist, net):
    """Return the clock port behind a net, through buffers, inverters and clock gates."""
    while True:
        chain, instance, pin, net = netlist.trace_back(net)
        if instance is None:
            return pin or net
        if not netlist.cells[instance][0].startswith("ICG"):
            return f"{netlist.cells[instance][0]} {instance}"
        net = netlist.pin_net(instance, "CLK")


def pin_activity(activity, key):
    if key not in activity:
        fail(f"the activity has no {key}")
    return activity[key]


def main():
    parser = argparse.ArgumentParser(description="Report clock gating by unit and the clock activity of the macros")
    parser.add_argument("netlist", type=Path, help="final structural netlist")
    parser.add_argument("activity", type=Path, help="activity/activity.tcl of a sign-off power run")
    parser.add_argument("--instances", type=Path, help="power/instances.tsv of the same run, for register and macro power")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, "gating")
    activity = read_activity(args.activity, "gating")
    power = {row[0]: row for row in read_instances(args.instances)} if args.instances else {}
    absent = [name for name in netlist.cells if power and name not in power]
    if absent:
        fail(f"{len(absent)} cells of the netlist are not in {args.instances}, first {absent[0]}")

    # Trace each register's clock pin to a gate or a port
    print("gating: tracing register clocks")
    below = defaultdict(list)
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    roots = defaultdict(lambda: [0, 0, 0.0, 0.0])
    others = Counter()
    for instance, (cell, pins) in netlist.cells.items():
        if not is_register(cell):
            continue
        net = netlist.pin_net(instance, "CLK")
        if net is None:
            fail(f"{instance} has no single CLK net")
        chain, driver, pin, net = netlist.trace_back(net)
        gated = driver is not None and netlist.cells[driver][0].startswith("ICG")
        if driver is not None and not gated:
            others[f"{netlist.cells[driver][0]} {driver}"] += 1
        if gated:
            below[gate_name(driver)].append(instance)
        root = clock_root(netlist, netlist.pin_net(instance, "CLK"))
        watts = power[instance][5] if instance in power else 0.0
        for table, key in ((units, gating_unit(instance)), (roots, root)):
            table[key][0] += 1
            table[key][1] += gated
            table[key][2] += watts
            table[key][3] += 0.0 if gated else watts
    registers = sum(values[0] for values in units.values())
    if not registers:
        fail(f"{args.netlist} has no registers")
    if others:
        print(f"gating: {sum(others.values())} registers are clocked through other cells: "
              + ", ".join(f"{name} ({count})" for name, count in others.most_common(4)))
    gated = sum(values[1] for values in units.values())
    print(f"gating: {gated} of {registers} registers ({100 * gated / registers:.1f}%) are clocked through an ICG cell")

    # Print the share by unit and by clock port
    for title, table in (("unit", units), ("clock", roots)):
        print(f"{title:24} {'registers':>9} {'gated':>7} {'share':>6}" + (f" {'all mW':>8} {'ungated mW':>10}" if power else ""))
        for key in sorted(table):
            count, gated, watts, ungated = table[key]
            print(f"{key:24} {count:9d} {gated:7d} {100 * gated / count:5.1f}%" + (f" {1e3 * watts:8.3f} {1e3 * ungated:10.3f}" if power else ""))

    # Gather each gate's copies, enables and registers
    copies = defaultdict(list)
    for instance, (cell, pins) in netlist.cells.items():
        if cell.startswith("ICG"):
            copies[gate_name(instance)].append(instance)
    if not copies:
        fail(f"{args.netlist} has no ICG cells")
    print(f"gating: {sum(len(names) for names in copies.values())} ICG cells form {len(copies)} gates")
    large = sorted((name for name in copies if len(below[name]) >= GATE_REGISTERS), key=lambda name: -len(below[name]))
    if large:
        print(f"{'gate':10} {'copies':>6} {'registers':>9} {'unit':18} {'clock':10} {'ENA prob':>8} {'ENA M/s':>8} {'enable nets'}")
    for name in large:
        rates = [pin_activity(activity, f"{copy}.ENA") for copy in copies[name]]
        nets = {netlist.pin_net(copy, "ENA") for copy in copies[name]}
        sources = {netlist.trace_back(net)[3] for net in nets}
        unit = Counter(register_unit(register) for register in below[name]).most_common(1)[0][0]
        root = clock_root(netlist, netlist.pin_net(copies[name][0], "CLK"))
        low = min(probability for rate, probability in rates)
        high = max(probability for rate, probability in rates)
        probability = f"{low:.4f}" if high - low < 5e-5 else f"{low:.3f}-{high:.3f}"
        rate = max(rate for rate, probability in rates) / 1e6
        shared = f"{len(nets)} net{'s' * (len(nets) > 1)}, {len(sources)} source{'s' * (len(sources) > 1)}"
        print(f"{name:10} {len(copies[name]):6d} {len(below[name]):9d} {unit:18} {root:10} {probability:>8} {rate:8.1f} {shared}")
    small = sorted((name for name in copies if len(below[name]) < GATE_REGISTERS), key=lambda name: -len(below[name]))
    if not small:
        print(f"gating: every gate has {GATE_REGISTERS} or more registers")
    else:
        print(f"gating: {len(small)} gates have fewer than {GATE_REGISTERS} registers: "
              + ", ".join(f"{name} ({len(below[name])})" for name in small))

    # Report the macros' clock and enable pins
    macros = sorted(name for name, (cell, pins) in netlist.cells.items() if cell.startswith("fake"))
    if not macros:
        fail(f"{args.netlist} has no macros")
    print(f"{'macro':44} {'master':18} {'clock':6} {'M/s':>7} {'gated':5} {'enables, static probability':30} {'power mW':>8}")
    for name in macros:
        cell, pins = netlist.cells[name]
        clocks = [pin for pin in MACRO_CLOCKS if pin in pins]
        enables = [pin for pin in MACRO_ENABLES if pin in pins]
        if not clocks or not enables:
            fail(f"{name} has no clock or enable pin")
        shown = " ".join(f"{pin} {pin_activity(activity, f'{name}.{pin}')[1]:.3f}" for pin in enables)
        for position, pin in enumerate(clocks):
            rate = pin_activity(activity, f"{name}.{pin}")[0] / 1e6
            chain, driver, source, net = netlist.trace_back(netlist.pin_net(name, pin))
            gated = "yes" if driver is not None and netlist.cells[driver][0].startswith("ICG") else "no"
            total = f"{1e3 * power[name][5]:8.3f}" if name in power and position == 0 else ""
            label = (name, cell, shown) if position == 0 else ("", "", "")
            print(f"{label[0]:44} {label[1]:18} {pin:6} {rate:7.1f} {gated:5} {label[2]:30} {total:>8}")
    print("gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
