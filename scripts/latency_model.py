#!/usr/bin/env python3
# Bench read latency sweep

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gemlik_model as model  # noqa: E402
import make_cases  # noqa: E402

LATENCY = re.compile(r"^(\s*localparam\s+int\s+READ_LATENCY\s*=\s*)(\d+)(\s*;)", re.MULTILINE)
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
ANSWERED = re.compile(r"^memory: read latency (\d+),")
FIGURES = ("pass0_beats_per_kcycle", "merge_entries_per_kcycle", "voxels_per_kcycle")

# The hall scan behind the workload and Morton cases, as make_cases.py draws it
SCAN_CALL = (3000, 11, 90.0)
SCAN_FRAMES = ("workload", "morton")


def write_memory(args):
    if args.latency < 1:
        sys.exit(f"latency: read latency {args.latency} is not a positive number of cycles")
    source = Path(args.source)
    if not source.is_file():
        sys.exit(f"latency: cannot read {source}")
    text = source.read_text()

    # Change the one READ_LATENCY setting. A renamed or doubled setting stops the copy.
    found = LATENCY.findall(text)
    if len(found) != 1:
        sys.exit(f"latency: {source} sets READ_LATENCY {len(found)} times, expected exactly once")
    if not re.search(r"^\s*module\s+gemlik_tb_memory\b", text, re.MULTILINE):
        sys.exit(f"latency: {source} holds no module gemlik_tb_memory")
    before = int(found[0][1])
    copy = LATENCY.sub(lambda match: f"{match.group(1)}{args.latency}{match.group(3)}", text)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(copy)
    print(f"latency: {out} answers reads after {args.latency} cycles ({source} has {before})")


def write_cases(args):
    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    make_cases.PACKAGE = Path(args.package).resolve()
    model.RUN_DEPTH = make_cases.package_run_depth()

    # Draw the hall scan with the given seed and keep every other setting of make_cases.py.
    drawn = []
    lidar_points = make_cases.lidar_points

    def seeded(count, seed, sweep=360.0):
        if (count, seed, sweep) == SCAN_CALL:
            drawn.append(seed)
            seed = args.seed
        return lidar_points(count, seed, sweep)

    make_cases.lidar_points = seeded
    written = []
    try:
        for frame, purpose in make_cases.frames(model.RUN_DEPTH):
            if frame.name not in SCAN_FRAMES:
                continue
            if purpose and not purpose(frame.plan):
                sys.exit(f"latency: {frame.name} of seed {args.seed} lost its purpose")
            path = make_cases.write_frame(frame, directory)
            written.append(frame.name)
            print(f"latency: seed {args.seed} {path}: {frame.plan.points} points,"
                  f" {frame.plan.passes} merge passes of fan-in {frame.plan.fanin}")
            if len(written) == len(SCAN_FRAMES):
                break
    finally:
        make_cases.lidar_points = lidar_points

    if len(drawn) != 1 or tuple(written) != SCAN_FRAMES:
        sys.exit(f"latency: make_cases.py no longer draws the hall scan once as lidar_points{SCAN_CALL}"
                 f" for {' and '.join(SCAN_FRAMES)} (drawn {len(drawn)} times, wrote {written})")


def read_run(path, latency):
    exit_path = path.with_suffix(".exit")
    if not path.is_file():
        return None, f"no log {path}"
    if not exit_path.is_file():
        return None, f"no exit code beside {path}"
    lines = path.read_text(errors="replace").splitlines()
    code = exit_path.read_text().strip()
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            if match.group(1) in figures:
                return None, f"{path} prints {match.group(1)} twice"
            figures[match.group(1)] = int(match.group(2))
    if code != "0":
        failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
        reason = "timed out" if code == "124" else f"exit {code}"
        return None, f"{path} {reason}: {failure or (lines[-1] if lines else 'empty log')}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return None, f"{path} does not end in BENCH PASS"
    answered = [int(match.group(1)) for match in map(ANSWERED.match, lines) if match]
    if answered != [latency]:
        return None, f"{path} shows read latency {answered or 'nowhere'}, expected {latency}"
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        return None, f"{path} prints no {', '.join(missing)}"
    return figures, None


def report_figures(args):
    runs = Path(args.runs)
    results = {}
    faults = []
    for latency in args.latencies:
        for test in args.tests:
            for seed in args.seeds:
                path = runs / f"latency_{latency}" / f"seed_{seed}" / f"{test}.log"
                figures, fault = read_run(path, latency)
                if fault:
                    faults.append(fault)
                    print(f"latency: FAILED {fault}")
                    continue
                results[latency, test, seed] = figures
                print(f"latency: {latency} cycles, seed {seed}, {test}: "
                      + ", ".join(f"{name} {figures[name]}" for name in FIGURES))

    # Tabulate the least figure over the seeds, with the seed that gave it.
    lines = [f"{'latency':>7}  {'run':<8}  " + "  ".join(f"{name:>24}" for name in FIGURES)]
    for test in args.tests:
        for latency in args.latencies:
            cells = []
            for name in FIGURES:
                values = [(results[latency, test, seed][name], seed) for seed in args.seeds
                          if (latency, test, seed) in results]
                if len(values) != len(args.seeds):
                    cells.append(f"{'missing':>24}")
                    continue
                least, seed = min(values)
                highest = max(value for value, _ in values)
                cells.append(f"{f'{least} (seed {seed}, max {highest})':>24}")
            lines.append(f"{latency:>7}  {test:<8}  " + "  ".join(cells))
    table = "\n".join(lines)
    print(f"latency: least figure of {len(args.seeds)} seeds (seeds {args.seeds[0]} to {args.seeds[-1]})")
    print(table)

    # Compare the workload's pass 0 and merge rates with the goal.
    for latency in args.latencies:
        for name in FIGURES[:2]:
            values = [results[latency, "workload", seed][name] for seed in args.seeds
                      if (latency, "workload", seed) in results]
            if len(values) == len(args.seeds):
                verdict = "met" if min(values) >= args.goal else "MISSED"
                print(f"latency: {latency} cycles, workload {name} least {min(values)}, goal {args.goal} {verdict}")

    if args.table:
        Path(args.table).write_text(table + "\n")
    if faults:
        sys.exit(f"latency: {len(faults)} of {len(args.latencies) * len(args.tests) * len(args.seeds)} runs failed")


def main():
    parser = argparse.ArgumentParser(description="Bench copies and figures for a memory read latency sweep.")
    steps = parser.add_subparsers(dest="step", required=True)

    memory = steps.add_parser("memory", help="copy the memory model with another read latency")
    memory.add_argument("--source", default=str(ROOT / "tb" / "gemlik_tb_memory.sv"), help="memory model to copy")
    memory.add_argument("--latency", type=int, required=True, help="read latency in core cycles")
    memory.add_argument("--out", required=True, help="path of the copy")
    memory.set_defaults(run=write_memory)

    cases = steps.add_parser("cases", help="workload and Morton cases of one hall scan seed")
    cases.add_argument("--seed", type=int, required=True, help="seed of the hall scan (11 gives tests/cases)")
    cases.add_argument("--package", default=str(ROOT / "rtl" / "gemlik_pkg.sv"), help="package with RUN_DEPTH")
    cases.add_argument("--out", required=True, help="folder for the case files")
    cases.set_defaults(run=write_cases)

    figures = steps.add_parser("figures", help="check the runs and print their figures")
    figures.add_argument("--runs", required=True, help="folder of latency_N/seed_S/TEST.log and .exit")
    figures.add_argument("--latencies", type=int, nargs="+", required=True)
    figures.add_argument("--seeds", type=int, nargs="+", required=True)
    figures.add_argument("--tests", nargs="+", default=list(SCAN_FRAMES))
    figures.add_argument("--goal", type=int, default=950, help="least workload pass 0 and merge rate")
    figures.add_argument("--table", help="file for the table of least figures")
    figures.set_defaults(run=report_figures)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
