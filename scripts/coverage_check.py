#!/usr/bin/env python3
"""Line and branch coverage of the RTL from merged Verilator coverage data."""

import argparse
import collections
import sys

BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
LINE_KINDS = BRANCH_KINDS | {"block"}
PAGES = {"v_line", "v_branch"}


class CoverageError(Exception):
    pass


def read_points(path):
    try:
        with open(path, encoding="utf-8") as data:
            text = data.read()
    except OSError as error:
        raise CoverageError(f"cannot read {path}: {error.strerror}")

    lines = text.splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise CoverageError(f"{path} is not Verilator coverage data")

    points = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        if not line.startswith("C '") or "' " not in line:
            raise CoverageError(f"{path}:{number}: unreadable line")
        body, count = line[3:].rsplit("' ", 1)
        try:
            fields = dict(item.split("\x02", 1) for item in body.split("\x01") if item)
            points.append((fields, int(count)))
        except ValueError:
            raise CoverageError(f"{path}:{number}: unreadable point")
    return points


def line_numbers(ranges):
    for part in ranges.split(","):
        if part:
            first, _, last = part.partition("-")
            yield from range(int(first), int(last or first) + 1)


def measure(points, source):
    # Instances of one module count once: a line or branch is reached when
    # any instance reaches it.
    lines = collections.defaultdict(int)
    branches = collections.defaultdict(int)
    for fields, count in points:
        try:
            if not fields["f"].startswith(source) or fields["page"].split("/")[0] not in PAGES:
                continue
            kind = fields["o"]
            if kind not in LINE_KINDS:
                continue
            if kind in BRANCH_KINDS:
                key = (fields["f"], int(fields["l"]), int(fields["n"]), kind)
                branches[key] = max(branches[key], count)
            for number in line_numbers(fields.get("S", "")):
                key = (fields["f"], number)
                lines[key] = max(lines[key], count)
        except (KeyError, ValueError):
            raise CoverageError(f"point without file, line or kind: {fields}")
    if not lines or not branches:
        raise CoverageError(f"no line or branch points under {source}")
    return lines, branches


def source_text(path, number, cache={}):
    if path not in cache:
        try:
            with open(path, encoding="utf-8") as source:
                cache[path] = source.read().splitlines()
        except OSError:
            cache[path] = []
    text = cache[path]
    return text[number - 1].strip() if number <= len(text) else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage.dat")
    parser.add_argument("--source", default="rtl/", help="path prefix of the files that count")
    parser.add_argument("--min", type=float, default=90.0, help="lowest passing percentage")
    parser.add_argument("--uncovered", help="file for the list of unreached lines and branches")
    args = parser.parse_args()

    try:
        lines, branches = measure(read_points(args.data), args.source)
    except CoverageError as error:
        print(f"coverage: {error}")
        return 1

    missed = []
    for (path, number, column, kind), count in sorted(branches.items()):
        if count == 0:
            missed.append(f"branch {path}:{number}:{column} {kind}: {source_text(path, number)}")
    for (path, number), count in sorted(lines.items()):
        if count == 0:
            missed.append(f"line   {path}:{number}: {source_text(path, number)}")
    if args.uncovered:
        with open(args.uncovered, "w", encoding="utf-8") as report:
            report.write("".join(item + "\n" for item in missed))

    failed = False
    for name, items in (("lines", lines), ("branches", branches)):
        reached = sum(1 for count in items.values() if count)
        percent = 100.0 * reached / len(items)
        verdict = "pass" if percent >= args.min else "FAIL"
        print(f"coverage {name}: {reached} of {len(items)} reached, {percent:.2f}% ({verdict}, limit {args.min:g}%)")
        failed |= percent < args.min
    for item in missed:
        print(f"  not reached: {item}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
