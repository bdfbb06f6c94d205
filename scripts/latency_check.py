#!/usr/bin/env python3
"""Holds the latencies seen on internal events to the bench's front and back latencies."""

import argparse
import re
import sys


def bench_value(text, name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no {name} in the bench")
    return int(match.group(1))


def read_attempts(path):
    attempts = []
    finished = False
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            fields = line.split()
            if fields[:2] == ["LATENCY", "done"]:
                finished = True
            elif len(fields) == 3 and fields[0] == "LATENCY":
                if fields[1] == "front":
                    attempts.append({})
                attempts[-1][fields[1]] = int(fields[2])
    if not finished or not attempts:
        raise ValueError(f"{path} holds no finished measurement")
    return attempts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the latency simulation")
    parser.add_argument("--bench", default="tb/ingoda_tb.sv", help="bench source with FRONT_LATENCY and BACK_LATENCY")
    parser.add_argument("--pipeline", type=int, required=True, help="edge latency of the specification's table")
    parser.add_argument("--limit", type=int, required=True, help="largest edge latency allowed")
    args = parser.parse_args()

    try:
        with open(args.bench, encoding="utf-8") as bench:
            text = bench.read()
        front = bench_value(text, "FRONT_LATENCY")
        back = bench_value(text, "BACK_LATENCY")
        attempts = read_attempts(args.log)
    except (OSError, ValueError) as error:
        print(f"latency: {error}")
        return 1

    failures = []
    for number, seen in enumerate(attempts):
        try:
            if seen["front"] != front:
                failures.append(f"attempt {number}: front latency {seen['front']}, the bench assumes {front}")
            if seen["back"] != back:
                failures.append(f"attempt {number}: back latency {seen['back']}, the bench assumes {back}")
            if seen["pipeline"] != args.pipeline or seen["pipeline"] > args.limit:
                failures.append(f"attempt {number}: edge latency {seen['pipeline']}, expected {args.pipeline}, "
                                f"at most {args.limit}")
            if seen["pins"] != seen["front"] + seen["pipeline"] + seen["back"] + seen["wait"]:
                failures.append(f"attempt {number}: {seen['pins']} cycles between the pins do not add up")
        except KeyError as missing:
            failures.append(f"attempt {number}: no {missing.args[0]} in the log")

    print(f"{'attempt':8s} {'front':>6s} {'pipeline':>9s} {'back':>5s} {'wait':>5s} {'pins':>5s} {'bench figure':>13s}")
    for number, seen in enumerate(attempts):
        figure = seen.get("pins", 0) - front - back
        print(f"{number:<8d} {seen.get('front', -1):6d} {seen.get('pipeline', -1):9d} {seen.get('back', -1):5d} "
              f"{seen.get('wait', -1):5d} {seen.get('pins', -1):5d} {figure:13d}")
    print(f"bench: front {front}, back {back}; edge latency expected {args.pipeline}, limit {args.limit}")
    for failure in failures:
        print(f"latency FAIL: {failure}")
    if not failures:
        print("latency pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
