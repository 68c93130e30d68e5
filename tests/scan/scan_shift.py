"""Lichen scan shift simulation."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))
CHAIN_CLOCKS = {0: "rx0_clk", 1: "rx1_clk", 2: "rx2_clk", 3: "rx3_clk", 4: "fabric_clk", 5: "fabric_clk"}
CHAIN_CLOCKS.update({chain: "core_clk" for chain in range(6, 16)})
EXTRA_CYCLES = 64
THREADS = os.environ.get("THREADS", "4")
PRINT_LIMIT = 3

failures = []


def fail(message):
    failures.append(message)
    print(f"scan: FAIL {message}", flush=True)


def run(command, log, timeout, env=None):
    """Run one tool into its log and stop the check if it fails."""
    print(f"scan: running {Path(command[0]).name}, log {log}", flush=True)
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            sys.exit(f"scan: FAIL {Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print("".join(open(log).readlines()[-30:]))
        sys.exit(f"scan: FAIL {Path(command[0]).name} exited with {result.returncode}, see {log}")


def verilog_name(name):
    """Name of an instance as the netlist writes it, without the escape."""
    return name.replace("\\[", "[").replace("\\]", "]").lstrip("\\")


def escaped(name):
    return "\\" + name + " "


def read_chains(path):
    chains = defaultdict(list)
    clocks = defaultdict(set)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"scan: FAIL {path}:{number} is not 'chain clock instance'")
        chain = int(fields[0])
        chains[chain].append(verilog_name(fields[2]))
        clocks[chain].add(fields[1])
    return chains, clocks


def read_netlist(path):
    """Top module's ports, instances and assigns of a flat netlist."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)
    return ports, instances, assigns


def write_cell_models(masters, folder):
    """Write models of the cells in use: Liberty functions through Yosys, clock gates by hand."""
    plain = []
    for vt in FLAVORS:
        for pattern in LIBERTY:
            source = KIT_LIB / pattern.format(vt=vt)
            if not source.exists():
                sys.exit(f"scan: FAIL missing Liberty {source}")
            target = folder / source.name.removesuffix(".gz")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rt") as reader, open(target, "w") as writer:
                    writer.write(reader.read())
            plain.append(target)
    script = folder / "cells.ys"
    with open(script, "w") as output:
        for path in plain:
            output.write(f"read_liberty -ignore_miss_func {path}\n")
        output.write(f"write_verilog -noattr {folder / 'liberty_cells.v'}\n")
    run(["yosys", "-q", "-s", str(script)], folder / "cells.log", 300)

    modelled = set(re.findall(r"^module (\S+)\(", open(folder / "liberty_cells.v").read(), re.M))
    outputs = defaultdict(set)
    current = None
    for line in open(folder / "liberty_cells.v"):
        if line.startswith("module "):
            current = line.split()[1].split("(")[0]
        found = re.match(r"\s*output\s+(\w+);", line)
        if found:
            outputs[current].add(found.group(1))

    # The clock gate is a statetable in Liberty, which Yosys leaves out
    extra = []
    for master in sorted(masters - modelled):
        if master.startswith("ICG"):
            extra.append(f"""module {master} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
            outputs[master].add("GCLK")
        elif re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp5)", master):
            extra.append(f"module {master} ();\nendmodule\n")
    with open(folder / "extra_cells.v", "w") as output:
        output.write("\n".join(extra))
    return outputs


def write_testbench(path, ports, chains, names_of, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    clocks = sorted({CHAIN_CLOCKS[chain] for chain in chains})
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        "  logic [15:0] scan_in = '0;",
        "  wire [15:0] scan_out;",
        "  bit history [16][" + str(cycles) + "];",
        "  longint unsigned state [16];",
        "  int out_errors [16];",
        "  int flop_errors [16];",
        "  int edges;",
        "",
    ]

    # Hold shift mode, resets released and every other input low
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if direction == "output":
            connections.append(f".{port}({port if port == 'scan_out' else ''})")
        elif port in clocks:
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "test_mode") or port.endswith("_rst_n"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}('0)")
    lines.append("  lichen dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")

    # Observe every chain flop
    for chain in sorted(chains):
        length = len(chains[chain])
        lines.append(f"  localparam int LENGTH_{chain} = {length};")
        lines.append(f"  wire [{length - 1}:0] flops_{chain};")
        lines.append(f"  logic [{length - 1}:0] model_{chain} = '0;")
        for position, name in enumerate(chains[chain]):
            lines.append(f"  assign flops_{chain}[{position}] = dut.{escaped(names_of[name])}.QN;")
        lines.append("")

    lines += [
        "  initial begin",
        "    for (int chain = 0; chain < 16; chain++) begin",
        "      state[chain] = 64'h9E3779B97F4A7C15 * longint'(chain + 1);",
        "    end",
        f"    $display(\"scan: shifting {cycles} cycles through {len(chains)} chains\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      for (int chain = 0; chain < 16; chain++) begin",
        "        state[chain] ^= state[chain] << 13;",
        "        state[chain] ^= state[chain] >> 7;",
        "        state[chain] ^= state[chain] << 17;",
        "        history[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "      #2;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      #3;", "      edges = cycle + 1;", ""]

    # Each SDFH stores the inverse of SI and drives QN, so every stage inverts
    for chain in sorted(chains):
        length = len(chains[chain])
        shifted = f"history[{chain}][cycle]" if length == 1 else f"{{model_{chain}[{length - 2}:0], history[{chain}][cycle]}}"
        lines += [
            f"      model_{chain} = ~{shifted};",
            f"      if (edges >= LENGTH_{chain}) begin",
            f"        if (scan_out[{chain}] !== (history[{chain}][edges - LENGTH_{chain}] ^ LENGTH_{chain}[0])) begin",
            f"          if (out_errors[{chain}] < {PRINT_LIMIT})",
            f"            $display(\"scan: chain {chain} edge %0d: scan_out reads %b, expected %b\", edges, scan_out[{chain}],",
            f"                     history[{chain}][edges - LENGTH_{chain}] ^ LENGTH_{chain}[0]);",
            f"          out_errors[{chain}]++;",
            "        end",
            f"        if (flops_{chain} !== model_{chain}) begin",
            f"          for (int position = 0; position < LENGTH_{chain}; position++) begin",
            f"            if (flops_{chain}[position] !== model_{chain}[position]) begin",
            f"              if (flop_errors[{chain}] < {PRINT_LIMIT})",
            f"                $display(\"scan: chain {chain} edge %0d: flop %0d reads %b, expected %b\", edges, position,",
            f"                         flops_{chain}[position], model_{chain}[position]);",
            f"              flop_errors[{chain}]++;",
            "              break;",
            "            end",
            "          end",
            "        end",
            "      end",
        ]
    lines += ["    end", ""]
    for chain in sorted(chains):
        lines.append(f"    $display(\"scan: chain {chain} length %0d, compared over %0d edges, "
                     f"scan_out mismatches %0d, edges with a flop mismatch %0d\", LENGTH_{chain}, "
                     f"{cycles} - LENGTH_{chain} + 1, out_errors[{chain}], flop_errors[{chain}]);")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("--chains", help="chain list, by default reports/scan_chains.txt beside the design")
    parser.add_argument("--out", default="build/checks/scan", help="work folder")
    args = parser.parse_args()

    design = Path(args.design)
    if not design.is_absolute():
        design = ROOT / design
    chain_file = Path(args.chains) if args.chains else design.parent / "reports" / "scan_chains.txt"
    if not chain_file.is_absolute():
        chain_file = ROOT / chain_file
    folder = ROOT / args.out / design.stem
    folder.mkdir(parents=True, exist_ok=True)
    for path in (design, chain_file):
        if not path.exists():
            sys.exit(f"scan: FAIL missing {path}")

    # Write the netlist from the database
    if design.suffix == ".odb":
        netlist = folder / "netlist.v"
        env = dict(os.environ, SCAN_ODB=str(design), SCAN_NETLIST=str(netlist))
        run(["openroad", "-exit", "-no_splash", str(ROOT / "tests/scan/write_netlist.tcl")],
            folder / "write_netlist.log", 600, env)
    else:
        netlist = design

    print(f"scan: reading {netlist}", flush=True)
    ports, instances, assigns = read_netlist(netlist)
    chains, list_clocks = read_chains(chain_file)
    print(f"scan: {len(instances)} instances, {sum(len(c) for c in chains.values())} flops in "
          f"{len(chains)} chains from {chain_file}", flush=True)

    # Compare the chain list with the chain ports and the netlist
    if sorted(chains) != list(range(16)):
        fail(f"chain list holds chains {sorted(chains)}, expected 0 to 15")
    for chain in sorted(chains):
        expected = CHAIN_CLOCKS.get(chain)
        if list_clocks[chain] != {expected}:
            fail(f"chain {chain} is listed on {sorted(list_clocks[chain])}, expected {expected}")
    names_of = {}
    listed = defaultdict(list)
    for chain, names in chains.items():
        for name in names:
            listed[name].append(chain)
            if name not in instances:
                fail(f"chain {chain}: {name} is not in the netlist")
            elif not instances[name][0].startswith("SDFH"):
                fail(f"chain {chain}: {name} is a {instances[name][0]}, not a scan flop")
            names_of[name] = name
    for name, on in listed.items():
        if len(on) > 1:
            fail(f"{name} is listed {len(on)} times, on chains {on}")
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    unlisted = [name for name in scan_flops if name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no listed chain, first {unlisted[0]}")
    print(f"scan: {len(scan_flops)} scan flops in the netlist", flush=True)

    # Model the cells, then find every driver of each scan_out bit
    masters = {master for master, _ in instances.values()}
    outputs = write_cell_models(masters - {path.stem for path in MACRO_MODELS}, folder)
    for path in MACRO_MODELS:
        for line in open(path):
            found = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^]]+\]\s*)?(\w+)", line)
            if found:
                outputs[path.stem].add(found.group(1))
    unknown = sorted(m for m in masters if m not in outputs and not re.match(r"TAPCELL|FILLER|DECAP", m))
    if unknown:
        sys.exit(f"scan: FAIL no model for {', '.join(unknown)}")
    drivers = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers[net].append(f"{name}/{pin}")
    for target, source in assigns:
        drivers[target].append(f"assign from {source}")
    for chain in range(16):
        port = f"scan_out[{chain}]"
        if len(drivers[port]) != 1:
            fail(f"{port} has {len(drivers[port])} drivers: {'; '.join(drivers[port])}")

    # Build and run the shift
    cycles = max(len(names) for names in chains.values()) + EXTRA_CYCLES
    testbench = folder / "scan_shift_tb.sv"
    write_testbench(testbench, ports, chains, names_of, cycles)
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", str(build),
               "-j", THREADS, "--build-jobs", THREADS, "-O1", "-CFLAGS", "-O0",
               str(testbench), str(netlist), str(folder / "liberty_cells.v"), str(folder / "extra_cells.v")]
    command += [str(path) for path in MACRO_MODELS]
    run(command, folder / "verilator.log", 1200)
    run([str(build / "Vscan_shift_tb")], folder / "shift.log", 600)

    # Read the results
    summaries = 0
    for line in open(folder / "shift.log"):
        line = line.rstrip()
        found = re.match(r"scan: chain (\d+) edge (\d+): flop (\d+) (.*)", line)
        if found:
            chain, edge, position, rest = found.groups()
            name = chains[int(chain)][int(position)]
            print(f"scan: chain {chain} edge {edge}: flop {position} ({name}) {rest}")
            continue
        print(line)
        found = re.match(r"scan: chain (\d+) length (\d+), .* scan_out mismatches (\d+), edges with a flop mismatch (\d+)", line)
        if found:
            summaries += 1
            chain, length, out_errors, flop_errors = map(int, found.groups())
            if out_errors or flop_errors:
                fail(f"chain {chain} of {length} flops does not shift as listed")
    if summaries != len(chains):
        fail(f"the simulation reported {summaries} of {len(chains)} chains")

    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} faults")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(len(c) for c in chains.values())} flops")


if __name__ == "__main__":
    main()
