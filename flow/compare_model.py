"""Lichen timing models against flat timing at each corner."""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["ss", "ff"]
MACRO_CLOCKS = {"core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"}
QUANTITIES = {"setup": "setup", "hold": "hold", "clock-to-output max": "clock_to_output_max",
              "clock-to-output min": "clock_to_output_min"}
LIMIT = 3.0
FIELDS = ["corner", "interface", "port", "clock", "quantity", "flat", "model", "estimate"]


def run(side, corner, views, log, clocks="", models=("", "")):
    """Run one side in OpenSTA and return its compare lines."""
    print(f"compare: {side} timing at {corner}, log {log}", flush=True)
    env = {**os.environ, "SIDE": side, "CORNER": corner, "VIEWS": str(views), "CLOCKS": clocks,
           "LATE": str(models[0]), "EARLY": str(models[1])}
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow/compare_model.tcl")], cwd=ROOT, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        sys.exit(f"compare: FAIL the {side} side at {corner} timed out")
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^Error", result.stdout, re.MULTILINE):
        print(result.stdout[-3000:])
        sys.exit(f"compare: FAIL the {side} side at {corner} did not finish, see {log}")
    return lines(result.stdout)


def lines(output):
    """The compare lines of one side's output."""
    for line in output.splitlines():
        if line.startswith("skipped: "):
            print(f"compare: {line.split()[1]} {line.split()[2]} ports not compared, having no boundary register: "
                  f"{line.split(None, 3)[3]}")
    return [line.split()[1:] for line in output.splitlines() if line.startswith("compare: ")]


def insertion(lib):
    """The late model's clock tree arcs: {(clock, role): largest of rise and fall}."""
    arcs = {}
    for pin, body in re.findall(r'pin\("(\w+_clk)"\) \{(.*?)\n    \}', lib.read_text(), re.DOTALL):
        for role, values in re.findall(r"timing_type : (\w+_clock_tree_path);(.*?)\n      \}", body, re.DOTALL):
            arcs[(pin, role)] = max(float(value) for value in re.findall(r'values\("([-0-9.]+)"\)', values))
    return arcs


def margins(document):
    """The stated margins: {(name, quantity): {corner: ps}}, name an interface or a port."""
    text = document.read_text()
    tables = re.findall(r"\.\. list-table::[^\n]*\n(?:   :[^\n]*\n)*\n((?:   \* -[^\n]*\n(?:(?:     -|       )[^\n]*\n)+)+)", text)
    for table in tables:
        rows = []
        for line in table.splitlines():
            if line.startswith("   * -"):
                rows.append([line[6:].strip()])
            elif line.startswith("     -"):
                rows[-1].append(line[6:].strip())
            else:
                rows[-1][-1] += " " + line.strip()
        if rows[0][:4] != ["ports", "quantity", "margin at SS (ps)", "margin at FF (ps)"]:
            continue
        found = {}
        for row in rows[1:]:
            if len(row) != len(rows[0]) or not re.fullmatch(r"[0-9.]+", row[2]) or not re.fullmatch(r"[0-9.]+", row[3]):
                sys.exit(f"compare: FAIL cannot read the margin row {row} in {document}")
            for name in row[0].split(","):
                for quantity in row[1].split(","):
                    if quantity.strip() not in QUANTITIES:
                        sys.exit(f"compare: FAIL unknown quantity {quantity.strip()} in the margin row {row} in {document}")
                    found[(name.strip().strip("`"), QUANTITIES[quantity.strip()])] = {"ss": float(row[2]), "ff": float(row[3])}
        for key, corners in found.items():
            if max(corners.values()) > LIMIT:
                sys.exit(f"compare: FAIL {document} states a margin of {max(corners.values()):g} ps for {' '.join(key)}, "
                         f"over the {LIMIT:g} ps that the models are held to")
        return found
    sys.exit(f"compare: FAIL {document} has no table of model margins")


def judge(rows, document):
    """Hold each figure to its stated margin; return the number of misses."""
    stated = margins(document)
    worst = {}
    misses = 0
    for row in rows:
        corner, interface, port, clock, kind, value, other = row[:7]
        if kind not in QUANTITIES.values() or "none" in (value, other):
            continue
        # Optimism: the model reading earlier data, a later clock or a later hold change than flat timing
        difference = float(other) - float(value)
        optimism = difference if kind == "clock_to_output_min" else -difference
        margin = stated.get((port, kind), stated.get((interface, kind), {})).get(corner)
        if margin is None:
            print(f"compare: FAIL no stated margin for {port} {kind} at {corner}")
            misses += 1
            continue
        if optimism > margin:
            print(f"compare: FAIL {corner} {port} {kind} reads {optimism:.1f} ps better than flat timing, margin {margin:g} ps")
            misses += 1
        key = (corner, interface if (port, kind) not in stated else port, kind)
        if key not in worst or optimism > worst[key][0]:
            worst[key] = (optimism, port, margin)
    print("compare: worst optimism of the model against its margin, ps")
    for (corner, name, kind), (optimism, port, margin) in worst.items():
        print(f"compare: {corner:<4} {name:<14} {kind:<20} {optimism:+7.1f} at {port:<18} margin {margin:g}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare the timing models with flat timing")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--checks", default=str(ROOT / "build/checks"), help="folder for the logs and figures")
    parser.add_argument("--flat-from", help="folder of an earlier comparison whose flat timing is taken instead of timing again")
    parser.add_argument("--corner", choices=CORNERS, action="append", help="compare this corner only")
    parser.add_argument("--early", help="early model to compare in place of the views' own, with one --corner")
    args = parser.parse_args()
    views = Path(args.views).resolve()
    logs = Path(args.checks).resolve()
    logs.mkdir(parents=True, exist_ok=True)
    saved = logs / "compare_model.csv"
    corners = args.corner or CORNERS
    if args.early and len(corners) != 1:
        sys.exit("compare: FAIL --early needs exactly one --corner")

    rows = []
    for corner in corners:
        if args.flat_from:
            log = Path(args.flat_from) / f"compare_flat_{corner}.log"
            if not log.is_file():
                sys.exit(f"compare: FAIL no flat timing of {corner} in {log}")
            print(f"compare: flat timing at {corner} taken from {log}", flush=True)
            flat = lines(log.read_text())
        else:
            flat = run("flat", corner, views, logs / f"compare_flat_{corner}.log")
        clocks = " ".join(f"{fields[1]} {fields[2]}" for fields in flat if fields[0] == "clock")
        models = (views / f"lichen_{corner}.lib", Path(args.early).resolve() if args.early else views / f"lichen_{corner}_early.lib")
        print(f"compare: models {models[0]} (late) and {models[1]} (early)", flush=True)
        model = run("model", corner, views, logs / f"compare_model_{corner}.log", clocks, models)
        model_values = {tuple(fields[2:6]): fields[6] for fields in model}
        flat_keys = {tuple(fields[2:6]) for fields in flat if fields[0] != "clock"}
        for key in sorted(set(model_values) - flat_keys):
            print(f"compare: model {corner} {' '.join(key)} has no flat figure")
            rows.append([corner, *key, "none", model_values[key], False])
        for fields in flat:
            if fields[0] == "clock":
                continue
            interface, port, clock, kind, value, macro = (fields[2:8] + ["0"])[:6]
            if interface == "insertion":
                other = insertion(views / f"lichen_{corner}.lib").get((clock, kind))
                other = "none" if other is None else f"{other:.1f}"
                estimate = clock in MACRO_CLOCKS
            else:
                other = model_values.get((interface, port, clock, kind), "none")
                estimate = macro == "1"
            rows.append([corner, interface, port, clock, kind, value, other, estimate])
    with open(saved, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS)
        writer.writerows(rows)
    print(f"compare: {len(rows)} figures in {saved}")

    # Print the clock insertion, then the span of model - flat by corner, interface and quantity;
    # figures that rest on the macros' typical-only Liberty are estimates
    missing = 0
    spans = {}
    for corner, interface, port, clock, kind, value, other, estimate in rows:
        if value == other == "none":
            print(f"compare: {corner} {port} {kind} has no path in the model nor in flat timing, not compared")
            continue
        if "none" in (value, other):
            print(f"compare: FAIL {corner} {port} {kind} missing: flat {value}, model {other}")
            missing += 1
            continue
        difference = float(other) - float(value)
        if interface == "insertion":
            print(f"compare: {corner:<4} insertion {clock:<11} {kind:<20} flat {float(value):7.1f} model {float(other):7.1f} "
                  f"{difference:+6.1f}" + (" (estimate)" if estimate else ""))
            continue
        key = (corner, interface, kind)
        low, high, count, marked = spans.get(key, (difference, difference, 0, False))
        spans[key] = (min(low, difference), max(high, difference), count + 1, marked or estimate)
    print("compare: model - flat in ps, by corner, interface and quantity")
    for (corner, interface, kind), (low, high, count, marked) in spans.items():
        print(f"compare: {corner:<4} {interface:<10} {kind:<20} {count:4d} ports {low:+7.1f} to {high:+7.1f}"
              + (" (estimate)" if marked else ""))
    misses = judge(rows, ROOT / "doc/integration.rst")
    if missing or misses:
        sys.exit(f"compare: FAIL {missing} figures have no counterpart, {misses} exceed their margins")
    print("compare: PASS every figure within its margin")


if __name__ == "__main__":
    main()
