#!/usr/bin/env python3
# Spare cell report

import argparse
import math
import re
import sys
from collections import defaultdict

from check_placed import check_scan, read_def, read_lef_sizes

SPARE = re.compile(r"spare_(\d+)_(\d+)_")
SKIPPED = re.compile(r"(TAPCELL|FILLER|DECAP)")
FOLLOWED = {"A": "Y", "CLK": "GCLK"}


def read_lef_widths(paths):
    widths = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    widths[name] = (float(words[1]), float(words[3]))
    return widths


# Follow a clock pin's net back through buffers, inverters and clock gates to a port
def clock_port(net, design, masters):
    for _ in range(64):
        pins = design["nets"].get(net, [])
        port = next((pin for component, pin in pins if component == "PIN"), None)
        if port:
            return port
        driver = None
        for component, pin in pins:
            if pin in FOLLOWED.values() and re.match(r"(BUF|INV|HB|ICG|CKINV)", masters.get(component, "")):
                driver = (component, pin)
        if driver is None:
            return None
        input_pin = next(pin for pin, output in FOLLOWED.items() if output == driver[1])
        net = design["inputs"].get((driver[0], input_pin))
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a level and their reach.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level with its spares")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports that need spare flops")
    parser.add_argument("--chains", nargs="+", type=int, required=True, help="scan_in bits stitched at this level")
    parser.add_argument("--share", type=float, default=2.0, help="least spare area in percent of the cell area")
    parser.add_argument("--reach", type=float, default=30.0, help="longest distance from a cell to a cluster, um")
    parser.add_argument("--plain-flops", type=int, default=0, help="flops allowed to stay off the chains")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    widths = read_lef_widths(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    masters = {name: master for name, (master, _) in design["components"].items()}
    design["inputs"] = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            design["inputs"][(component, pin)] = net
    faults = []

    # Sum cell and spare area
    cell_area = spare_area = 0.0
    by_clock = defaultdict(float)
    flops_by_clock = defaultdict(int)
    clusters = defaultdict(list)
    cells = []
    for name, (master, place) in design["components"].items():
        if SKIPPED.match(master) or not re.search(r"_ASAP7_75t_", master):
            continue
        area = sizes[master]
        cell_area += area
        width, height = widths[master]
        x, y = place[1] / units, place[2] / units
        center = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if not match:
            cells.append(center)
            continue
        spare_area += area
        clusters[match.groups()].append(center)
        if master.startswith("SDFH"):
            port = clock_port(design["inputs"].get((name, "CLK")), design, masters)
            by_clock[port] += area
            flops_by_clock[port] += 1

    percent = 100.0 * spare_area / cell_area
    print(f"check_spares: {len(clusters)} clusters, {spare_area:.1f} um2 of spares, "
          f"{percent:.2f}% of {cell_area:.1f} um2 of cells")
    if percent < args.share:
        faults.append(f"spare area {percent:.2f}% is under {args.share:g}%")
    for port in args.clocks:
        print(f"check_spares: {flops_by_clock[port]} spare flops on {port}, {by_clock[port]:.1f} um2")
        if not flops_by_clock[port]:
            faults.append(f"no spare flop on {port}")
    others = set(flops_by_clock) - set(args.clocks)
    if others:
        faults.append(f"spare flops on other clocks: {sorted(map(str, others))}")

    # Measure the worst distance from a cell to a cluster centre
    centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
               for members in clusters.values()]
    worst = 0.0
    worst_cell = None
    for x, y in cells:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, worst_cell = nearest, (x, y)
    print(f"check_spares: worst distance to a cluster {worst:.1f} um, from the cell at "
          f"{worst_cell[0]:.1f} {worst_cell[1]:.1f}")
    if worst > args.reach:
        faults.append(f"a cell lies {worst:.1f} um from the nearest cluster")

    # Check that the chains hold every scan flop, spares included
    lengths, scan_count, plain_count, scan_faults = check_scan(design, args.chains)
    faults.extend(scan_faults)
    print("check_spares: chain lengths " + ", ".join(f"{bit}:{length}" for bit, length in lengths.items()))
    if plain_count > args.plain_flops:
        faults.append(f"{plain_count} plain flops, {args.plain_flops} allowed")

    for fault in faults:
        print(f"check_spares: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_spares: spare area, clocks, reach and chains as planned")


if __name__ == "__main__":
    main()
