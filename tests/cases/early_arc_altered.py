"""Write a copy of an early timing model whose command_ready arc is the late model's, a bad input for make compare-model."""

import re
import sys
from pathlib import Path

ARC = r'(\n    pin\("command_ready"\) \{\n.*?\n      timing\(\) \{\n.*?\n      \}\n)'

# Take command_ready's arc from the late model, the synchronizer's path, and stop if either
# model no longer has one
late, early, output = (Path(name) for name in sys.argv[1:4])
arcs = [re.findall(ARC, path.read_text(), re.DOTALL) for path in (late, early)]
if [len(found) for found in arcs] != [1, 1]:
    sys.exit(f"case: FAIL {late} and {early} do not have one command_ready arc each")
if arcs[0][0] == arcs[1][0]:
    sys.exit(f"case: FAIL command_ready's arc is already the same in {late} and {early}")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(early.read_text().replace(arcs[1][0], arcs[0][0]))
print(f"case: wrote {output} with command_ready's arc from {late}")
