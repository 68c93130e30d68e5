"""Lichen hand-off views read back and compared."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MACROS = ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x32", "fakeram7_256x34"]
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_{kit}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{kit}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{kit}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{kit}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{kit}_nldm_220123.lib",
]
CORNERS = {"ss": "SS", "ff": "FF"}
MODELS = ["", "_early"]
CLOCKS = ["core_clk", "fabric_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
FIXED_PERIODS = {"fabric_clk": 800.0, **{f"rx{lane}_clk": 1280.0 for lane in range(4)}}

# Each SDC view by name, with its mode and clock periods: the func mode at the core period of
# each speed grade, and one shift mode for both
CONSTRAINTS = {"func_1062": ("func", {"core_clk": 941.0, **FIXED_PERIODS}),
               "func_1125": ("func", {"core_clk": 888.0, **FIXED_PERIODS}),
               "shift": ("shift", {clock: 10000.0 for clock in CLOCKS})}
CHAIN_CLOCKS = {0: "rx0_clk", 1: "rx1_clk", 2: "rx2_clk", 3: "rx3_clk", 4: "fabric_clk", 5: "fabric_clk"}
CHAIN_CLOCKS.update({chain: "core_clk" for chain in range(6, 16)})
STATIC_INPUTS = {"scan_en", "test_mode", "core_rst_n", "fabric_rst_n"} | {f"rx{lane}_rst_n" for lane in range(4)}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = [f"M{layer}" for layer in range(1, 9)]
THREADS = int(os.environ.get("THREADS", "4"))
PRINT_LIMIT = 5

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}", flush=True)


def run(name, command, logs, env=None, timeout=1200):
    """Run one tool into its log and return its output, or None if it could not finish."""
    log = logs / f"{name}.log"
    print(f"views: running {name}, log {log}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env={**os.environ, **(env or {})}, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after {timeout} s")
        return None
    except FileNotFoundError:
        fail(f"{name} needs {command[0]}, which is not installed")
        return None
    log.write_text(result.stdout)
    if result.returncode != 0:
        print("".join(result.stdout.splitlines(keepends=True)[-20:]), end="")
        fail(f"{name} exited with {result.returncode}, see {log}")
        return None
    return result.stdout


def listed(lines, kind):
    """The 'kind name direction' lines of a tool's output as a dictionary."""
    return {fields[1]: fields[2] for fields in (line.split() for line in lines) if fields and fields[0] == kind}


def port_clock(name):
    """The clock that times a data port, as the constraints give it."""
    lane = re.match(r"rx(\d)_", name)
    if lane:
        return f"rx{lane.group(1)}_clk"
    if name.startswith("mesh_"):
        return "fabric_clk"
    chain = re.match(r"scan_(?:in|out)\[(\d+)\]", name)
    if chain:
        return CHAIN_CLOCKS[int(chain.group(1))]
    return "core_clk"


def expected_pin_place(name):
    """The edge and layers of a signal pin, as the integration notes give them."""
    if re.match(r"rx\d_", name):
        return "south", {"M5"}
    if name.startswith("mesh_out"):
        return "east", {"M4", "M6"}
    if name.startswith(("mesh_in", "fabric_")):
        return "west", {"M4", "M6"}
    return "north", {"M5"}


def edges_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = set()
    if abs(y0) < 1e-3:
        touched.add("south")
    if abs(y1 - height) < 1e-3:
        touched.add("north")
    if abs(x0) < 1e-3:
        touched.add("west")
    if abs(x1 - width) < 1e-3:
        touched.add("east")
    return touched


def check_files(views, lef):
    paths = {"gds": views / "lichen.gds", "lef": lef, "netlist": views / "lichen.v", "power netlist": views / "lichen_power.v"}
    for corner in CORNERS:
        for model in MODELS:
            paths[f"liberty {corner}{model}"] = views / f"lichen_{corner}{model}.lib"
        paths[f"spef {corner}"] = views / f"lichen_{corner}.spef"
        for name in CONSTRAINTS:
            paths[f"sdc {name} {corner}"] = views / f"lichen_{name}_{corner}.sdc"
    for view, path in paths.items():
        if not path.is_file():
            fail(f"{view} view {path} is missing")
        elif path.stat().st_size == 0:
            fail(f"{view} view {path} is empty")
        else:
            print(f"views: {view:<16} {path} {path.stat().st_size / 1e6:.1f} MB", flush=True)
    return not failures


def check_gds(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["lichen"]:
        fail(f"GDS top cells are {tops}, not lichen alone")
        return None
    box = layout.top_cell().dbbox()
    print(f"views: GDS lichen {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{layout.cells()} cells", flush=True)
    return box


def check_lef(abstract, box):
    """Outline, pin places, supply pins at the bumps and obstructions; returns the signal pins."""
    width, height = abstract["width"], abstract["height"]
    if abstract["macro"] != "lichen" or abstract["class"] != "BLOCK":
        fail(f"LEF macro is {abstract['macro']} of class {abstract['class']}, not lichen of class BLOCK")
    if box is not None and (abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3
                            or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3):
        fail(f"LEF size {width} x {height} um differs from the GDS outline {box.right - box.left:.3f} x {box.top - box.bottom:.3f} um")

    # Every signal pin on its edge and layer
    signals = {}
    misplaced = 0
    for pin in abstract["pins"]:
        name = pin["name"]
        if name in SUPPLIES:
            continue
        signals[name] = pin["direction"].lower()
        edge, layers = expected_pin_place(name)
        if not pin["shapes"] or not any(shape[0] in layers and edge in edges_of(shape, width, height) for shape in pin["shapes"]):
            misplaced += 1
            if misplaced <= PRINT_LIMIT:
                fail(f"LEF pin {name} is not on the {edge} edge on {' or '.join(sorted(layers))}: {pin['shapes']}")
    if misplaced > PRINT_LIMIT:
        fail(f"LEF has {misplaced} pins off their edge or layer in all")

    # Supply pins on M9, covering every bump point of their net
    sources = tomllib.loads((ROOT / "signoff/lichen.common.toml").read_text())["power"]["sources"]
    for net, use in SUPPLIES.items():
        pins = [pin for pin in abstract["pins"] if pin["name"] == net]
        if not pins:
            fail(f"LEF has no supply pin {net}")
            continue
        pin = pins[0]
        if pin["use"] != use or {shape[0] for shape in pin["shapes"]} != {"M9"}:
            fail(f"LEF pin {net} is {pin['use']} on {sorted({shape[0] for shape in pin['shapes']})}, not {use} on M9")
        missed = [(x, y) for layer, x, y in sources[net]
                  if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4] for shape in pin["shapes"])]
        if missed:
            fail(f"{len(missed)} of the {len(sources[net])} bump points of {net} lie on no {net} pin, first {missed[0]}")
        print(f"views: LEF {net} {len(pin['shapes'])} M9 straps, {len(sources[net]) - len(missed)} of "
              f"{len(sources[net])} bump points on them", flush=True)

    # Obstructions over the whole block on M1 to M8, none on M9
    whole = {shape[0] for shape in abstract["obstructions"]
             if shape[1] <= 1e-3 and shape[2] <= 1e-3 and shape[3] >= width - 1e-3 and shape[4] >= height - 1e-3}
    for layer in OBSTRUCTED:
        if layer not in whole:
            fail(f"LEF does not obstruct {layer} over the whole block")
    if any(shape[0] == "M9" for shape in abstract["obstructions"]):
        fail("LEF obstructs M9, where the supply pins are")
    print(f"views: LEF lichen {width} x {height} um, {len(signals)} signal pins, obstructions on "
          f"{', '.join(layer for layer in OBSTRUCTED if layer in whole)}", flush=True)
    return signals


def check_model(corner, output, text, unread):
    """Supply pins, and the setup, hold, clock-to-output and insertion arcs of every port but
    the inputs that drive nothing."""
    lines = output.splitlines()
    ports = listed(lines, "port")
    arcs = defaultdict(set)
    for fields in (line.split() for line in lines):
        if fields and fields[0] == "arc":
            arcs[fields[2]].add((fields[1], fields[3]))
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if not re.search(rf'pg_pin\("{net}"\) {{\s*voltage_name : {net};\s*pg_type : {kind};', text):
            fail(f"Liberty {corner} has no supply pin {net} of type {kind}")

    missing = []
    for name, direction in sorted(ports.items()):
        if name in CLOCKS:
            needed = {("-", "min_clock_tree_path"), ("-", "max_clock_tree_path")}
        elif name in STATIC_INPUTS or name in unread:
            continue
        elif direction == "input":
            needed = {(port_clock(name), "setup"), (port_clock(name), "hold")}
        else:
            needed = {(port_clock(name), "Reg_Clk_to_Q")}
        for clock, role in sorted(needed - arcs[name]):
            missing.append(f"{name} {role} against {clock}")
    for item in missing[:PRINT_LIMIT]:
        fail(f"Liberty {corner} has no arc {item}")
    if len(missing) > PRINT_LIMIT:
        fail(f"Liberty {corner} misses {len(missing)} arcs in all")
    counts = defaultdict(int)
    for pairs in arcs.values():
        for _, role in pairs:
            counts[role] += 1
    print(f"views: Liberty {corner} {len(ports)} ports, arcs " + ", ".join(f"{role} {count}" for role, count in sorted(counts.items())), flush=True)
    return ports


def check_netlist(corner, name, output):
    """Warnings, parasitics and clocks of one OpenSTA session; returns the netlist ports and
    the inputs that drive nothing."""
    mode, periods = CONSTRAINTS[name]
    lines = output.splitlines()
    warnings = [line for line in lines if re.match(r"(Warning|Error)", line)]
    for line in warnings[:PRINT_LIMIT]:
        fail(f"OpenSTA {name} {corner}: {line}")
    unloaded = [line.split()[1] for line in lines if line.startswith("unannotated ") and line.split()[2] == "0"]
    ports = listed(lines, "port")
    unread = [name for name in unloaded if name in ports]
    loaded = [line.split()[1] for line in lines if line.startswith("unannotated ") and line.split()[2] != "0"]
    if loaded:
        fail(f"SPEF {corner} leaves {len(loaded)} loaded drivers without parasitics, first {loaded[0]}")
    if mode == "func":
        print(f"views: SPEF {corner} annotates every loaded net in the {name} session, {len(unloaded)} drivers without loads", flush=True)
    clocks = {fields[1]: float(fields[2]) for fields in (line.split() for line in lines) if fields and fields[0] == "clock"}
    for clock, period in periods.items():
        if clock not in clocks or abs(clocks[clock] - period) > 0.01:
            fail(f"SDC {name} {corner} gives {clock} a period of {clocks.get(clock)}, not {period} ps")
    print(f"views: SDC {name} {corner} read on the netlist, {len(warnings)} warnings in the session, {len(clocks)} clocks, "
          f"core_clk {clocks.get('core_clk')} ps", flush=True)
    return ports, set(unread)


def sdc_ports(path):
    """Ports that an SDC names, with the direction that its commands imply."""
    implied = {"create_clock": "input", "set_input_delay": "input", "set_driving_cell": "input",
               "set_case_analysis": "input", "set_input_transition": "input",
               "set_output_delay": "output", "set_load": "output"}
    ports = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        for match in re.finditer(r"(-from|-to|-through)?\s*\[get_ports \{([^}]*)\}\]", line):
            option, names = match.group(1), match.group(2)
            direction = implied.get(command) or {"-from": "input", "-to": "output"}.get(option)
            for name in names.split():
                if direction:
                    ports.setdefault(name, set()).add(direction)
                else:
                    ports.setdefault(name, set())
    return ports


def buses(ports):
    """Width of every bus, from its bits."""
    bits = defaultdict(set)
    for name in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].add(int(match.group(2)))
    return {bus: (len(indices), max(indices) + 1) for bus, indices in bits.items()}


def compare(reference, views):
    """Name, direction and bus width of every port in every view against the netlist."""
    reference_buses = buses(reference)
    for view, ports in views.items():
        for bus, width in reference_buses.items():
            other = buses(ports).get(bus)
            if other != width:
                fail(f"bus {bus} is {other[0] if other else 0} bits wide in the {view}, {width[0]} in the netlist")
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        turned = sorted(name for name in set(reference) & set(ports) if ports[name] not in (reference[name], None))
        for name in missing[:PRINT_LIMIT]:
            fail(f"port {name} is in the netlist but missing from the {view}")
        for name in extra[:PRINT_LIMIT]:
            fail(f"port {name} is in the {view} but not in the netlist")
        for name in turned[:PRINT_LIMIT]:
            fail(f"port {name} is {ports[name]} in the {view}, {reference[name]} in the netlist")
        if len(missing) + len(extra) + len(turned) > PRINT_LIMIT:
            fail(f"the {view} differs from the netlist in {len(missing)} missing, {len(extra)} extra and {len(turned)} turned ports")
        if not (missing or extra or turned):
            print(f"views: {view} has the netlist's {len(reference)} ports", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the one in the views folder")
    parser.add_argument("--logs", type=Path, default=ROOT / "build/checks/views")
    args = parser.parse_args()
    views = args.views.resolve()
    lef = (args.lef or views / "lichen.lef").resolve()
    args.logs.mkdir(parents=True, exist_ok=True)

    if not check_files(views, lef):
        sys.exit(f"views: FAIL {len(failures)} views missing or empty")

    # Read every view with the tool that takes it, several at once
    liberty = {corner: " ".join(str(PLATFORM / "lib/NLDM" / name.format(vt=vt, kit=kit)) for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY)
               + " " + " ".join(str(PLATFORM / f"lib/NLDM/{macro}.lib") for macro in MACROS) for corner, kit in CORNERS.items()}
    lefs = " ".join(str(path) for path in [TECH_LEF, *CELL_LEFS, *(PLATFORM / f"lef/{macro}.lef" for macro in MACROS)])
    jobs = {"lef": (["openroad", "-python", "-exit", "-no_splash", str(HERE / "lef_pins.py"), str(TECH_LEF), str(lef)], {}),
            "power_netlist": (["openroad", "-exit", "-no_splash", "-threads", "1", str(HERE / "read_power_netlist.tcl")],
                              {"LEF_FILES": lefs, "VIEWS": str(views)})}
    for corner in CORNERS:
        for model in MODELS:
            jobs[f"model_{corner}{model}"] = (["sta", "-no_splash", "-exit", str(HERE / "read_model.tcl")],
                                              {"MODEL": str(views / f"lichen_{corner}{model}.lib")})
        for name, (mode, _) in CONSTRAINTS.items():
            jobs[f"netlist_{name}_{corner}"] = (["sta", "-no_splash", "-exit", str(HERE / "read_netlist.tcl")],
                                                {"LIBERTY_FILES": liberty[corner], "VIEWS": str(views), "CORNER": corner,
                                                 "MODE": mode, "SDC": str(views / f"lichen_{name}_{corner}.sdc")})
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {name: pool.submit(run, name, command, args.logs, env) for name, (command, env) in jobs.items()}
        outputs = {name: future.result() for name, future in futures.items()}
    if any(output is None for output in outputs.values()):
        sys.exit(f"views: FAIL {len(failures)} faults, some views could not be read")

    # Check each view on its own
    box = check_gds(views / "lichen.gds")
    abstract = json.loads([line for line in outputs["lef"].splitlines() if line.startswith("{")][-1])
    compared = {"LEF": check_lef(abstract, box)}
    netlists = {}
    unread = set()
    for name in CONSTRAINTS:
        for corner in CORNERS:
            netlists[(name, corner)], unused = check_netlist(corner, name, outputs[f"netlist_{name}_{corner}"])
            unread |= unused
    reference = netlists[("func_1125", "ss")]
    print(f"views: netlist {len(reference)} ports, {len(buses(reference))} buses, unread inputs {' '.join(sorted(unread))}", flush=True)
    for corner in CORNERS:
        for model in MODELS:
            name = f"{corner}{model.replace('_', ' ')}"
            compared[f"Liberty {name}"] = check_model(name, outputs[f"model_{corner}{model}"],
                                                      (views / f"lichen_{corner}{model}.lib").read_text(), unread)

        # Check that the early model has the late model's arcs, and its own library name
        late, early = ({line for line in outputs[f"model_{corner}{model}"].splitlines() if line.startswith("arc ")} for model in MODELS)
        if late != early:
            fail(f"Liberty {corner} early and late differ in {len(late ^ early)} arcs, first {sorted(late ^ early)[0]}")
        else:
            print(f"views: Liberty {corner} early has the late model's {len(late)} arc sets", flush=True)
        text = (views / f"lichen_{corner}_early.lib").read_text()
        if not text.startswith(f"library (lichen_{corner}_early)"):
            fail(f"Liberty {corner} early is not the library lichen_{corner}_early")

    # Supply pins of the power netlist
    power_lines = outputs["power_netlist"].splitlines()
    power_ports = listed(power_lines, "port")
    for net in SUPPLIES:
        if power_ports.pop(net, None) != "inout":
            fail(f"the power netlist has no inout port {net}")
    summary = [line for line in power_lines if line.startswith("supply pins")]
    if not summary or not summary[0].split()[4].startswith("0,"):
        fail(f"the power netlist connects some supply pins wrongly: {summary}")
    else:
        print(f"views: power netlist {summary[0]}", flush=True)
    compared["power netlist"] = power_ports

    # Every port alike in every view
    for (name, corner), ports in netlists.items():
        if ports != reference:
            fail(f"OpenSTA read different ports from the netlist in the {name} {corner} session")
    for corner in CORNERS:
        for name in CONSTRAINTS:
            named = sdc_ports(views / f"lichen_{name}_{corner}.sdc")
            conflicting = sorted(port for port, directions in named.items() if len(directions) > 1)
            for port in conflicting[:PRINT_LIMIT]:
                fail(f"SDC {name} {corner} uses {port} as {' and '.join(sorted(named[port]))}")
            compared[f"SDC {name} {corner}"] = {port: next(iter(directions), None) for port, directions in named.items()}
    compare(reference, compared)

    if failures:
        sys.exit(f"views: FAIL {len(failures)} faults")
    print(f"views: PASS every view read back, {len(reference)} ports alike in the abstract, models, netlists and constraints")


if __name__ == "__main__":
    main()
