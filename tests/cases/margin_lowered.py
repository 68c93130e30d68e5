"""Write a copy of the integration notes with command_ready's hold margin at SS set to 0, a bad input for make compare-model."""

import re
import sys
from pathlib import Path

ROW = r"(   \* - ``command_ready``\n     - clock-to-output min\n     - )[0-9.]+\n"

# Set the margin to 0, and stop if the notes no longer have the row
text = Path(sys.argv[1]).read_text()
if len(re.findall(ROW, text)) != 1:
    sys.exit(f"case: FAIL {sys.argv[1]} has no single clock-to-output min row for command_ready")
output = Path(sys.argv[2])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(re.sub(ROW, r"\g<1>0\n", text))
print(f"case: wrote {output}")
