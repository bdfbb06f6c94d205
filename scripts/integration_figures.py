#!/usr/bin/env python3
"""Bonding table and workload power of the finished chip, for doc/integration.rst."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "ingoda_chip/results/ihp-sg13g2/ingoda_chip/base"
BOND_SIZE = 70.0
LEADS_PER_SIDE = 18
PACKAGE_SIDES = ["west", "south", "east", "north"]
FIRST_PAD = "u_pad_n00_in_data11"

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "pad_power_mw", "workload_ns", "workload_energy_nj"]


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    pads = {}
    bonds = {}
    for name, cell, x, y, _ in placed.findall(text):
        if name.startswith("IO_BOND_"):
            bonds[name[len("IO_BOND_"):]] = (float(x) / units + BOND_SIZE / 2, float(y) / units + BOND_SIZE / 2)
        elif name.startswith("u_pad_") and cell.startswith("sg13g2_IOPad"):
            pads[name] = cell
    return die, pads, bonds


def bonding_table(def_path):
    die, pads, bonds = read_def(def_path)
    missing = sorted(set(pads) - set(bonds))
    if missing:
        sys.exit(f"no bond pad for {', '.join(missing)}")
    if FIRST_PAD not in bonds:
        sys.exit(f"{FIRST_PAD} not found in {def_path}")

    # Leads run counter-clockwise, so order the bond pads by angle about the
    # die centre, starting at the pad that bonds to lead 1
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2

    def angle(name):
        x, y = bonds[name]
        return math.degrees(math.atan2(y - centre_y, x - centre_x))

    start = angle(FIRST_PAD)
    order = sorted(pads, key=lambda name: (angle(name) - start) % 360.0)

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(order)} pads, bond pad centres in um")
    print(f"{'lead':>4}  {'side':<5}  {'pad instance':<24}  {'cell':<22}  {'x':>8}  {'y':>8}")
    for index, name in enumerate(order):
        side = PACKAGE_SIDES[index // LEADS_PER_SIDE] if index < 4 * LEADS_PER_SIDE else "-"
        x, y = bonds[name]
        print(f"{index + 1:>4}  {side:<5}  {name:<24}  {pads[name]:<22}  {x:>8.2f}  {y:>8.2f}")


def library_name(path):
    if path.exists():
        with path.open(errors="replace") as lib:
            for line in lib:
                found = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
                if found:
                    return found.group(1)
    return path.name


def power_figures(signoff_dir):
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = report["figures"]
    print(f"sign-off power of {report['name']} (verdict {report['verdict']})")
    for key in POWER_FIGURES:
        if key in figures:
            print(f"  {key:<24} {figures[key]:.3f}")
    # Macros and pads by cell, from the session's own instance table
    instances = signoff_dir / "power" / "instances.tsv"
    if instances.exists():
        totals = {}
        for line in instances.read_text().splitlines()[1:]:
            fields = line.split("\t")
            cell = fields[1]
            if cell.startswith(("RM_IHPSG13", "sg13g2_IOPad", "ingoda_lane")):
                count, power = totals.get(cell, (0, 0.0))
                totals[cell] = (count + 1, power + float(fields[5]) * 1e3)
        print("  instances by cell (count, mW):")
        for cell, (count, power) in sorted(totals.items()):
            print(f"    {cell:<34} {count:>3}  {power:8.3f}")

    script = signoff_dir / "power" / "power.tcl"
    if script.exists():
        libs = re.search(r"set ::so::libs \[list (.*)\]", script.read_text())
        if libs:
            print("  Liberty files of the power session:")
            for lib in re.findall(r'"([^"]+)"', libs.group(1)):
                print(f"    {library_name(Path(lib))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder (default: build/)")
    args = parser.parse_args()

    def_path = args.build / RESULTS / "6_final.def"
    if not def_path.exists():
        sys.exit(f"missing {def_path}")
    bonding_table(def_path)
    print()

    signoff_dir = args.build / "signoff" / "ingoda_chip"
    if not (signoff_dir / "report.json").exists():
        sys.exit(f"missing {signoff_dir / 'report.json'}")
    power_figures(signoff_dir)


if __name__ == "__main__":
    main()
