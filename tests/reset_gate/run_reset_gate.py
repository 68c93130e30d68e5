"""Lichen reset gate proof."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from sby_job import run_job  # noqa: E402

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
sources = " ".join(str(path) for path in files + [ROOT / "tests/models/icg_cells.sv", PROPERTIES])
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

if not run_job("reset-gate", job, PROPERTIES, TIMEOUT):
    sys.exit(1)
print("reset-gate: PASS readout_valid is 0 after every edge with the core reset low, and the synchronized reset falls only with the port low")
