"""Lichen four-state reset simulation."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMEOUT = 300

parser = argparse.ArgumentParser(description="Run the reset test on the RTL with Icarus Verilog")
parser.add_argument("--replace", action="append", default=[], metavar="DESIGN_FILE=FILE",
                    help="simulate FILE in place of one design file")
parser.add_argument("--out", default="build/checks/reset_sim", help="work folder")
args = parser.parse_args()

# Collect the design files, with any replacements, and the model of the kit's clock gate
files = [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]
cell_models = [ROOT / "tests/models/icg_cells.sv"]
for pair in args.replace:
    original, _, replacement = pair.partition("=")
    if ROOT / original not in files or not Path(replacement).exists():
        sys.exit(f"reset: FAIL cannot use {replacement} in place of {original}")
    files[files.index(ROOT / original)] = Path(replacement).resolve()
    print(f"reset: using {replacement} in place of {original}")

folder = ROOT / args.out
folder.mkdir(parents=True, exist_ok=True)
image = folder / "reset_tb.vvp"
log = folder / "reset_sim.log"

# Compile and run
print(f"reset: compiling {len(files)} design files with iverilog", flush=True)
command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_tb",
           str(ROOT / "tests/reset_sim/reset_tb.sv")] + [str(path) for path in files + cell_models]
result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=TIMEOUT)
(folder / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print(result.stderr[-3000:])
    sys.exit(f"reset: FAIL iverilog exited with {result.returncode}, see {folder / 'compile.log'}")

print("reset: running vvp", flush=True)
try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    sys.exit(f"reset: FAIL vvp timed out after {TIMEOUT} s")
log.write_text(result.stdout + result.stderr)
print(result.stdout, end="")

passed = result.returncode == 0 and "RESET SIM PASS" in result.stdout and "FAIL" not in result.stdout
if not passed:
    print(f"reset: FAIL, see {log}")
    sys.exit(1)
