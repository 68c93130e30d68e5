"""Check a rebuilt base stage's figures against a run's row in runs/runs.csv."""

import csv
import sys
from pathlib import Path

# Columns of runs/runs.csv and the figures they are rounded from, with the scale
COLUMNS = {"wns_core_ps": ("wns_core_clk", 1), "wns_fabric_ps": ("wns_fabric_clk", 1),
           "hold_ss_ps": ("hold_ss", 1), "hold_ff_ps": ("hold_ff", 1), "tns_ps": ("tns_ss", 0),
           "cells": ("cells", 0), "cell_area_um2": ("cell_area_um2", 0)}


def main():
    figures_file, table, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    stage = figures_file.stem
    figures = dict(line.split() for line in figures_file.read_text().splitlines())
    rows = [row for row in csv.DictReader(table.open()) if row["run"] == run and row["stage"] == stage]
    if len(rows) != 1:
        sys.exit(f"base: FAIL {len(rows)} rows of run {run} at stage {stage} in {table}")
    failed = 0
    for column, (figure, digits) in COLUMNS.items():
        if figure not in figures:
            print(f"base: FAIL {figures_file} has no {figure}")
            failed += 1
            continue
        built = f"{float(figures[figure]):.{digits}f}"
        if built in ("-0", "-0.0"):
            built = built[1:]
        if built != rows[0][column]:
            print(f"base: FAIL {column} is {built}, run {run} had {rows[0][column]}")
            failed += 1
    if failed:
        sys.exit(f"base: FAIL {failed} figures of {stage} differ from run {run}")
    print(f"base: {stage} figures equal run {run}'s ({', '.join(f'{c} {rows[0][c]}' for c in COLUMNS)})")


if __name__ == "__main__":
    main()
