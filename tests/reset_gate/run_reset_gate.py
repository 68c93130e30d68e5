"""Lichen reset gate proof."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROPERTIES = ROOT / "tests/reset_gate/reset_gate_props.sv"
TIMEOUT = 600

# Modules outside the core reset gate, cut so that their outputs take any value in any cycle
CUT = ["allocator", "record_store", "deskew", "lane_rx", "elastic_buffer", "feedthrough"]

parser = argparse.ArgumentParser(description="Prove the core reset gate of readout_valid with SymbiYosys")
parser.add_argument("--replace", action="append", default=[], metavar="DESIGN_FILE=FILE",
                    help="prove with FILE in place of one design file")
parser.add_argument("--out", default="build/checks/reset_gate", help="work folder")
args = parser.parse_args()

# Collect the design files, with any replacements
files = [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]
for pair in args.replace:
    original, _, replacement = pair.partition("=")
    if ROOT / original not in files or not Path(replacement).exists():
        sys.exit(f"reset-gate: FAIL cannot use {replacement} in place of {original}")
    files[files.index(ROOT / original)] = Path(replacement).resolve()
    print(f"reset-gate: using {replacement} in place of {original}")

# Write the job: a k-induction proof of the assertions and a search for every cover
folder = ROOT / args.out
folder.mkdir(parents=True, exist_ok=True)
cut = " ".join(f"--blackboxed-module {module}" for module in CUT)
sources = " ".join(str(path) for path in files + [PROPERTIES])
job = folder / "reset_gate.sby"
job.write_text(f"""[tasks]
proof
cover

[options]
proof: mode prove
proof: depth 4
cover: mode cover
cover: depth 8
timeout {TIMEOUT // 2}

[engines]
smtbmc yices

[script]
read_slang --top lichen {cut} {sources}
cutpoint -blackbox
prep -top lichen
""")

print(f"reset-gate: running sby on {len(files)} design files, log {folder / 'sby.log'}", flush=True)
try:
    result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    sys.exit(f"reset-gate: FAIL sby timed out after {TIMEOUT} s")
output = result.stdout + result.stderr
(folder / "sby.log").write_text(output)

# Report each task; anything but a pass, an unknown or a time-out included, fails
lines = PROPERTIES.read_text().splitlines()
failed = 0
for task in ["proof", "cover"]:
    done = re.search(rf"\[reset_gate_{task}\] DONE \((\w+), rc=\d+\)", output)
    status = done.group(1) if done else "no result"
    print(f"reset-gate: {task} {status}")
    found = re.findall(rf"\[reset_gate_{task}\] summary:\s+(failed assertion|unreached cover statement|reached cover statement) \S+ at \S*reset_gate_props\.sv:(\d+)", output)
    for kind, line in dict.fromkeys(found):
        print(f"reset-gate: {task} {kind} at line {line}: {lines[int(line) - 1].strip()}")
    if status != "PASS":
        failed += 1
        print(f"reset-gate: {task} FAIL, see {folder / 'sby.log'}")
if "successful proof by k-induction" not in output:
    failed += 1
    print("reset-gate: FAIL sby reported no proof by k-induction")
if failed:
    sys.exit(1)
print("reset-gate: PASS readout_valid is 0 after every edge with the core reset low, and the synchronized reset falls only with the port low")
