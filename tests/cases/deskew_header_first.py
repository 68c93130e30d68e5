"""Write a copy of the deskew whose header load wins over the lane clear, a bad input for the lane clear proof."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLEAR_FIRST = """        if (lane_clear[lane]) begin
          crc_errors_q[lane] <= '0;
          overflows_q[lane] <= '0;
          lock_losses_q[lane] <= '0;
        end else if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
          crc_errors_q[lane] <= header_crc_count[lane];
          overflows_q[lane] <= header_overflows[lane];
          lock_losses_q[lane] <= header_lock_losses[lane];
        end"""
HEADER_FIRST = """        if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
          crc_errors_q[lane] <= header_crc_count[lane];
          overflows_q[lane] <= header_overflows[lane];
          lock_losses_q[lane] <= header_lock_losses[lane];
        end else if (lane_clear[lane]) begin
          crc_errors_q[lane] <= '0;
          overflows_q[lane] <= '0;
          lock_losses_q[lane] <= '0;
        end"""

# Swap the two branches, and stop if the RTL no longer has them in this order
text = (ROOT / "rtl/deskew.sv").read_text()
if text.count(CLEAR_FIRST) != 1:
    sys.exit("case: FAIL rtl/deskew.sv no longer puts the lane clear ahead of the header load as this case expects")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(CLEAR_FIRST, HEADER_FIRST))
print(f"case: wrote {output}")
