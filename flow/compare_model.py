"""Lichen timing models against flat timing at each corner."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["ss", "ff"]
MACRO_CLOCKS = {"core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"}


def run(side, corner, views, log, clocks=""):
    """Run one side in OpenSTA and return its compare lines."""
    print(f"compare: {side} timing at {corner}, log {log}", flush=True)
    env = {**os.environ, "SIDE": side, "CORNER": corner, "VIEWS": str(views), "CLOCKS": clocks}
    result = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "flow/compare_model.tcl")], cwd=ROOT, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^Error", result.stdout, re.MULTILINE):
        print(result.stdout[-3000:])
        sys.exit(f"compare: FAIL the {side} side at {corner} did not finish, see {log}")
    return [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("compare: ")]


def insertion(lib):
    """The model's clock tree arcs: {(clock, role): largest of rise and fall}."""
    arcs = {}
    for pin, body in re.findall(r'pin\("(\w+_clk)"\) \{(.*?)\n    \}', lib.read_text(), re.DOTALL):
        for role, values in re.findall(r"timing_type : (\w+_clock_tree_path);(.*?)\n      \}", body, re.DOTALL):
            arcs[(pin, role)] = max(float(value) for value in re.findall(r'values\("([-0-9.]+)"\)', values))
    return arcs


def main():
    views = Path(sys.argv[1]).resolve()
    logs = ROOT / "build/checks"
    logs.mkdir(parents=True, exist_ok=True)
    rows = []
    for corner in CORNERS:
        flat = run("flat", corner, views, logs / f"compare_flat_{corner}.log")
        clocks = " ".join(f"{fields[1]} {fields[2]}" for fields in flat if fields[0] == "clock")
        model = run("model", corner, views, logs / f"compare_model_{corner}.log", clocks)
        model_values = {tuple(fields[2:6]): fields[6] for fields in model}
        for fields in flat:
            if fields[0] == "clock":
                continue
            interface, port, clock, kind, value, macro = fields[2:8]
            if interface == "insertion":
                other = insertion(views / f"lichen_{corner}.lib").get((clock, kind))
                other = "none" if other is None else f"{other:.1f}"
                estimate = clock in MACRO_CLOCKS
            else:
                other = model_values.get((interface, port, clock, kind), "none")
                estimate = macro == "1"
            rows.append((corner, interface, port, clock, kind, value, other, estimate))

    # Print the table; figures that rest on the macros' typical-only Liberty are estimates
    header = ("corner", "interface", "port", "clock", "quantity", "flat ps", "model ps", "model - flat")
    print("compare: " + "  ".join(f"{item:<18}" if index == 2 else f"{item:<11}" for index, item in enumerate(header)))
    missing = 0
    for corner, interface, port, clock, kind, value, other, estimate in rows:
        if "none" in (value, other):
            difference = "missing"
            missing += 1
        else:
            difference = f"{float(other) - float(value):+.1f}" + (" (estimate)" if estimate else "")
        print("compare: " + "  ".join(f"{item:<18}" if index == 2 else f"{item:<11}" for index, item in
                                      enumerate((corner, interface, port, clock, kind, value, other, difference))))
    # Summarize the differences by corner, interface and quantity
    spans = {}
    for corner, interface, port, clock, kind, value, other, estimate in rows:
        if "none" not in (value, other):
            key = (corner, interface, kind)
            difference = float(other) - float(value)
            low, high, marked = spans.get(key, (difference, difference, False))
            spans[key] = (min(low, difference), max(high, difference), marked or estimate)
    print("compare: summary, model - flat in ps")
    for (corner, interface, kind), (low, high, marked) in spans.items():
        print(f"compare: {corner:<4} {interface:<10} {kind:<20} {low:+7.1f} to {high:+7.1f}" + (" (estimate)" if marked else ""))
    if missing:
        sys.exit(f"compare: FAIL {missing} figures have no counterpart")


if __name__ == "__main__":
    main()
