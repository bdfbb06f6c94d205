#!/usr/bin/env python3
"""Starting utilization of the chip from the synthesized netlists of both levels."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

TARGET = 56.0
TOLERANCE = 1.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
DIE_GRID = 3.36
# Seal ring and bond pad 140 um, pad 180 um, core ring 40 um
RING_MARGIN = 360.0

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
STDCELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LEF = KIT / "sg13g2_sram/lef"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_liberty(path):
    """Area, flop flag and pin functions of every cell."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match and cell is None:
            cell = {"area": None, "flop": False, "inputs": [], "outputs": {}}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and pin is None:
                pin = {"name": match.group(1), "direction": None, "function": None}
                pin_depth = depth
            elif re.match(r"ff\s*\(", text) and pin is None:
                cell["flop"] = True
            elif pin is None and text.startswith("area"):
                cell["area"] = float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))
            elif pin is not None:
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match and depth == pin_depth + 1:
                    pin[match.group(1)] = match.group(2).strip()
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for name, cell in cells.items():
        outputs = list(cell["outputs"].values())
        cell["buffer"] = len(cell["inputs"]) == 1 and outputs == cell["inputs"]
    return cells


def macro_size(name):
    lef = SRAM_LEF / f"{name}.lef"
    if not lef.exists():
        fail(f"no LEF for macro {name}")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
    return float(match.group(1)), float(match.group(2))


def read_netlist(path):
    """Cell types instantiated in each module of a structural netlist."""
    modules = {}
    body = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            body = modules.setdefault(match.group(1).lstrip("\\"), {})
            continue
        if re.match(r"\s*endmodule", line):
            body = None
            continue
        match = re.match(r"\s+(\\?\S+)\s+\\?\S+\s*\($", line)
        if body is not None and match and match.group(1) not in ("module", "assign"):
            kind = match.group(1).lstrip("\\")
            body[kind] = body.get(kind, 0) + 1
    return modules


def flatten(modules, top, counts=None, factor=1):
    counts = {} if counts is None else counts
    for kind, number in modules[top].items():
        if kind in modules:
            flatten(modules, kind, counts, factor * number)
        else:
            counts[kind] = counts.get(kind, 0) + factor * number
    return counts


def level_area(level, library):
    """Standard cells with scan flops and without buffers, macros, and other blocks."""
    netlist = ROOT / f"build/{level}/results/ihp-sg13g2/{level}/base/1_2_yosys.v"
    if not netlist.exists():
        fail(f"no synthesized netlist {netlist}")
    counts = flatten(read_netlist(netlist), level)
    cells = flops = buffers = 0
    cell_area = 0.0
    macros = {}
    blocks = {}
    for kind, number in sorted(counts.items()):
        if kind in library:
            cell = library[kind]
            if cell["buffer"]:
                buffers += number
                continue
            if cell["flop"] and "SCD" not in cell["inputs"]:
                twin = "sg13g2_s" + kind[len("sg13g2_"):]
                if twin not in library or "SCD" not in library[twin]["inputs"]:
                    fail(f"{kind} has no scan twin in the library")
                cell = library[twin]
            if cell["flop"]:
                flops += number
            cells += number
            cell_area += number * cell["area"]
        elif kind.startswith("RM_IHPSG13_"):
            macros[kind] = macros.get(kind, 0) + number
        elif kind.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            continue
        else:
            blocks[kind] = number
    return {"cells": cells, "flops": flops, "buffers": buffers, "cell_area": cell_area,
            "macros": macros, "blocks": blocks}


def core_area_setting(path):
    match = re.search(r"export\s+CORE_AREA\s*\??=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                      path.read_text())
    if not match:
        fail(f"no CORE_AREA in {path}")
    x0, y0, x1, y1 = map(float, match.groups())
    return x1 - x0, y1 - y0


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def outline(used):
    """Square core for the target: whole rows, whole sites, at most the target."""
    side = math.sqrt(used / (TARGET / 100))
    height = round(side / ROW_HEIGHT) * ROW_HEIGHT
    width = snap_up(used / (TARGET / 100) / height, SITE_WIDTH)
    die = snap_up(max(width, height) + 2 * RING_MARGIN, DIE_GRID)
    x0 = snap_up((die - width) / 2, SITE_WIDTH)
    y0 = snap_up((die - height) / 2, ROW_HEIGHT)
    return width, height, die, x0, y0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, default=ROOT / "flow/ingoda_chip/config.mk",
                        help="chip settings that give CORE_AREA")
    args = parser.parse_args()

    library = read_liberty(STDCELL_LIB)
    chip = level_area("ingoda_chip", library)
    lane = level_area("ingoda_lane", library)
    lanes = chip["blocks"].pop("ingoda_lane", 0)
    if lanes == 0:
        fail("the chip netlist has no ingoda_lane instance")
    if chip["blocks"] or lane["blocks"]:
        fail(f"unknown cells {sorted(chip['blocks']) + sorted(lane['blocks'])}")

    macros = dict(chip["macros"])
    for name, number in lane["macros"].items():
        macros[name] = macros.get(name, 0) + lanes * number
    sram_area = 0.0
    print(f"{'item':34s} {'count':>8s} {'area (um2)':>12s}")
    print(f"{'chip-level cells':34s} {chip['cells']:8d} {chip['cell_area']:12.0f}")
    lane_count = f"{lanes} x {lane['cells']}"
    print(f"{'lane cells':34s} {lane_count:>8s} {lanes * lane['cell_area']:12.0f}")
    for name, number in sorted(macros.items()):
        width, height = macro_size(name)
        sram_area += number * width * height
        print(f"{name:34s} {number:8d} {number * width * height:12.0f}")
    used = chip["cell_area"] + lanes * lane["cell_area"] + sram_area
    print(f"{'total':34s} {'':8s} {used:12.0f}")
    print(f"flops with scan: chip {chip['flops']}, lane {lane['flops']}; "
          f"buffers left out: chip {chip['buffers']}, lane {lane['buffers']}")

    width, height, die, x0, y0 = outline(used)
    print(f"core for {TARGET:.0f}%: {width:.2f} x {height:.2f} um "
          f"({round(width / SITE_WIDTH)} sites, {round(height / ROW_HEIGHT)} rows), "
          f"{100 * used / (width * height):.2f}%")
    print(f"  DIE_AREA = 0 0 {die:.2f} {die:.2f}")
    print(f"  CORE_AREA = {x0:.2f} {y0:.2f} {x0 + width:.2f} {y0 + height:.2f}")

    width, height = core_area_setting(args.config)
    start = 100 * used / (width * height)
    message = (f"starting utilization {start:.2f}% of the {width:.2f} x {height:.2f} um core, "
               f"target {TARGET:.0f}% +- {TOLERANCE:.0f}")
    if abs(start - TARGET) > TOLERANCE:
        fail(message)
    print(f"ok   {message}")


main()
