#!/usr/bin/env python3
"""Every register that an ECO adds is a scan flop of the chip's netlist and sits in one chain of its order file.

Exit status 0 when every added register is found so, 1 when one is not, 2
when a file cannot be read.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", help="the ECO's eco_patch.json")
    parser.add_argument("order", help="chain order file written from the ECO's netlist")
    parser.add_argument("netlist", help="the ECO's netlist")
    args = parser.parse_args()

    try:
        with open(args.patch) as file:
            added = [register["name"].replace("\\", "") for register in json.load(file)["registers"]]
        with open(args.order) as file:
            order = file.read().splitlines()
        with open(args.netlist) as file:
            netlist = file.read()
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"eco_scan_flops FAIL: {error}")
        return 2
    if not added:
        print(f"eco_scan_flops FAIL: {args.patch} adds no register")
        return 1

    # Chain lengths and the place of every listed cell
    lengths = {}
    places = {}
    for line in order:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "chain" and fields[2] == "length":
            lengths[fields[1]] = int(fields[3])
        elif len(fields) == 4 and fields[0].isdigit():
            places.setdefault(fields[3], []).append(fields[:3])

    # Masters of the netlist's instances, with escaped names unescaped
    masters = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\(", netlist, re.M):
        masters[match.group(2)] = match.group(1)

    failures = 0
    chains = {}
    print(f"{'chain':>5} {'position':>8} {'edge':5} {'master':18} register")
    for name in added:
        master = masters.get(name)
        found = places.get(name, [])
        if master is None:
            print(f"FAIL {name} is not in {args.netlist}")
            failures += 1
        elif not master.startswith("sg13g2_sdf"):
            print(f"FAIL {name} is a {master}, not a scan flop")
            failures += 1
        if len(found) != 1:
            print(f"FAIL {name} is in {'no chain' if not found else f'{len(found)} places'}")
            failures += 1
            continue
        chain, position, edge = found[0]
        chains[chain] = chains.get(chain, 0) + 1
        print(f"{chain:>5} {position:>8} {edge:5} {master or '-':18} {name}")

    spread = ", ".join(f"{count} in chain {chain} ({lengths.get(chain, '?')} flops)" for chain, count in sorted(chains.items()))
    print(f"eco_scan_flops: {len(added)} added registers, {spread or 'none in a chain'}")
    if failures:
        print(f"eco_scan_flops FAIL: {failures} failures for {len(added)} added registers")
        return 1
    print("eco_scan_flops PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
