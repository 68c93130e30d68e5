"""Lichen lane clear proof."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROPERTIES = ROOT / "tests/lane_clear/lane_clear_props.sv"
TIMEOUT = 600

parser = argparse.ArgumentParser(description="Prove the priority of the lane clear over a header load in the deskew with SymbiYosys")
parser.add_argument("--deskew", default=str(ROOT / "rtl/deskew.sv"), help="deskew source to prove")
parser.add_argument("--out", default="build/checks/lane_clear", help="work folder")
args = parser.parse_args()

deskew = Path(args.deskew).resolve()
if not deskew.exists():
    sys.exit(f"lane-clear: FAIL no deskew source at {deskew}")
if deskew != ROOT / "rtl/deskew.sv":
    print(f"lane-clear: using {args.deskew} in place of rtl/deskew.sv")

# Write the job: a k-induction proof of the assertions and a search for every cover
folder = ROOT / args.out
folder.mkdir(parents=True, exist_ok=True)
job = folder / "lane_clear.sby"
job.write_text(f"""[tasks]
proof
cover

[options]
proof: mode prove
proof: depth 8
cover: mode cover
cover: depth 8
timeout {TIMEOUT // 2}

[engines]
smtbmc yices

[script]
read_slang --top deskew {deskew} {PROPERTIES}
prep -top deskew
""")

print(f"lane-clear: running sby on {deskew.name}, log {folder / 'sby.log'}", flush=True)
start = time.monotonic()
try:
    result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True, timeout=TIMEOUT)
except subprocess.TimeoutExpired:
    sys.exit(f"lane-clear: FAIL sby timed out after {TIMEOUT} s")
output = result.stdout + result.stderr
(folder / "sby.log").write_text(output)
print(f"lane-clear: sby finished in {time.monotonic() - start:.1f} s")

# Report each task; anything but a pass, an unknown or a time-out included, fails
lines = PROPERTIES.read_text().splitlines()
failed = 0
for task in ["proof", "cover"]:
    done = re.search(rf"\[lane_clear_{task}\] DONE \((\w+), rc=\d+\)", output)
    status = done.group(1) if done else "no result"
    print(f"lane-clear: {task} {status}")
    found = re.findall(rf"\[lane_clear_{task}\] summary:\s+(failed assertion|unreached cover statement|reached cover statement) \S+ at \S*lane_clear_props\.sv:(\d+)", output)
    for kind, line in dict.fromkeys(found):
        print(f"lane-clear: {task} {kind} at line {line}: {lines[int(line) - 1].strip()}")
    if status != "PASS":
        failed += 1
        print(f"lane-clear: {task} FAIL, see {folder / 'sby.log'}")
if "successful proof by k-induction" not in output:
    failed += 1
    print("lane-clear: FAIL sby reported no proof by k-induction")
if failed:
    sys.exit(1)
print("lane-clear: PASS on every lane the copy is 0 after each cycle of its clear, a header load in that cycle included, "
      "and the clear meets a header load with nonzero counts")
