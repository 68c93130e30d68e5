"""Write a copy of the abstract with the pin readout_data[77] taken out."""

import re
import sys
from pathlib import Path

PIN = "readout_data[77]"

text = Path(sys.argv[1]).read_text()
pattern = re.compile(rf"  PIN {re.escape(PIN)}\n.*?  END {re.escape(PIN)}\n", re.DOTALL)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"lef_pin_removed: found {count} pins {PIN} in {sys.argv[1]}")
output = Path(sys.argv[2])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"lef_pin_removed: wrote {output} without {PIN}")
