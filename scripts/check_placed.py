#!/usr/bin/env python3
# Placed design check

import argparse
import re
import sys
from collections import defaultdict


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def def_statements(path):
    with open(path) as text:
        body = text.read()
    for statement in body.split(";"):
        words = statement.split()
        if words:
            yield words


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": []}
    section = None
    for words in def_statements(path):
        while words and (words[0] == "END" or words[0] in SECTIONS):
            section = None if words[0] == "END" else words[0]
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
        elif head == "ROW":
            x, y = float(words[3]), float(words[4])
            design["rows"].append((x, y, x + int(words[7]) * float(words[11])))
        elif head == "-" and section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][words[1]] = (words[2], place)
        elif head == "-" and section == "PINS":
            if "POWER" in words or "GROUND" in words:
                continue
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["pins"][words[1]] = (layer, place)
        elif head == "-" and section == "NETS":
            for index in range(2, len(words) - 3):
                if words[index] == "(" and words[index + 3] == ")":
                    design["nets"][words[1]].append((words[index + 1], words[index + 2]))
    return design


def core_box(design):
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)


def utilization(design, sizes):
    units = design["units"]
    cells = macros = 0.0
    missing = set()
    for master, _ in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        if re.search(r"_ASAP7_75t_", master):
            cells += sizes[master]
        else:
            macros += sizes[master]
    left, bottom, right, top = core_box(design)
    core = (right - left) * (top - bottom) / units / units
    return cells, macros, core, missing


def compare_floorplan(floorplan, placed):
    faults = []
    if floorplan["die"] != placed["die"]:
        faults.append("die area changed")
    for name, (master, place) in floorplan["components"].items():
        if place and place[0] in ("FIXED", "FIRM") and not master.startswith("TAPCELL"):
            now = placed["components"].get(name)
            if now is None or now[1] != place:
                faults.append(f"macro {name} moved or left")
    for name, pin in floorplan["pins"].items():
        if placed["pins"].get(name) != pin:
            faults.append(f"pin {name} moved")
    return faults


def pin_edges(design):
    left, bottom, right, top = design["die"]
    edges = defaultdict(int)
    for layer, place in design["pins"].values():
        if place is None or layer is None:
            continue
        x, y, _ = place
        distance = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
        edges[min(distance, key=distance.get)] += 1
    return edges


# Follow a chain from its scan_in port through SI pins, buffers and inverters
def trace_chain(design, bit, loads_of, masters):
    out_port = f"scan_out[{bit}]"
    net = design["pin_nets"].get(f"scan_in[{bit}]")
    chain = []
    while net is not None:
        following = None
        pending = [net]
        while pending and following is None:
            current = pending.pop()
            if out_port in design["net_pins"][current]:
                return chain, None
            for component, pin in loads_of[current]:
                master = masters.get(component, "")
                if pin == "SI":
                    following = component
                    break
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    pending.append(design["outputs"][(component, "Y")])
        if following is None:
            return chain, f"chain {bit} breaks after {len(chain)} flops"
        if following in chain:
            return chain, f"chain {bit} loops at {following}"
        chain.append(following)
        net = design["outputs"].get((following, "QN"))
    return chain, f"chain {bit} has no scan_in net"


def check_scan(design, bits):
    masters = {name: master for name, (master, _) in design["components"].items()}
    loads_of = defaultdict(list)
    design["outputs"] = {}
    design["pin_nets"] = {}
    design["net_pins"] = defaultdict(set)
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                design["pin_nets"][pin] = net
                design["net_pins"][net].add(pin)
            elif pin in ("Y", "QN", "Q", "H", "L"):
                design["outputs"][(component, pin)] = net
            else:
                loads_of[net].append((component, pin))
    faults = []
    lengths = {}
    stitched = set()
    for bit in bits:
        chain, fault = trace_chain(design, bit, loads_of, masters)
        if fault:
            faults.append(fault)
        lengths[bit] = len(chain)
        stitched.update(chain)
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain_flops = {name for name, master in masters.items() if re.match(r"DFFHQN", master)}
    if scan_flops - stitched:
        faults.append(f"{len(scan_flops - stitched)} scan flops on no chain")
    return lengths, len(scan_flops), len(plain_flops), faults


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's size")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"), required=True,
                        help="allowed utilization in percent, cells and macros over the core")
    parser.add_argument("--chains", nargs="+", type=int, required=True, help="scan_in bits stitched at this level")
    parser.add_argument("--balance", nargs="*", type=int, help="chains that must match in length, default all")
    parser.add_argument("--pin-edge", help="edge that must hold every signal pin")
    parser.add_argument("--plain-flops", type=int, default=0, help="flops allowed to stay off the chains")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    faults = compare_floorplan(floorplan, placed)

    cells, macros, core, missing = utilization(placed, sizes)
    if missing:
        faults.append(f"no LEF size for {sorted(missing)[:5]}")
    percent = 100.0 * (cells + macros) / core
    print(f"check_placed: core {core:.1f} um2, cells {cells:.1f} um2, macros {macros:.1f} um2")
    print(f"check_placed: utilization {percent:.1f}% (target {args.utilization[0]:g} to {args.utilization[1]:g})")
    if not args.utilization[0] <= percent <= args.utilization[1]:
        faults.append(f"utilization {percent:.1f}% is off target")

    edges = pin_edges(placed)
    print("check_placed: pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))
    if args.pin_edge:
        others = sum(count for edge, count in edges.items() if edge != args.pin_edge)
        if others:
            faults.append(f"{others} pins off the {args.pin_edge} edge")

    lengths, scan_count, plain_count, scan_faults = check_scan(placed, args.chains)
    faults.extend(scan_faults)
    print("check_placed: chain lengths " + ", ".join(f"{bit}:{length}" for bit, length in lengths.items()))
    print(f"check_placed: {scan_count} scan flops, {plain_count} plain flops")
    if plain_count > args.plain_flops:
        faults.append(f"{plain_count} plain flops, {args.plain_flops} allowed")
    balanced = [lengths[bit] for bit in (args.chains if args.balance is None else args.balance)]
    if balanced and max(balanced) - min(balanced) > 1:
        faults.append("chains differ by more than one flop")

    for fault in faults:
        print(f"check_placed: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_placed: floorplan, utilization and scan chains as planned")


if __name__ == "__main__":
    main()
