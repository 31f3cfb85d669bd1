#!/usr/bin/env python3
# Idle power against full load

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

KIT_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SPAN = re.compile(r"^SPAN (idle|busy) ([0-9.]+) ([0-9.]+) ns$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
INDEXED = re.compile(r"^(.*?)((?:\[\d+\])*)$")
TIMESCALE = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
FIGURE = re.compile(r"^(CLOCK|GATE) (\S+) (\S+) (\S+) (\w+)$|^INFERRED (\d+) (\S+)$")
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)$")


def fail(message):
    print(f"power: FAIL {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"power: {message}", flush=True)


# Find the full-load and idle windows in the bench log
# Full load is the frame from START to irq. Idle is the last idle span after the frame, when
# the block is configured and no pass runs.
def read_windows(path, period_ns, least_idle_cycles):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    spans = []
    passed = False
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if line.startswith("SPAN"):
                match = SPAN.match(line)
                if not match:
                    fail(f"unparsed line '{line}' in {path}")
                spans.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not passed:
        fail(f"{path} does not end in BENCH PASS")
    busy = [span for span in spans if span[0] == "busy"]
    if len(busy) != 1:
        fail(f"{path} has {len(busy)} busy spans, expected one")
    _, busy_start, busy_end = busy[0]
    idle = [span for span in spans if span[0] == "idle" and span[1] >= busy_end]
    if not idle:
        fail(f"{path} has no idle span after the frame")
    _, idle_start, idle_end = idle[-1]
    idle_cycles = (idle_end - idle_start) / period_ns
    if idle_cycles < least_idle_cycles:
        fail(f"the idle span is {idle_cycles:.0f} cycles, fewer than {least_idle_cycles}")
    if busy_end <= busy_start:
        fail(f"the busy span {busy_start}-{busy_end} ns is empty")
    return {"full": (busy_start, busy_end), "idle": (idle_start, idle_end)}


# Read the dump's scopes and variables
# Each variable is keyed by its scope path and name, and gives its code, msb and lsb.
def read_vcd_header(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    variables = {}
    scope = []
    unit_ns = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$timescale":
                text = "".join(fields[1:-1]) if fields[-1] == "$end" else "".join(fields[1:])
                if not text:
                    text = "".join(next(source).split())
                match = re.match(r"^(\d+)(fs|ps|ns|us)$", text)
                if not match:
                    fail(f"unparsed timescale '{text}' in {path}")
                unit_ns = int(match.group(1)) * TIMESCALE[match.group(2)]
            elif fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                if fields[1] == "real":
                    continue
                width, code, name = int(fields[2]), fields[3], fields[4]
                msb, lsb = width - 1, 0
                if len(fields) > 6 and fields[5].startswith("["):
                    bounds = fields[5][1:-1].split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                variables[("/".join(scope), name)] = (code, msb, lsb)
            elif fields[0] == "$enddefinitions":
                break
    if unit_ns is None:
        fail(f"{path} has no timescale")
    if not variables:
        fail(f"{path} declares no variable")
    return variables, unit_ns


def bit_position(msb, lsb, index):
    if msb >= lsb:
        return index - lsb if lsb <= index <= msb else None
    return lsb - index if msb <= index <= lsb else None


# Find the dump bit of a register from its instance name
# Synthesis keeps the register's path and index and adds a cell suffix after '$'. Array
# elements are dumped as variables of their own ('slot[2]'), so each split of the indices is
# tried, and a name with '_reg' added by synthesis is tried without it.
def register_bit(variables, scope, instance):
    parts = instance.split("$", 1)[0].split(".")
    path = "/".join([scope] + parts[:-1]) if scope else "/".join(parts[:-1])
    stem, indices = INDEXED.match(parts[-1]).groups()
    indices = [int(value) for value in re.findall(r"\d+", indices)]
    stems = [stem] + ([stem[:-4]] if stem.endswith("_reg") else [])
    for name in stems:
        for split in range(len(indices), -1, -1):
            variable = name + "".join(f"[{value}]" for value in indices[:split])
            found = variables.get((path, variable))
            if not found:
                continue
            code, msb, lsb = found
            rest = indices[split:]
            if not rest and msb == lsb:
                return code, 0
            if len(rest) == 1:
                position = bit_position(msb, lsb, rest[0])
                if position is not None:
                    return code, position

    # Take a flattened array index as element and bit, element 0 lowest
    # Synthesis packs the last unpacked dimension into the bit index, so bank[1][100] of a
    # 65-bit array is bit 35 of bank[1][1]. Every element of a row behaves alike, so an
    # element order the other way round would not change the sums.
    if indices:
        for name in stems:
            head = name + "".join(f"[{value}]" for value in indices[:-1])
            first = variables.get((path, head + "[0]"))
            if first:
                width = abs(first[1] - first[2]) + 1
                element, bit = divmod(indices[-1], width)
                found = variables.get((path, f"{head}[{element}]"))
                if found:
                    code, msb, lsb = found
                    position = bit_position(msb, lsb, min(msb, lsb) + bit)
                    if position is not None:
                        return code, position
    return None


# Count toggles and time high of the wanted bits in each window
def read_vcd_values(path, unit_ns, wanted, windows):
    limits = {name: (start / unit_ns, end / unit_ns) for name, (start, end) in windows.items()}
    state = {code: [0, 0] for code in wanted}
    toggles = {name: {code: {} for code in wanted} for name in windows}
    high = {name: {code: {} for code in wanted} for name in windows}
    clean = str.maketrans("xXzZ", "0000")

    def change(code, value, now):
        old, since = state[code]
        mask = wanted[code]
        for name, (start, end) in limits.items():
            low, top = max(since, start), min(now, end)
            if top > low:
                bits = old & mask
                counts = high[name][code]
                while bits:
                    lowest = bits & -bits
                    position = lowest.bit_length() - 1
                    counts[position] = counts.get(position, 0) + (top - low)
                    bits ^= lowest
            if start <= now < end:
                bits = (old ^ value) & mask
                counts = toggles[name][code]
                while bits:
                    lowest = bits & -bits
                    position = lowest.bit_length() - 1
                    counts[position] = counts.get(position, 0) + 1
                    bits ^= lowest
        state[code][0] = value
        state[code][1] = now

    now = 0
    last = 0
    with open(path) as source:
        for line in source:
            if line.startswith("$enddefinitions"):
                break
        for line in source:
            head = line[0:1]
            if head == "#":
                now = int(line[1:])
                last = now
                continue
            if head == "b":
                value, code = line[1:].split()
                if code in wanted:
                    change(code, int(value.translate(clean), 2), now)
            elif head in ("0", "1", "x", "z", "X", "Z"):
                code = line[1:].strip()
                if code in wanted:
                    change(code, 1 if head == "1" else 0, now)
    for name, (start, end) in limits.items():
        if last < end:
            fail(f"{path} ends at {last * unit_ns:.1f} ns, before the {name} window closes at {end * unit_ns:.1f} ns")
    for code in wanted:
        change(code, state[code][0], max(end for _, end in limits.values()))
    return toggles, high


def corner_libs(platform, netlist, corner):
    with open(netlist) as source:
        found = set(re.findall(r"_ASAP7_75t_(SL|R|L)\b", source.read()))
    files = []
    for tag in sorted(found):
        for group, stamp in KIT_GROUPS.items():
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{FLAVOURS[tag]}_{corner}_nldm_{stamp}.lib*"
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no view matches {pattern}")
            files.append(matches[0])
    return files


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name '{text}' cannot be quoted for Tcl")
    return "{" + text + "}"


def run_session(timer, script, log, timeout):
    try:
        with open(log, "w") as output:
            return subprocess.run(shlex.split(timer) + [script], stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{script} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{timer} is not installed")


def read_power(stem, log):
    if not os.path.exists(f"{stem}.json"):
        fail(f"{stem}.json is missing, see {log}")
    try:
        with open(f"{stem}.json") as source:
            groups = json.load(source)
    except json.JSONDecodeError as error:
        fail(f"{stem}.json is not read: {error}")
    for group in STANDARD_GROUPS + ("Macro", "Total"):
        if group not in groups or "total" not in groups[group]:
            fail(f"{stem}.json has no {group} power")
    standard = sum(groups[group]["total"] for group in STANDARD_GROUPS)
    rest = groups["Total"]["total"] - standard - groups["Macro"]["total"] - groups.get("Pad", {}).get("total", 0.0)
    if abs(rest) > 1e-3 * max(groups["Total"]["total"], 1e-9):
        fail(f"{stem}.json: the groups do not add up to the total")
    return standard, groups["Macro"]["total"], groups["Clock"]["total"]


def read_figures(stem):
    figures = {"clocks": {}, "gates": {}, "inferred": None}
    with open(f"{stem}.figures") as source:
        for line in source.read().splitlines():
            match = FIGURE.match(line)
            if not match:
                fail(f"unparsed line '{line}' in {stem}.figures")
            if match.group(1) == "CLOCK":
                figures["clocks"][match.group(2)] = (float(match.group(3)), float(match.group(4)))
            elif match.group(1) == "GATE":
                figures["gates"][match.group(2)] = (float(match.group(3)), float(match.group(4)))
            else:
                figures["inferred"] = (int(match.group(6)), float(match.group(7)))
    if figures["inferred"] is None:
        fail(f"{stem}.figures has no inferred clock gate line")
    annotation = {}
    with open(f"{stem}.annotation") as source:
        for line in source.read().splitlines():
            line = line.strip()
            if not line or line.startswith("Annotated") or line.endswith("pins:"):
                continue
            match = ANNOTATION.match(line)
            if not match:
                fail(f"unparsed line '{line}' in {stem}.annotation")
            annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation:
        fail(f"{stem}.annotation has no count of unannotated pins")
    figures["annotation"] = annotation
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of the idle block with full load")
    parser.add_argument("--bench-log", required=True, help="output of the workload run, with its SPAN lines")
    parser.add_argument("--vcd", required=True, help="dump of the workload run")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, such as tb/bench/dut")
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "MODULE", "NETLIST", "SPEF", "SDC", "INSTANCES"),
                        help="a level and its instances under the scope, comma-separated; '.' is the scope itself")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="typical views of the SRAMs and partitions")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", type=float, default=1.0, help="clk_core period of the bench")
    parser.add_argument("--idle-cycles", type=int, default=500, help="least length of the idle window")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle share of full-load power")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"),
                        help="the timing command, which reads a Tcl script as its argument")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("TOOL_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "power_report.tcl")
    report_tcl = os.path.relpath(report_tcl)

    # Check the inputs
    for name, module, netlist, spef, sdc, instances in args.level:
        for path in (netlist, spef, sdc):
            if not os.path.exists(path):
                fail(f"{path} of {name} is missing")
    for path in args.macro_lib + [report_tcl]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    windows = read_windows(args.bench_log, args.period_ns, args.idle_cycles)
    for name, (start, end) in windows.items():
        note(f"{name} window {start:.1f} to {end:.1f} ns, {(end - start) / args.period_ns:.0f} cycles")

    # Match every register and clock gate of each instance to a dump bit
    started = time.time()
    variables, unit_ns = read_vcd_header(args.vcd)
    scope = args.scope.strip("/")
    note(f"{len(variables)} dump variables, time step {unit_ns * 1000:g} ps")
    sessions = []
    wanted = {}
    for name, module, netlist, spef, sdc, instances in args.level:
        try:
            modules = gate_netlist.read_netlist(netlist)
        except (gate_netlist.NetlistError, StopIteration, ValueError) as error:
            fail(f"{netlist} is not read: {error}")
        if module not in modules:
            fail(f"{netlist} has no module {module}")
        registers = []
        gates = []
        for cell, instance, pins in modules[module].instances:
            if REGISTER_CELL.match(cell):
                output = "QN" if "QN" in pins else "Q"
                if output not in pins:
                    fail(f"register {instance} ({cell}) of {netlist} has no Q or QN pin")
                registers.append((instance, output))
            elif GATE_CELL.match(cell):
                gates.append(instance)
        if not registers:
            fail(f"{netlist} holds no register")
        for instance_path in instances.split(","):
            instance_scope = scope if instance_path == "." else f"{scope}/{instance_path.replace('.', '/')}"
            matched = []
            unmatched = []
            for register, output in registers:
                found = register_bit(variables, instance_scope, register)
                if found:
                    matched.append((register, output, found))
                else:
                    unmatched.append(register)
            instantiated = []
            inferred = []
            for gate in gates:
                found = variables.get(("/".join([instance_scope] + gate.split(".")), "GCLK"))
                if found:
                    instantiated.append((gate, (found[0], 0)))
                else:
                    inferred.append(gate)
            for _, _, (code, position) in matched:
                wanted[code] = wanted.get(code, 0) | (1 << position)
            for _, (code, position) in instantiated:
                wanted[code] = wanted.get(code, 0) | (1 << position)
            spares = sum(1 for register in unmatched if register.startswith("spare_"))
            note(f"{name} {instance_path}: {len(matched)} of {len(registers)} registers found in the dump, "
                 f"{len(unmatched) - spares} not found and {spares} spare; clock gates {len(instantiated)} "
                 f"instantiated, {len(inferred)} inferred")
            if not instantiated:
                fail(f"{name} {instance_path}: no instantiated clock gate is found in the dump")
            if len(matched) < 0.5 * len(registers):
                fail(f"{name} {instance_path}: only {len(matched)} of {len(registers)} registers are in the dump")
            with open(os.path.join(args.out, f"{name}_{instance_path.replace('.', 'top')}_unmatched.txt"), "w") as target:
                target.write("\n".join(unmatched) + "\n")
            sessions.append({"level": name, "module": module, "netlist": netlist, "spef": spef, "sdc": sdc,
                             "instance": instance_path, "scope": instance_scope, "matched": matched,
                             "instantiated": instantiated, "inferred": inferred, "registers": len(registers),
                             "unmatched": len(unmatched) - spares, "spares": spares})

    # Count toggles and time high in both windows
    note(f"reading {len(wanted)} dump variables over both windows")
    toggles, high = read_vcd_values(args.vcd, unit_ns, wanted, windows)
    note(f"dump read in {time.time() - started:.0f} s")

    # Every instantiated clock gate must be shut in the idle window
    # These are the partitions' root gates and the top's slice gate, all enabled by the
    # partition clock enable, which the sequencer drops between frames.
    running = []
    for session in sessions:
        for gate, (code, position) in session["instantiated"]:
            count = toggles["idle"][code].get(position, 0)
            full = toggles["full"][code].get(position, 0)
            note(f"{session['level']} {session['instance']} gate {gate}: {full} toggles at full load, {count} idle")
            if count:
                running.append(f"{session['instance']}/{gate} ({count} toggles)")
    if running:
        fail(f"clock gates toggled in the idle window: {', '.join(running)}")

    # Time each instance in each window
    results = {}
    for session in sessions:
        libs = corner_libs(args.platform, session["netlist"], args.corner) + args.macro_lib
        for window, (start, end) in windows.items():
            label = f"{session['level']}_{session['instance'].replace('.', 'top')}_{window}"
            stem = os.path.join(args.out, label)
            span_s = (end - start) * 1e-9
            activity = f"{stem}_activity.tcl"
            with open(activity, "w") as target:
                for register, output, (code, position) in session["matched"]:
                    count = toggles[window][code].get(position, 0)
                    duty = high[window][code].get(position, 0) * unit_ns * 1e-9 / span_s
                    if output == "QN":
                        duty = 1.0 - duty
                    target.write(f"annotate {tcl_word(register + '/' + output)} {count / span_s:.6g} "
                                 f"{min(max(duty, 0.0), 1.0):.6g}\n")
                for gate, (code, position) in session["instantiated"]:
                    count = toggles[window][code].get(position, 0)
                    duty = high[window][code].get(position, 0) * unit_ns * 1e-9 / span_s
                    target.write(f"annotate {tcl_word(gate + '/GCLK')} {count / span_s:.6g} "
                                 f"{min(max(duty, 0.0), 1.0):.6g}\n")
            script = f"{stem}.tcl"
            with open(script, "w") as target:
                settings = {
                    "power_threads": str(args.threads),
                    "power_libs": " ".join(tcl_word(lib) for lib in libs),
                    "power_netlist": tcl_word(session["netlist"]),
                    "power_module": session["module"],
                    "power_sdc": tcl_word(session["sdc"]),
                    "power_spef": tcl_word(session["spef"]),
                    "power_vcd": tcl_word(args.vcd),
                    "power_scope": tcl_word(session["scope"]),
                    "power_begin": str(round(start / unit_ns)),
                    "power_end": str(round(end / unit_ns)),
                    "power_activity": tcl_word(activity),
                    "power_inferred_gates": " ".join(tcl_word(gate) for gate in session["inferred"]),
                    "power_gates": " ".join(tcl_word(gate) for gate, _ in session["instantiated"]),
                    "power_out": tcl_word(stem),
                }
                for key, value in settings.items():
                    if key in ("power_libs", "power_inferred_gates", "power_gates"):
                        value = "[list " + value + "]"
                    target.write(f"set {key} {value}\n")
                target.write(f"source {report_tcl}\n")
            for suffix in (".json", ".figures", ".annotation"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            log = f"{stem}.log"
            note(f"{session['level']} {session['instance']} {window}: timing power")
            began = time.time()
            code = run_session(args.timer, script, log, args.timeout)
            if code != 0:
                fail(f"{label} exited {code}, see {log}")
            with open(log) as source:
                text = source.read()
            problems = re.findall(r"^(?:\[ERROR[^\n]*|Error[^\n]*)", text, re.M)
            if problems:
                fail(f"{label}: {problems[0]}")
            standard, macro, clock = read_power(stem, log)
            figures = read_figures(stem)
            annotation = figures["annotation"]
            counted = sum(annotation.values())
            own = counted - annotation["unannotated"]
            results[label] = {"level": session["level"], "instance": session["instance"], "window": window,
                              "standard_w": standard, "macro_w": macro, "clock_w": clock,
                              "annotation": annotation, "gates": figures["gates"],
                              "clocks": figures["clocks"], "inferred": figures["inferred"]}
            note(f"{session['level']} {session['instance']} {window}: standard cells {standard * 1e3:.3f} mW "
                 f"(clock group {clock * 1e3:.3f} mW), SRAMs and partitions {macro * 1e3:.3f} mW left out; "
                 f"{own} of {counted} pins annotated "
                 f"({', '.join(f'{key} {value}' for key, value in sorted(annotation.items()))}), "
                 f"the rest propagated ({time.time() - began:.0f} s)")

            # The power engine must see the instantiated gates as the dump gave them
            for gate, (code, position) in session["instantiated"]:
                if gate not in figures["gates"]:
                    fail(f"{label}: no activity recorded for clock gate {gate}")
                density = figures["gates"][gate][0]
                expected = toggles[window][code].get(position, 0) / span_s
                if abs(density - expected) > 1e-3 * max(expected, 1e3):
                    fail(f"{label}: clock gate {gate} has {density:.4g} transitions per second, "
                         f"the dump gives {expected:.4g}")

    # Sum the levels
    with open(os.path.join(args.out, "summary.json"), "w") as target:
        json.dump(results, target, indent=2)
    note(f"{'level':<8} {'instance':<9} {'idle mW':>9} {'full mW':>9} {'ratio':>7}")
    totals = {"idle": 0.0, "full": 0.0}
    for session in sessions:
        key = f"{session['level']}_{session['instance'].replace('.', 'top')}"
        idle = results[f"{key}_idle"]["standard_w"] * 1e3
        full = results[f"{key}_full"]["standard_w"] * 1e3
        totals["idle"] += idle
        totals["full"] += full
        ratio = idle / full if full > 0 else float("inf")
        note(f"{session['level']:<8} {session['instance']:<9} {idle:>9.3f} {full:>9.3f} {100 * ratio:>6.1f}%")
    if totals["full"] <= 0:
        fail("full-load power is zero")
    ratio = totals["idle"] / totals["full"]
    note(f"{'total':<8} {'':<9} {totals['idle']:>9.3f} {totals['full']:>9.3f} {100 * ratio:>6.1f}%")
    if ratio > args.limit:
        fail(f"idle power is {100 * ratio:.1f}% of full load, more than {100 * args.limit:g}%")
    note(f"PASS idle {totals['idle']:.3f} mW is {100 * ratio:.1f}% of full load {totals['full']:.3f} mW, "
         f"at most {100 * args.limit:g}%")


if __name__ == "__main__":
    main()
