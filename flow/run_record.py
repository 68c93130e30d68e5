"""Append one row to runs/runs.csv from a stage's figure file."""

import csv
import datetime
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["run", "date", "commit", "stage", "wns_core_ps", "wns_fabric_ps", "wns_rx0_ps", "wns_rx1_ps",
           "wns_rx2_ps", "wns_rx3_ps", "tns_ps", "hold_ss_ps", "hold_ff_ps", "overflow", "drc", "cell_area_um2", "cells"]


def main():
    run, stage, build = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    source = Path(sys.argv[4]) if len(sys.argv) > 4 else build / f"{stage}.figures"
    figures = {}
    for line in source.read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)

    overflow = ""
    log = build / "congestion.log"
    if log.exists() and log.stat().st_mtime > source.stat().st_mtime:
        found = re.findall(r"^Total\s.*/\s*(\d+)\s*$", log.read_text(), re.MULTILINE)
        overflow = found[-1] if found else ""

    status = subprocess.run(["git", "status", "--porcelain", "--", "flow", "constraints", "rtl", "Makefile"],
                            capture_output=True, text=True).stdout.strip()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    row = {
        "run": run,
        "date": datetime.date.today().isoformat(),
        "commit": "uncommitted" if status or not commit else commit,
        "stage": stage,
        "tns_ps": f"{figures.get('tns_ss', 0.0):.0f}",
        "hold_ss_ps": f"{figures.get('hold_ss', 0.0):.1f}",
        "hold_ff_ps": f"{figures.get('hold_ff', 0.0):.1f}",
        "overflow": overflow,
        "drc": "",
        "cell_area_um2": f"{figures.get('cell_area_um2', 0.0):.0f}",
        "cells": f"{figures.get('cells', 0):.0f}",
    }
    for clock, column in (("core_clk", "wns_core_ps"), ("fabric_clk", "wns_fabric_ps"), ("rx0_clk", "wns_rx0_ps"),
                          ("rx1_clk", "wns_rx1_ps"), ("rx2_clk", "wns_rx2_ps"), ("rx3_clk", "wns_rx3_ps")):
        value = figures.get(f"wns_{clock}")
        row[column] = "" if value is None else f"{value:.1f}"

    table = Path("runs/runs.csv")
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(f"record: {run} added to {table}")


if __name__ == "__main__":
    main()
