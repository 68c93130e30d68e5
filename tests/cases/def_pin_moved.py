"""Write a copy of a DEF with the pin command_ready moved one track along its edge."""

import re
import sys
from pathlib import Path

PIN = "command_ready"

text = Path(sys.argv[1]).read_text()
pattern = re.compile(rf"(- {re.escape(PIN)} \+ NET {re.escape(PIN)}\b.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.DOTALL)
text, count = pattern.subn(lambda match: f"{match[1]}{int(match[2]) + 144} {match[3]}{match[4]}", text)
if count != 1:
    sys.exit(f"def_pin_moved: found {count} pins {PIN} in {sys.argv[1]}")
output = Path(sys.argv[2])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"def_pin_moved: wrote {output} with {PIN} moved 144 database units")
