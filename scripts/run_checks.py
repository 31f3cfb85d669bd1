#!/usr/bin/env python3
"""Run make targets and close with a pass and fail count.

In order:   run_checks.py [--misses TARGET...] -- TARGET...
As a graph: run_checks.py --cores N --logs DIR TARGET@CORES[:AFTER,...]...

In graph mode a target starts once every target that it names after ':' has
ended, passed or failed, and while the cores of the running targets leave room
for its own. A failed target does not stop the rest, so one run lists every
miss. Each target's output goes to DIR/TARGET.log, and DIR/times.txt gets the
start, end and wall time of each, its processor time, the mean number of cores
that it kept busy and the peak memory of its largest process.
"""
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def parse_target(text):
    name, _, after = text.partition(":")
    name, _, cores = name.partition("@")
    if not name:
        sys.exit(f"run_checks.py: no target in '{text}'")
    try:
        cores = int(cores) if cores else 1
    except ValueError:
        sys.exit(f"run_checks.py: bad core count in '{text}'")
    return name, cores, [item for item in after.split(",") if item]


def run_in_order(targets, misses=()):
    passed = []
    failed = []
    for target in targets:
        start = time.time()
        print(f"check: make {target}", flush=True)
        result = subprocess.run(["make", "--no-print-directory", target])
        seconds = time.time() - start
        if target in misses:
            if result.returncode == 0:
                failed.append(target)
                print(f"check: {target} passed but is listed as a known miss; take it off the list", flush=True)
            else:
                print(f"check: {target} failed as listed, a known miss that is not counted", flush=True)
        elif result.returncode == 0:
            passed.append(target)
            print(f"check: {target} passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(target)
            print(f"check: {target} FAILED (exit {result.returncode}) after {seconds:.0f} s", flush=True)
    return passed, failed


def run_graph(specs, cores, logs):
    names = [name for name, _, _ in specs]
    if len(set(names)) != len(names):
        sys.exit("run_checks.py: a target is named twice")
    for name, need, after in specs:
        for item in after:
            if item not in names:
                sys.exit(f"run_checks.py: {name} waits for {item}, which is not in the run")
        if need > cores:
            sys.exit(f"run_checks.py: {name} needs {need} cores of {cores}")
    logs.mkdir(parents=True, exist_ok=True)
    times = open(logs / "times.txt", "w")
    times.write("target\tcores\tstart_s\tend_s\twall_s\tcpu_s\tmean_cores\tpeak_gb\tresult\n")
    began = time.time()
    waiting = list(specs)
    running = {}
    ended = {}
    while waiting or running:
        used = sum(job[1] for job in running.values())
        for spec in list(waiting):
            name, need, after = spec
            if all(item in ended for item in after) and used + need <= cores:
                log = open(logs / f"{name}.log", "w")
                process = subprocess.Popen(["make", "--no-print-directory", name], stdout=log,
                                           stderr=subprocess.STDOUT)
                running[name] = (process, need, time.time(), log)
                used += need
                waiting.remove(spec)
                print(f"check: make {name} started on {need} cores, {used} of {cores} in use", flush=True)
        if not running:
            stuck = ", ".join(name for name, _, _ in waiting)
            sys.exit(f"run_checks.py: nothing can start: {stuck}")
        time.sleep(2)
        for name, (process, need, start, log) in list(running.items()):
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid == 0:
                continue
            code = os.waitstatus_to_exitcode(status)
            process.returncode = code
            log.close()
            end = time.time()
            result = "passed" if code == 0 else f"FAILED (exit {code})"
            ended[name] = code
            del running[name]
            cpu = usage.ru_utime + usage.ru_stime
            mean = cpu / max(end - start, 1.0)
            peak = usage.ru_maxrss / 1024 / 1024
            times.write(f"{name}\t{need}\t{start - began:.0f}\t{end - began:.0f}\t{end - start:.0f}\t{cpu:.0f}\t"
                        f"{mean:.1f}\t{peak:.1f}\t{result}\n")
            times.flush()
            print(f"check: {name} {result} in {end - start:.0f} s, log {logs / (name + '.log')}", flush=True)
            if code != 0:
                tail = (logs / f"{name}.log").read_text(errors="replace").splitlines()[-15:]
                for line in tail:
                    print(f"  {name}: {line}", flush=True)
    total = time.time() - began
    times.write(f"all\t{cores}\t0\t{total:.0f}\t{total:.0f}\t-\t-\t-\t-\n")
    times.close()
    print(f"check: whole run took {total:.0f} s", flush=True)
    passed = [name for name in names if ended[name] == 0]
    failed = [name for name in names if ended[name] != 0]
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cores", type=int, help="run as a graph within this many cores")
    parser.add_argument("--logs", type=Path, help="folder of the graph's logs and times")
    parser.add_argument("--misses", nargs="*", default=[], help="targets known to fail, each reported and not counted")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()
    unknown = [name for name in args.misses if name not in args.targets]
    if unknown:
        sys.exit(f"run_checks.py: known misses not among the targets: {' '.join(unknown)}")
    if args.cores is None:
        passed, failed = run_in_order(args.targets, args.misses)
    else:
        if args.misses:
            sys.exit("run_checks.py: --misses is for a run in order")
        if args.logs is None:
            sys.exit("run_checks.py: --cores needs --logs")
        passed, failed = run_graph([parse_target(text) for text in args.targets], args.cores, args.logs)
    for target in failed:
        print(f"failed: {target}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
