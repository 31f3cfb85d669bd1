#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = {"slow": "SS", "fast": "FF"}
KIT_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FIGURE = re.compile(r"^FLAT (\w+) (\S+)$")


def fail(message):
    print(f"flat: FAIL {message}")
    sys.exit(1)


# List the kit views of one corner for the flavours in the netlists
def corner_libs(platform, netlists, corner):
    found = set()
    for path in netlists:
        with open(path) as source:
            found.update(re.findall(r"_ASAP7_75t_(SL|R|L)\b", source.read()))
    files = []
    for tag in sorted(found):
        for group, stamp in KIT_GROUPS.items():
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{FLAVOURS[tag]}_{corner}_nldm_{stamp}.lib*"
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no view matches {pattern}")
            files.append(matches[0])
    return files


def session_script(libs, netlists, top, spefs, sdc, figures, threads):
    lines = [f"set_thread_count {threads}"]
    lines += [f"read_liberty {lib}" for lib in libs]
    lines += [f"read_verilog {path}" for path in netlists]
    # The parasitics come before the constraints, as in sign-off: the port budgets count
    # from the register nearest the mean clock arrival, which the constraints pick as they
    # are read, and without wires that pick falls on a register far from the routed mean.
    lines.append(f"link_design {top}")
    for instance, path in spefs:
        lines.append(f"read_spef {path}" if instance == "" else f"read_spef -path {instance} {path}")
    lines += ["set ::clock_tree_built 1", f"read_sdc {sdc}", "set_propagated_clock [all_clocks]"]
    lines += [
        "report_checks -path_delay max -group_path_count 5 -format end -digits 1",
        "report_checks -path_delay min -group_path_count 5 -format end -digits 1",
        "report_checks -path_delay max -digits 1",
        "report_checks -path_delay min -digits 1",
        f"set figures [open {figures} w]",
        "puts $figures \"FLAT wns [sta::time_sta_ui [sta::worst_slack_cmd max]]\"",
        "puts $figures \"FLAT tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]\"",
        "puts $figures \"FLAT whs [sta::time_sta_ui [sta::worst_slack_cmd min]]\"",
        "puts $figures \"FLAT ths [sta::time_sta_ui [sta::total_negative_slack_cmd min]]\"",
        "close $figures",
    ]
    return "\n".join(line for line in lines if line) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions' netlists as one design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--spef", required=True, help="the top's parasitics")
    parser.add_argument("--partition", nargs="+", default=[],
                        help="NETLIST:SPEF:INSTANCE[,INSTANCE...] of each partition")
    parser.add_argument("--mode", nargs="+", required=True, help="NAME=SDC of each mode")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="views of macros, read at every corner")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"),
                        help="the timing command, which reads a Tcl script as its argument")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TOOL_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Gather the netlists and parasitics
    netlists = [args.netlist]
    spefs = [("", args.spef)]
    for entry in args.partition:
        try:
            netlist, spef, instances = entry.split(":")
        except ValueError:
            fail(f"partition '{entry}' is not NETLIST:SPEF:INSTANCES")
        netlists.append(netlist)
        spefs += [(instance, spef) for instance in instances.split(",")]
    modes = dict(item.split("=", 1) for item in args.mode)
    for path in netlists + [spef for _, spef in spefs] + list(modes.values()) + args.macro_lib:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Time each mode at each corner in a session of its own
    results = {}
    for mode, sdc in modes.items():
        for corner, kit_corner in CORNERS.items():
            name = f"{mode}_{corner}"
            script = os.path.join(args.out, f"{name}.tcl")
            figures = os.path.join(args.out, f"{name}.figures")
            log = os.path.join(args.out, f"{name}.log")
            libs = corner_libs(args.platform, netlists, kit_corner) + args.macro_lib
            with open(script, "w") as target:
                target.write(session_script(libs, netlists, args.top, spefs, sdc, figures, args.threads))
            if os.path.exists(figures):
                os.remove(figures)
            print(f"flat: timing {mode} mode at the {corner} corner")
            started = time.time()
            try:
                with open(log, "w") as output:
                    code = subprocess.run(shlex.split(args.timer) + [script], stdout=output,
                                          stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                fail(f"{name} timed out after {args.timeout} s, see {log}")
            except FileNotFoundError:
                fail(f"{args.timer} is not installed")
            if code != 0 or not os.path.exists(figures):
                fail(f"{name} exited {code} without figures, see {log}")
            with open(log) as source:
                text = source.read()
            problems = re.findall(r"^(?:\[)?(?:ERROR|Error)[^\n]*", text, re.M)
            if problems:
                fail(f"{name}: {problems[0]}")
            unread = re.findall(r"^\[WARNING (?:STA|ORD)-\d+\][^\n]*(?:not found|unannotated|no such)[^\n]*", text, re.M)
            if unread:
                fail(f"{name}: {unread[0]}")
            values = {}
            with open(figures) as source:
                for line in source.read().splitlines():
                    match = FIGURE.match(line)
                    if not match:
                        fail(f"{name}: unparsed line '{line}' in {figures}")
                    values[match.group(1)] = float(match.group(2))
            if set(values) != {"wns", "tns", "whs", "ths"}:
                fail(f"{name}: figures {sorted(values)} in {figures}")
            results[name] = values
            print(f"flat: {mode} {corner} setup WNS {values['wns']:.1f} ps TNS {values['tns']:.1f} ps, "
                  f"hold WNS {values['whs']:.1f} ps TNS {values['ths']:.1f} ps ({time.time() - started:.0f} s)")

    # Judge every slack
    with open(os.path.join(args.out, "summary.json"), "w") as target:
        json.dump(results, target, indent=2)
    print(f"flat: {'mode and corner':<16} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    negative = []
    for name, values in results.items():
        print(f"flat: {name:<16} {values['wns']:>10.1f} {values['tns']:>10.1f} {values['whs']:>10.1f} {values['ths']:>10.1f}")
        if values["wns"] < 0 or values["whs"] < 0:
            negative.append(name)
    if negative:
        fail(f"negative slack in {', '.join(negative)}")
    print(f"flat: PASS {args.top}, {len(results)} modes and corners, no negative slack")


if __name__ == "__main__":
    main()
