#!/usr/bin/env python3
# SLVT share of a routed netlist

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist


def fail(message):
    print(f"slvt: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT share of the cells of each level")
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=NETLIST of each level")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    args = parser.parse_args()

    failures = []
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if not os.path.exists(path):
            fail(f"{path} is missing")

        # Count the level's own cells by flavour
        # Fill and tap cells carry no pins and no logic, so they are left out of the count.
        try:
            modules = gate_netlist.read_netlist(path)
        except (gate_netlist.NetlistError, StopIteration, ValueError) as error:
            fail(f"{path} is not read: {error}")
        counts = {"R": 0, "L": 0, "SL": 0}
        for module in modules.values():
            for cell, name, pins in module.instances:
                tag = gate_netlist.flavour(cell)
                if tag and pins:
                    counts[tag] += 1
        total = sum(counts.values())
        if total == 0:
            fail(f"{path} holds no kit cell")
        share = 100.0 * counts["SL"] / total
        print(f"slvt: {level} has {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
              f"({share:.1f}%, at most {args.limit_pct:g}%)")
        if share > args.limit_pct:
            failures.append(f"{level} is {share:.1f}% SLVT")

    if failures:
        fail(", ".join(failures))
    print(f"slvt: PASS {len(args.netlist)} levels")


if __name__ == "__main__":
    main()
