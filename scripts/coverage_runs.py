#!/usr/bin/env python3
"""Runs a coverage build of the chip bench once for each run of the design description."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time


def run_bench(bench, plusargs, period, out_dir):
    name = plusargs.replace("+", "").replace(" ", ",").replace("/", "_")
    data = os.path.join(out_dir, name + ".dat")
    log = os.path.join(out_dir, name + ".log")
    command = [bench] + plusargs.split() + [f"+period_ns={period:g}", "+verilator+coverage+file+" + data]
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    seconds = time.monotonic() - start

    with open(log, encoding="utf-8", errors="replace") as output:
        text = output.read()
    bench_lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    passed = (result.returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in text and os.path.exists(data))
    return name, passed, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench binary built with coverage")
    parser.add_argument("--design", required=True, help="design description (json)")
    parser.add_argument("--out", required=True, help="folder for logs and coverage data")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--extra", action="append", default=[], help="plusargs of a run outside the design description")
    args = parser.parse_args()

    with open(args.design, encoding="utf-8") as design_file:
        design = json.load(design_file)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"] + args.extra
    os.makedirs(args.out, exist_ok=True)

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_bench, args.bench, plusargs, period, args.out) for plusargs in runs]
        for future in futures:
            name, passed, seconds, log = future.result()
            print(f"  {name:40s} {'pass' if passed else 'FAIL'} {seconds:6.1f} s")
            if not passed:
                print(f"    see {log}")
                failures += 1
    print(f"coverage runs: {len(runs) - failures} of {len(runs)} pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
