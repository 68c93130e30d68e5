"""SymbiYosys job runner."""

import re
import subprocess
import time


def run_job(check, job, properties, timeout):
    """Run a proof and cover job and print each task's outcome. Returns True on a pass."""
    folder = job.parent
    name = job.stem
    print(f"{check}: running sby on {job.name}, log {folder / 'sby.log'}", flush=True)
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"{check}: FAIL sby timed out after {timeout} s")
        return False
    output = result.stdout + result.stderr
    (folder / "sby.log").write_text(output)
    print(f"{check}: sby finished in {time.monotonic() - start:.1f} s")

    # Report each task; anything but a pass, an unknown or a time-out included, fails
    lines = properties.read_text().splitlines()
    failed = 0
    for task in ["proof", "cover"]:
        done = re.search(rf"\[{name}_{task}\] DONE \((\w+), rc=\d+\)", output)
        status = done.group(1) if done else "no result"
        print(f"{check}: {task} {status}")
        found = re.findall(rf"\[{name}_{task}\] summary:\s+(failed assertion|unreached cover statement|reached cover statement) "
                           rf"\S+ at \S*{re.escape(properties.name)}:(\d+)", output)
        for kind, line in dict.fromkeys(found):
            print(f"{check}: {task} {kind} at line {line}: {lines[int(line) - 1].strip()}")
        if status != "PASS":
            failed += 1
            print(f"{check}: {task} FAIL, see {folder / 'sby.log'}")
    if "successful proof by k-induction" not in output:
        failed += 1
        print(f"{check}: FAIL sby reported no proof by k-induction")
    return not failed
