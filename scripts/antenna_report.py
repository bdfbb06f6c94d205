#!/usr/bin/env python3
"""Summary of a strict antenna run (mk/antenna.mk): reads the report
database that the deck wrote and prints one line a marker, then the count
of each rule. Exits 1 if any rule has a marker, and 2 if the report is
missing, unreadable or lacks a rule that the deck always writes, since a
run that did not end is no pass."""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

# Rules that the deck writes in every run, marked or not
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = ["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in METALS for r in "be"] + \
        [f"Ant.{r}_{v}" for v in VIAS for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"]
# The cumulative ratio that each layer's rule compares with its limit
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO = {f"Ant.{r}_{m}": s for m, s in zip(METALS, METAL_SUMS) for r in "be"}
RATIO.update({f"Ant.{r}_{v}": s for v, s in zip(VIAS, VIA_SUMS) for r in "df"})

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report database (.lyrdb) of the strict deck")
args = parser.parse_args()

try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"antenna: no readable report: {error}")
    sys.exit(2)


def names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "")
        yield name
        inner = category.find("categories")
        if inner is not None:
            yield from names(inner, name + ".")


categories = root.find("categories")
present = set(names(categories)) if categories is not None else set()
missing = [rule for rule in RULES if rule not in present]
if missing:
    print(f"antenna: the report lacks {len(missing)} rules, first {missing[0]}: the run did not end")
    sys.exit(2)

counts = {rule: 0 for rule in RULES}
items = root.find("items")
for item in (items if items is not None else []):
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    where = "?"
    ratio = None
    for text in values:
        shape = re.match(r"(polygon|box): \((.*)\)$", text)
        if shape:
            points = [tuple(float(v) for v in p.split(",")) for p in shape.group(2).split(";") if "," in p]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            where = f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
        tag = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if tag and tag.group(1) == RATIO.get(rule):
            ratio = float(tag.group(2))
    counts[rule] = counts.get(rule, 0) + 1
    shown = f"ratio {ratio:.1f}" if ratio is not None else "ratio not given"
    print(f"{rule:16} cell {cell} gate at {where} um: {shown}")

marked = {rule: n for rule, n in counts.items() if n}
for rule in RULES:
    print(f"{rule:16} {counts[rule]} markers")
if marked:
    print(f"antenna: FAIL, {sum(marked.values())} markers in {len(marked)} rules")
    sys.exit(1)
print(f"antenna: pass, no marker in {len(RULES)} rules")
