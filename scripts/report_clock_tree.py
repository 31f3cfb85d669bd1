#!/usr/bin/env python3
# Clock tree report of the routed levels

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

FLAVOURS = ("RVT", "LVT", "SLVT")
KIT_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
SINK = re.compile(r"^SINK (\S+) (register|macro|gate) (\S+) (\S+) (\S+)$")
SKEW_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("source", re.compile(r"^(-?[0-9.]+) source latency (\S+) [\^v]$")),
    ("target", re.compile(r"^(-?[0-9.]+) target latency (\S+) [\^v]$")),
    ("uncertainty", re.compile(r"^(-?[0-9.]+) clock uncertainty$")),
    ("crpr", re.compile(r"^(-?[0-9.]+) CRPR$")),
    ("rule", re.compile(r"^-+$")),
    ("skew", re.compile(r"^(-?[0-9.]+) (setup|hold) skew$")),
]
LATENCY_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("edges", re.compile(r"^(rise|fall) -> (rise|fall)$")),
    ("header", re.compile(r"^min\s+max$")),
    ("source", re.compile(r"^(-?[0-9.]+)\s+(-?[0-9.]+) source latency$")),
    ("network", re.compile(r"^(-?[0-9.]+)\s+network latency (\S+)$")),
    ("internal", re.compile(r"^(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency$")),
    ("rule", re.compile(r"^-+$")),
    ("latency", re.compile(r"^(-?[0-9.]+)\s+(-?[0-9.]+) latency$")),
    ("skew", re.compile(r"^(-?[0-9.]+)\s+skew$")),
]
TOOL_NOTE = re.compile(r"^\[INFO [A-Z]+-\d+\]")
VIEW_PATH = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-0-9.]+)")


def fail(message):
    print(f"tree: FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"tree: {message}", flush=True)


def kit_libs(platform, corner):
    files = []
    for flavour in FLAVOURS:
        for group, stamp in KIT_GROUPS.items():
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}.lib*"
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no view matches {pattern}")
            files.append(matches[0])
    return files


# Read a report line by line, each line one of the known forms
def parse_lines(path, forms):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    found = []
    with open(path) as source:
        for line in source.read().splitlines():
            text = line.strip()
            if not text or TOOL_NOTE.match(text):
                continue
            for kind, pattern in forms:
                match = pattern.match(text)
                if match:
                    found.append((kind, match.groups()))
                    break
            else:
                fail(f"unparsed line '{text}' in {path}")
    return found


def read_skew(path, clock):
    lines = parse_lines(path, SKEW_LINES)
    values = {kind: groups for kind, groups in lines}
    for kind in ("clock", "source", "target", "skew"):
        if kind not in values:
            fail(f"{path} has no {kind} line")
    if values["clock"][0] != clock:
        fail(f"{path} reports clock {values['clock'][0]}, not {clock}")
    return {"skew": float(values["skew"][0]), "launch": values["source"][1], "launch_ps": float(values["source"][0]),
            "capture": values["target"][1], "capture_ps": -float(values["target"][0])}


def read_latency(path, clock):
    lines = parse_lines(path, LATENCY_LINES)
    clocks = [groups[0] for kind, groups in lines if kind == "clock"]
    totals = [groups for kind, groups in lines if kind == "latency"]
    if clocks != [clock] or not totals:
        fail(f"{path} does not give the latency of {clock}")
    return float(totals[0][0]), float(totals[0][1])


# Read the tree delay that a partition's timing view gives at its clock pin, at zero slew
def view_latency(path, pin):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as source:
        text = source.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"{path} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    found = dict(VIEW_PATH.findall(text[start:end if end > 0 else len(text)]))
    if set(found) != {"min", "max"}:
        fail(f"{path} gives no min and max clock tree path at {pin}")
    return float(found["min"]), float(found["max"])


# Run one timing session and read the arrivals at its clock sinks
def run_session(args, stem, settings, report_tcl, clocks):
    script = f"{stem}.tcl"
    with open(script, "w") as target:
        for key, value in settings.items():
            target.write(f"set {key} {value}\n")
        target.write(f"source {report_tcl}\n")
    for old in glob.glob(f"{stem}.*"):
        if not old.endswith((".tcl", ".log")):
            os.remove(old)
    log = f"{stem}.log"
    try:
        with open(log, "w") as output:
            code = subprocess.run(shlex.split(args.timer) + [script], stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(stem)} timed out after {args.timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{args.timer} is not installed")
    with open(log) as source:
        text = source.read()
    problems = re.findall(r"^(?:\[ERROR[^\n]*|Error[^\n]*)", text, re.M)
    if code != 0 or problems:
        fail(f"{os.path.basename(stem)} exited {code}: {problems[0] if problems else 'no message'}, see {log}")
    sinks = {clock: {"register": {}, "macro": {}} for clock in clocks}
    if not os.path.exists(f"{stem}.sinks"):
        fail(f"{stem}.sinks is missing, see {log}")
    with open(f"{stem}.sinks") as source:
        for line in source.read().splitlines():
            match = SINK.match(line)
            if not match:
                fail(f"unparsed line '{line}' in {stem}.sinks")
            clock, kind, pin, early, late = match.groups()
            if clock not in sinks:
                fail(f"{stem}.sinks names clock {clock}, which was not asked for")
            if kind != "gate":
                sinks[clock][kind][pin] = float(late)
    return sinks


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def statistics(values):
    return {"count": len(values), "min": min(values), "max": max(values), "mean": sum(values) / len(values)}


def main():
    parser = argparse.ArgumentParser(description="Report insertion delay, skew and balance of each level's clock trees")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DATABASE", "SPEF", "SDC", "CLOCKS"),
                        help="a routed level and its clocks, comma-separated")
    parser.add_argument("--top", required=True, help="name of the level that holds the partitions")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=NETLIST of each level, for the flat timing")
    parser.add_argument("--partition", nargs="+", default=[], help="INSTANCE=LEVEL of each partition at the top")
    parser.add_argument("--view", nargs="*", default=[], help="LEVEL=LIB, the slow timing view of each partition level")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="slow views of the SRAMs, besides the partition views")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="SS")
    # Limits
    # The plan allows a clock arrival offset of 40 ps between two levels, measured between
    # the mean arrivals at their registers. Inside a level the trees are built to a skew
    # bound of 40 ps (flow/common/cts.tcl), and the plan clocks each SRAM with the
    # registers around it, so the arrivals at the register and SRAM clock pins of one
    # level may spread by that much.
    parser.add_argument("--skew-limit", nargs="+", default=["clk_core=40", "hclk=40"],
                        help="CLOCK=PS, the largest spread of arrivals inside one level")
    parser.add_argument("--offset-limit", type=float, default=40.0,
                        help="largest offset of mean arrivals between two levels, in ps")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"),
                        help="the timing command, which reads a Tcl script as its argument")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TOOL_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_tcl = os.path.relpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common",
                                              "clock_tree_report.tcl"))
    skew_limits = {}
    for item in args.skew_limit:
        clock, _, value = item.partition("=")
        skew_limits[clock] = float(value)

    # Check the inputs
    levels = {}
    for name, database, spef, sdc, clocks in args.level:
        for path in (database, spef, sdc):
            if not os.path.exists(path):
                fail(f"{path} of {name} is missing")
        levels[name] = {"database": database, "spef": spef, "sdc": sdc, "clocks": clocks.split(",")}
        for clock in levels[name]["clocks"]:
            if clock not in skew_limits:
                fail(f"no skew limit is given for {clock}")
    if args.top not in levels:
        fail(f"the top level {args.top} is not given")
    partitions = dict(item.split("=", 1) for item in args.partition)
    for instance, level in partitions.items():
        if level not in levels:
            fail(f"partition {instance} names level {level}, which is not given")
    netlists = dict(item.split("=", 1) for item in args.netlist)
    for level in [args.top] + list(partitions.values()):
        if level not in netlists:
            fail(f"no netlist is given for {level}")
        if not os.path.exists(netlists[level]):
            fail(f"{netlists[level]} of {level} is missing")
    views = dict(item.split("=", 1) for item in args.view)
    for level in set(partitions.values()):
        if level not in views:
            fail(f"no timing view is given for {level}")
    for path in args.macro_lib + list(views.values()) + [report_tcl]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    libs = kit_libs(args.platform, args.corner) + args.macro_lib + list(views.values())

    # Time each level's tree in a session of its own
    results = {}
    for name, level in levels.items():
        stem = os.path.join(args.out, name)
        note(f"{name}: timing the trees of {', '.join(level['clocks'])}")
        started = time.time()
        sinks = run_session(args, stem, {
            "tree_threads": args.threads,
            "tree_libs": tcl_list(libs),
            "tree_db": "{" + level["database"] + "}",
            "tree_sdc": "{" + level["sdc"] + "}",
            "tree_spef": "{" + level["spef"] + "}",
            "tree_clocks": "{" + " ".join(level["clocks"]) + "}",
            "tree_out": "{" + stem + "}",
        }, report_tcl, level["clocks"])
        results[name] = {}
        for clock in level["clocks"]:
            registers = list(sinks[clock]["register"].values())
            if not registers:
                fail(f"{name} has no register on {clock}")
            instances = {pin.split("/")[0]: value for pin, value in sinks[clock]["macro"].items()
                         if pin.split("/")[0] in partitions}
            memories = [value for pin, value in sinks[clock]["macro"].items() if pin.split("/")[0] not in partitions]
            if name == args.top and memories:
                fail(f"{args.top} has macro clock pins of no listed partition")
            entry = {"registers": statistics(registers), "partition_pins": instances}
            if memories:
                entry["memories"] = statistics(memories)
            inside = registers + memories
            entry["spread"] = max(inside) - min(inside)
            entry["setup"] = read_skew(f"{stem}.{clock}_setup_skew", clock)
            entry["hold"] = read_skew(f"{stem}.{clock}_hold_skew", clock)
            entry["latency"] = read_latency(f"{stem}.{clock}_latency", clock)
            results[name][clock] = entry
        note(f"{name}: timed in {time.time() - started:.0f} s")

    # Insertion delay and skew of each level
    failures = []
    note("insertion delay at SS with parasitics, without derates, in ps")
    note(f"{'level':<6} {'clock':<9} {'sinks':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for name, clocks in results.items():
        for clock, entry in clocks.items():
            groups = [("registers", entry["registers"])]
            if "memories" in entry:
                groups.append(("SRAMs", entry["memories"]))
            for label, figures in groups:
                note(f"{name:<6} {clock:<9} {label:<9} {figures['count']:>6} {figures['min']:>7.1f} "
                     f"{figures['mean']:>7.1f} {figures['max']:>7.1f}")
    note("skew: spread of arrivals inside the level, and the worst pair as timed (derates, uncertainty, CRPR)")
    for name, clocks in results.items():
        for clock, entry in clocks.items():
            limit = skew_limits[clock]
            setup, hold = entry["setup"], entry["hold"]
            note(f"{name:<6} {clock:<9} spread {entry['spread']:.1f} ps (at most {limit:g}); "
                 f"setup pair {setup['skew']:.1f} ps, {setup['launch']} at {setup['launch_ps']:.1f} to "
                 f"{setup['capture']} at {setup['capture_ps']:.1f}; hold pair {hold['skew']:.1f} ps, "
                 f"{hold['launch']} to {hold['capture']}; derated latency {entry['latency'][0]:.1f} to "
                 f"{entry['latency'][1]:.1f}")
            if entry["spread"] > limit:
                failures.append(f"{name} {clock} spread {entry['spread']:.1f} ps")

    # Balance of the top against each partition
    # The top is timed with its partitions' netlists and parasitics in place, so each
    # partition register sees the top's tree, its own tree and the slew at its clock pin as
    # built. The sum of the top's latency at the pin and the partition's own latency, and the
    # tree delay that the partition's view gave the top's tree builder, are shown beside it.
    top = results[args.top]
    if "clk_core" not in top:
        fail(f"{args.top} has no clk_core")
    stem = os.path.join(args.out, "flat")
    note(f"{args.top} with its partitions: timing clk_core")
    started = time.time()
    instance_spefs = []
    for instance, level in partitions.items():
        instance_spefs += [instance, levels[level]["spef"]]
    sinks = run_session(args, stem, {
        "tree_threads": args.threads,
        "tree_libs": tcl_list(kit_libs(args.platform, args.corner) + args.macro_lib),
        "tree_netlists": tcl_list([netlists[args.top]] + [netlists[level] for level in sorted(set(partitions.values()))]),
        "tree_module": args.top_module,
        "tree_sdc": "{" + levels[args.top]["sdc"] + "}",
        "tree_spef": "{" + levels[args.top]["spef"] + "}",
        "tree_partition_spefs": tcl_list(instance_spefs),
        "tree_clocks": "clk_core",
        "tree_out": "{" + stem + "}",
    }, report_tcl, ["clk_core"])
    groups = {}
    for pin, value in sinks["clk_core"]["register"].items():
        owner = pin.split("/")[0] if pin.split("/")[0] in partitions else args.top
        groups.setdefault(owner, []).append(value)
    note(f"{args.top} with its partitions: timed in {time.time() - started:.0f} s")
    arrivals = {}
    for owner in [args.top] + list(partitions):
        if owner not in groups:
            fail(f"no register of {owner} is clocked in the flat timing")
        arrivals[owner] = sum(groups[owner]) / len(groups[owner])
    if abs(arrivals[args.top] - top["clk_core"]["registers"]["mean"]) > 1.0:
        fail(f"the top's mean arrival is {arrivals[args.top]:.1f} ps with its partitions and "
             f"{top['clk_core']['registers']['mean']:.1f} ps alone")
    note(f"balance {'level':<8} {'registers':>9} {'mean':>7} {'offset':>7} {'pin':>7} {'inside':>7} {'sum':>7}")
    note(f"balance {args.top:<8} {len(groups[args.top]):>9} {arrivals[args.top]:>7.1f}")
    for instance, level in partitions.items():
        if instance not in top["clk_core"]["partition_pins"]:
            fail(f"{args.top} has no clock pin of {instance}")
        pin = top["clk_core"]["partition_pins"][instance]
        inside = results[level]["clk_core"]["registers"]["mean"]
        note(f"balance {instance:<8} {len(groups[instance]):>9} {arrivals[instance]:>7.1f} "
             f"{arrivals[instance] - arrivals[args.top]:>+7.1f} {pin:>7.1f} {inside:>7.1f} {pin + inside:>7.1f}")
    for level in sorted(set(partitions.values())):
        low, high = view_latency(views[level], "clk_core")
        note(f"view of {level}: {low:.1f} to {high:.1f} ps inside at zero slew, against a routed register mean "
             f"of {results[level]['clk_core']['registers']['mean']:.1f}")
    offset = max(arrivals.values()) - min(arrivals.values())
    note(f"balance: mean arrivals {min(arrivals.values()):.1f} to {max(arrivals.values()):.1f} ps, "
         f"offset {offset:.1f} (at most {args.offset_limit:g})")
    if offset > args.offset_limit:
        failures.append(f"levels offset by {offset:.1f} ps")

    with open(os.path.join(args.out, "summary.json"), "w") as target:
        json.dump({"levels": results, "arrivals": arrivals}, target, indent=2)
    if failures:
        fail(", ".join(failures))
    note(f"PASS {len(results)} levels, spread and balance within their limits")


if __name__ == "__main__":
    main()
