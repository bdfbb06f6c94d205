#!/usr/bin/env python3
"""Standard cells of each level after synthesis, buffers and ties aside.

Reads the top-level summary of ORFS's synth_stat.txt for the lane and the
chip, and prints each level and the total with LANES copies of the lane.
"""
import re
import sys
from pathlib import Path

BUILD = Path("build")
LEVELS = ("ingoda_lane", "ingoda_chip")
SKIPPED = re.compile(r"^sg13g2_(buf|tiehi|tielo)")
NOT_CELLS = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|ingoda_lane$|bondpad)")


def top_counts(path, top):
    lines = path.read_text().splitlines()
    start = None
    for index, line in enumerate(lines):
        if line.strip().startswith("=== design hierarchy ==="):
            start = index
    if start is None:
        sys.exit(f"{path}: no design hierarchy summary")
    counts = {}
    in_cells = False
    for line in lines[start:]:
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            in_cells = True
            total = int(fields[0])
            continue
        if in_cells:
            if len(fields) != 3 or not fields[0].isdigit():
                break
            counts[fields[2]] = int(fields[0])
    if not counts:
        sys.exit(f"{path}: no cell list for {top}")
    return total, counts


def main():
    lanes = int(re.search(r"LANES = (\d+)", Path("rtl/ingoda_pkg.sv").read_text()).group(1))
    logic = {}
    for level in LEVELS:
        path = BUILD / level / "reports/ihp-sg13g2" / level / "base/synth_stat.txt"
        if not path.exists():
            sys.exit(f"{path}: missing")
        total, counts = top_counts(path, level)
        skipped = sum(n for name, n in counts.items() if SKIPPED.match(name))
        others = sum(n for name, n in counts.items() if NOT_CELLS.match(name))
        logic[level] = total - skipped - others
        print(f"{level:12s} cells {total:7d}  buffers and ties {skipped:6d}  "
              f"macros, pads and blocks {others:4d}  logic {logic[level]:7d}")
    print(f"total with LANES = {lanes}: {logic['ingoda_chip'] + lanes * logic['ingoda_lane']}")


main()
