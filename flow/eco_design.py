"""Write the ECO's design description, with the patched copy's files named from the project's root."""

import json
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    design = json.loads(source.read_text())
    folder = source.parent.as_posix()

    # Point the design, bench, specification and model at the copy
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
    design["spec"] = f"{folder}/{design['spec']}"
    design["model"] = f"{folder}/{design['model']}"
    target.write_text(json.dumps(design, indent=4) + "\n")
    print(f"eco: {target} names {len(design['files'])} design files and the bench in {folder}")


if __name__ == "__main__":
    main()
