"""Write a copy of the readout with the reset of beat removed, a bad input for the reset test."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESET = """    if (!rst_n) begin
      beat <= 1'b0;
    end else if (push) begin"""

# Remove the reset branch of beat, and stop if the RTL no longer has it
text = (ROOT / "rtl/readout.sv").read_text()
if text.count(RESET) != 1:
    sys.exit("case: FAIL rtl/readout.sv no longer resets beat as this case expects")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(RESET, "    if (push) begin"))
print(f"case: wrote {output}")
