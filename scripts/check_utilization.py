#!/usr/bin/env python3
"""Utilization of each level against its target."""
import argparse
import sys

from check_placed import read_def, read_lef_sizes, utilization


def percent(design, sizes):
    cells, macros, core, missing = utilization(design, sizes)
    if missing:
        sys.exit(f"check_utilization: no LEF size for {sorted(missing)[:5]}")
    if core <= 0:
        sys.exit("check_utilization: the DEF has no core")
    return 100.0 * (cells + macros) / core, cells, macros, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "TARGET", "FLOORPLAN_DEF", "FINAL_DEF"),
                        help="a level, its target in percent, and its floorplan and routed DEFs")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    failed = []
    print(f"{'level':8} {'target':>7} {'sized':>7} {'routed':>7} {'core um2':>10} {'cells um2':>10} {'macros um2':>11}")
    for name, target, floorplan_def, final_def in args.level:
        target = float(target)
        sized, _, _, _ = percent(read_def(floorplan_def), sizes)
        routed, cells, macros, core = percent(read_def(final_def), sizes)
        print(f"{name:8} {target:6.1f}% {sized:6.1f}% {routed:6.1f}% {core:10.1f} {cells:10.1f} {macros:11.1f}", flush=True)
        if abs(sized - target) > args.tolerance:
            failed.append(f"{name} is sized at {sized:.1f}%, target {target:g}%")

    # The die is sized from the netlist; the tree, hold buffers and spares add to it later.
    for fault in failed:
        print(f"check_utilization: FAIL {fault}")
    if failed:
        sys.exit(1)
    print("check_utilization: every level sized at its target")


if __name__ == "__main__":
    main()
