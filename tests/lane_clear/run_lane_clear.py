"""Lichen lane clear proof."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from sby_job import run_job  # noqa: E402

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

if not run_job("lane-clear", job, PROPERTIES, TIMEOUT):
    sys.exit(1)
print("lane-clear: PASS on every lane the copy is 0 after each cycle of its clear, a header load in that cycle included, "
      "and the clear meets a header load with nonzero counts")
