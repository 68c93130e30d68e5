"""Write a copy of the reset synchronizer whose second stage has no asynchronous clear, a bad input for the reset gate proof."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLEAR = """      stage1_q_n <= 1'b1;
      stage2_q <= 1'b0;
    end else begin
      stage1_q_n <= 1'b0;
      stage2_q <= ~stage1_q_n;
    end
  end
"""
PLAIN = """      stage1_q_n <= 1'b1;
    end else begin
      stage1_q_n <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage2_q <= ~stage1_q_n;
  end
"""

# Move the second stage to a plain flop, and stop if the RTL no longer has it
text = (ROOT / "rtl/reset_sync.sv").read_text()
if text.count(CLEAR) != 1:
    sys.exit("case: FAIL rtl/reset_sync.sv no longer clears both stages as this case expects")
output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(CLEAR, PLAIN))
print(f"case: wrote {output}")
