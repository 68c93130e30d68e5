"""Write a copy of the readout with the synchronous clear of readout_valid removed, a bad input for the reset gate proof."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLEAR = """    if (!rst_n) begin
      readout_valid <= 1'b0;
      skid_valid <= 1'b0;"""

# Drop the clear of readout_valid, and stop if the RTL no longer has it
text = (ROOT / "rtl/readout.sv").read_text()
if text.count(CLEAR) != 1:
    sys.exit("case: FAIL rtl/readout.sv no longer clears readout_valid as this case expects")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(CLEAR, """    if (!rst_n) begin
      skid_valid <= 1'b0;"""))
print(f"case: wrote {output}")
