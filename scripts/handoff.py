#!/usr/bin/env python3
"""Hand-off of the routed revisions."""
import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("lane", "voxel", "top")
PARTITIONS = ("lane", "voxel")
SDC_SCRIPT = "flow/handoff/sdc.tcl"
VIEWS_SCRIPT = "flow/handoff/top_views.tcl"


output_lock = threading.Lock()


def say(message):
    with output_lock:
        print(f"handoff: {message}", flush=True)


def stop(message):
    sys.exit(f"handoff: {message}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


# Content digests, read once a run for each file state
digests = {}


def sha256(path):
    status = os.stat(path)
    key = (os.path.realpath(path), status.st_size, status.st_mtime_ns, status.st_ino)
    if key not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[key] = digest.hexdigest()
    return digests[key]


def read_stamp(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        digest, name = line.split("  ", 1)
        entries[name] = digest
    return entries


def stamp_text(names):
    return "".join(f"{sha256(name)}  {name}\n" for name in sorted(set(names)))


class Level:
    def __init__(self, revision, level, routed, gds, timed, stamps, hint):
        self.revision = revision
        self.level = level
        self.design = "gemlik_vms" if level == "top" else f"gemlik_{level}"
        self.same = routed[len("same:"):] if routed and routed.startswith("same:") else None
        self.routed = None if self.same else routed
        self.gds = gds or (f"{routed}/final.gds" if self.routed else None)
        self.timed = timed.split(",") if timed else []
        self.stamps = stamps.split(",") if stamps else []
        self.hint = hint
        self.partition_views = {}
        self.partitions = []
        self.constraints = {}

    @property
    def name(self):
        return f"{self.revision}/{self.level}"

    def copies(self, corners):
        files = [(f"{self.design}.gds", self.gds)]
        files += [(f"{self.design}{suffix}", f"{self.routed}/final{suffix}") for suffix in (".v", ".spef")]
        if self.level != "top":
            views = f"{self.routed}/views/{self.design}"
            files.append((f"{self.design}.lef", f"{views}.lef"))
            files += [(f"{self.design}_{corner}.lib", f"{views}_{corner}.lib") for corner in corners]
        return files

    def sdc(self, mode):
        return self.constraints.get(mode, f"constraints/{self.design}_{mode}.sdc")

    def partition_libs(self, corner):
        return [f"{folder}/views/gemlik_{level}_{corner}.lib" for level, folder in self.partition_views.items()]

    def macro_libs(self, extra):
        return extra.get(self.level, []) + (self.partition_libs("ss") if self.level == "top" else [])


def read_table(path):
    table = []
    constraints = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if text.split()[0] == "sdc":
            fields = text.split()
            if len(fields) != 5:
                stop(f"{path}:{number}: an sdc line names a revision, a level, a mode and a file")
            constraints.append((number, *fields[1:]))
            continue
        fields = text.split(None, 6)
        if len(fields) != 7:
            stop(f"{path}:{number}: {len(fields)} columns where 7 are needed")
        fields = [None if field == "-" else field for field in fields]
        if fields[1] not in LEVELS:
            stop(f"{path}:{number}: no level {fields[1]}")
        table.append(Level(*fields))

    # Check the table as a whole
    levels = {entry.name: entry for entry in table}
    if len(levels) != len(table):
        stop(f"{path}: a revision lists a level twice")
    for revision in dict.fromkeys(entry.revision for entry in table):
        for level in LEVELS:
            if f"{revision}/{level}" not in levels:
                stop(f"{path}: revision {revision} has no {level} line")
    folders = {entry.routed: entry for entry in table if entry.routed and entry.level in PARTITIONS}
    for entry in table:
        if entry.same:
            twin = levels.get(f"{entry.same}/{entry.level}")
            if twin is None or twin is entry:
                stop(f"{path}: {entry.name} is the same as no other level")
            if entry.timed or entry.stamps:
                stop(f"{path}: {entry.name} is taken unchanged and lists no views or stamps of its own")
            continue
        if (entry.level == "top") != bool(entry.timed):
            stop(f"{path}: {entry.name}: only a top is timed with partition views")
        for folder in entry.timed:
            if folder not in folders:
                stop(f"{path}: {entry.name} is timed with {folder}, the routed folder of no partition")
            entry.partition_views[folders[folder].level] = folder
            entry.partitions.append(folders[folder])
        if entry.timed and sorted(entry.partition_views) != sorted(PARTITIONS):
            stop(f"{path}: {entry.name} must be timed with one lane and one voxel folder")

    # Constraints named in the table
    # A revision that names constraints names them for each level that it lays out,
    # so that no level falls back to the released files unnoticed.
    for number, revision, level, mode, sdc in constraints:
        entry = levels.get(f"{revision}/{level}")
        if entry is None or entry.same:
            stop(f"{path}:{number}: {revision}/{level} is not a level laid out in that revision")
        if mode in entry.constraints:
            stop(f"{path}:{number}: {revision}/{level} names its {mode} constraints twice")
        entry.constraints[mode] = sdc
    named = {entry.revision for entry in table if entry.constraints}
    for entry in table:
        if entry.revision in named and not entry.same and not entry.constraints:
            stop(f"{path}: {entry.name} names no constraints, where other levels of {entry.revision} do")
    return table, levels


def select(table, revisions, modes, flat):
    known = list(dict.fromkeys(entry.revision for entry in table))
    for revision in revisions:
        if revision not in known:
            stop(f"no revision {revision} in the table, which has {', '.join(known)}")
    chosen = [entry for entry in table if entry.revision in revisions]
    for entry in chosen:
        if entry.same and entry.same not in revisions:
            stop(f"{entry.name} is taken from revision {entry.same}, so hand off {entry.same} as well")
        if entry.constraints and sorted(entry.constraints) != sorted(modes):
            stop(f"{entry.name} names the constraints of {', '.join(sorted(entry.constraints))}, "
                 f"and the hand-off has the modes {', '.join(modes)}")
    if flat and len(revisions) != 1:
        stop("levels lie straight in the hand-off folder only for one revision")
    return chosen


def home(args, revision, level):
    return Path(args.dir) / level if args.flat else Path(args.dir) / revision / level


def owner(levels, entry):
    while entry.same:
        entry = levels[f"{entry.same}/{entry.level}"]
    return entry


# Inputs of a level, read through its stamp alone
def level_inputs(entry, args):
    names = [f"{entry.routed}/final.odb"] + [source for _, source in entry.copies(args.corners)]
    if entry.level == "top":
        for corner in args.corners:
            names += entry.partition_libs(corner)
    names += [entry.sdc(mode) for mode in args.modes]
    names += [f"flow/{entry.level}/setup.tcl", SDC_SCRIPT] + ([VIEWS_SCRIPT] if entry.level == "top" else [])
    names += args.scripts + entry.macro_libs(args.macro_libs)
    return list(dict.fromkeys(names))


# Records of other levels in the flow's stamps
# Entries in the stamp's own folder and outside the build folder are left out:
# they are the level's own netlist and the sources, whose later edits do not
# change what the layout was built on.
def agreement(entry, build):
    faults = []
    prefix = Path(build).parts
    for stamp in entry.stamps:
        home = Path(stamp).parent
        for name, digest in read_stamp(stamp).items():
            path = Path(name)
            if path.parts[:len(prefix)] != prefix or home in path.parents:
                continue
            if not path.is_file():
                faults.append(f"{name}, recorded in {stamp}, is gone")
            elif sha256(name) != digest:
                faults.append(f"{name} has changed since {stamp} was written")
    return faults


# Views and GDS written before the layouts they are taken from
# No flow stamp records the routed database that a partition's views were written
# from, or the partition GDS that a top's GDS was merged with, so the file dates are
# the only record. A rerouted level whose views were not written again shows here.
def order(entry, corners):
    faults = []
    database = f"{entry.routed}/final.odb"
    pairs = [(name, database) for _, name in entry.copies(corners) if not name.endswith((".v", ".spef"))]
    pairs += [(entry.gds, partition.gds) for partition in entry.partitions]
    for name, source in pairs:
        absent = [path for path in (name, source) if not Path(path).is_file()]
        if absent:
            faults.append(f"{absent[0]} is missing, so the order of {name} and {source} is unknown")
        elif os.stat(name).st_mtime_ns < os.stat(source).st_mtime_ns:
            faults.append(f"{name} is older than {source}")
    return faults


def hint_text(levels):
    grouped = {}
    for name, hint in levels.items():
        grouped.setdefault(hint, []).append(name)
    return "; ".join(f"{' and '.join(names)} ({hint})" for hint, names in grouped.items())


def check(args, chosen):
    own = [entry for entry in chosen if not entry.same]

    # Stop on missing inputs before any work
    missing = {}
    for entry in own:
        names = level_inputs(entry, args) + entry.stamps
        absent = [name for name in names if not Path(name).is_file()]
        for name in absent:
            say(f"{entry.name}: {name} is missing")
        if absent:
            missing[entry.name] = entry.hint
        else:
            say(f"{entry.name}: {plural(len(names), 'input')} present")
    if missing:
        stop(f"build {hint_text(missing)} first; the hand-off lays out no level")

    # Compare the flow's records with the files as they are
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stale = {}
    for entry in own:
        faults = agreement(entry, args.build) + order(entry, args.corners)
        notes = work / f"{entry.revision}_{entry.level}.stale"
        notes.unlink(missing_ok=True)
        if not faults:
            say(f"{entry.name}: views and layouts agree" if entry.stamps
                else f"{entry.name}: views no older than the layout, no flow stamp to compare")
            continue
        for fault in faults:
            say(f"{entry.name}: {fault}")
        stale[entry.name] = entry.hint
        if args.stale == "note":
            notes.write_text("".join(fault + "\n" for fault in faults))
            say(f"{entry.name}: handed off as it is, with {plural(len(faults), 'fault')} noted")
    if stale and args.stale == "stop":
        stop(f"rebuild {hint_text(stale)}, or hand off as it is with --stale note (HANDOFF_STALE=note), "
             "with these faults in the manifest")
    return stale


def place(source, target):
    target = Path(target)
    if target.is_file() and sha256(target) == sha256(source):
        return False
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".partial")
    shutil.copyfile(source, partial)
    os.replace(partial, target)
    say(f"copied {source} to {target}")
    return True


class Session:
    def __init__(self, name, script, folder, env, inputs, outputs, log):
        self.name = name
        self.script = script
        self.folder = Path(folder)
        self.env = env
        self.inputs = list(dict.fromkeys([script] + inputs))
        self.outputs = [str(output) for output in outputs]
        self.log = Path(log)
        self.placed = []

    def record(self, command):
        return {"command": command + [self.script], "environment": self.env,
                "inputs": {name: sha256(name) for name in sorted(self.inputs)}}

    def up_to_date(self, command):
        path = self.folder / "stage.json"
        if not path.is_file():
            return False
        recorded = json.loads(path.read_text())
        if {key: recorded.get(key) for key in ("command", "environment", "inputs")} != self.record(command):
            return False
        outputs = recorded.get("outputs", {})
        return sorted(outputs) == sorted(self.outputs) and all(
            Path(name).is_file() and sha256(name) == digest for name, digest in outputs.items())

    def run(self, command):
        record = self.record(command)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.log.parent.mkdir(parents=True, exist_ok=True)
        (self.folder / "stage.json").unlink(missing_ok=True)
        for name in self.outputs:
            Path(name).unlink(missing_ok=True)
        say(f"{self.name}: session started, log in {self.log}")
        start = time.monotonic()
        with open(self.log, "w") as stream:
            result = subprocess.run(command + [self.script], env={**os.environ, **self.env},
                                    stdout=stream, stderr=subprocess.STDOUT)
        elapsed = time.monotonic() - start
        partial = [name for name in self.outputs if Path(name + ".partial").is_file()]
        if result.returncode == 0:
            for name in partial:
                os.replace(name + ".partial", name)
        lost = [name for name in self.outputs if not Path(name).is_file()]
        if result.returncode != 0 or lost:
            tail = self.log.read_text(errors="replace").splitlines()[-15:]
            with output_lock:
                print("".join(f"  {line}\n" for line in tail), end="", flush=True)
            reason = f"exit {result.returncode}" if result.returncode else f"no {', '.join(lost)}"
            return f"{self.name}: session failed after {elapsed:.0f} s ({reason}), see {self.log}"
        record["outputs"] = {name: sha256(name) for name in self.outputs}
        (self.folder / "stage.json").write_text(json.dumps(record, indent=1) + "\n")
        say(f"{self.name}: session done in {elapsed:.0f} s")
        return None


def sessions_of(entry, args):
    work = Path(args.work)
    common = {"PLATFORM_DIR": args.platform, "FLOW_THREADS": str(args.threads)}
    setup = f"flow/{entry.level}/setup.tcl"
    sessions = []

    # Top views, one corner a session, the LEF from the slow one
    if entry.level == "top":
        for corner in args.corners:
            name = f"{entry.revision}_top_{corner}"
            folder = work / name
            outputs = [folder / f"views/{entry.design}_{corner}.lib"]
            if corner == "ss":
                outputs.append(folder / f"views/{entry.design}.lef")
            env = {**common, "HANDOFF_CORNER": corner.upper(), "HANDOFF_DB": f"{entry.routed}/final.odb",
                   "HANDOFF_MACRO_LIBS": " ".join(entry.partition_libs(corner)), "HANDOFF_STAGE_DIR": str(folder),
                   "TOP_NETLIST": f"{entry.routed}/final.v", "TOP_SDC": entry.sdc("func")}
            session = Session(f"{entry.name} {corner.upper()} views", VIEWS_SCRIPT, folder, env,
                              [env["HANDOFF_DB"], env["TOP_NETLIST"], env["TOP_SDC"], setup]
                              + entry.partition_libs(corner) + args.scripts,
                              outputs, work / "logs" / f"{name}.log")
            session.placed = [(str(output), home(args, entry.revision, entry.level) / output.name)
                              for output in outputs]
            sessions.append(session)

    # Constraints of each mode as read on the routed level
    level_env = entry.level.upper()
    for mode in args.modes:
        name = f"{entry.revision}_{entry.level}_{mode}"
        folder = work / name
        output = folder / f"{entry.design}_{mode}.sdc"
        macro_libs = entry.macro_libs(args.macro_libs)
        env = {**common, "HANDOFF_LEVEL": entry.level, "HANDOFF_DB": f"{entry.routed}/final.odb",
               "HANDOFF_SPEF": f"{entry.routed}/final.spef", "HANDOFF_MACRO_LIBS": " ".join(macro_libs),
               f"{level_env}_NETLIST": f"{entry.routed}/final.v",
               f"{level_env}_SDC": entry.sdc(mode), "HANDOFF_OUT": f"{output}.partial"}
        session = Session(f"{entry.name} {mode} SDC", SDC_SCRIPT, folder, env,
                          [env["HANDOFF_DB"], env["HANDOFF_SPEF"], env[f"{level_env}_NETLIST"],
                           env[f"{level_env}_SDC"], setup] + macro_libs + args.scripts,
                          [output], work / "logs" / f"{name}.log")
        session.placed = [(str(output), home(args, entry.revision, entry.level) / output.name)]
        sessions.append(session)
    return sessions


def expected_names(entry, args):
    names = [f"{entry.design}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
    names += [f"{entry.design}_{corner}.lib" for corner in args.corners]
    names += [f"{entry.design}_{mode}.sdc" for mode in args.modes]
    return names


# Clock periods of the written constraints
def clock_periods(path):
    periods = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words and "-period" in words:
            periods[words[words.index("-name") + 1]] = words[words.index("-period") + 1]
    return periods


def check_periods(args, chosen):
    faults = []
    for mode, clock, period in args.period:
        for entry in chosen:
            path = home(args, entry.revision, entry.level) / f"{entry.design}_{mode}.sdc"
            if not path.is_file():
                faults.append(f"{path} is missing")
                continue
            found = clock_periods(path).get(clock)
            if found is None:
                faults.append(f"{path} creates no clock {clock}")
            elif not found.replace(".", "", 1).isdigit():
                faults.append(f"{path} gives {clock} the period {found}, which is not a number")
            elif float(found) != float(period):
                faults.append(f"{path} gives {clock} a period of {found}, not {period}")
    for fault in faults:
        say(fault)
    if faults:
        stop(f"{plural(len(faults), 'clock period')} wrong, no manifest written")
    for mode, clock, period in args.period:
        say(f"{mode} constraints of every level give {clock} a period of {period}")


def write_manifest(args, levels, chosen, folder):
    check_periods(args, chosen)
    work = Path(args.work)
    command = [sys.executable, str(Path(__file__).with_name("handoff_manifest.py")), "--dir", str(folder),
               "--corners", *args.corners, "--modes", *args.modes, "--rc-rules", f"{args.platform}/rcx_patterns.rules"]
    if args.flat:
        command.append("--flat")
    for entry in chosen:
        source = owner(levels, entry)
        command += ["--level", entry.name, entry.design, str(work / f"{source.revision}_{source.level}.stamp")]
        if entry.same:
            command += ["--same", entry.name, f"{entry.same}/{entry.level}"]
            continue
        for name, path in entry.copies(args.corners):
            command += ["--copy", f"{entry.name}/{name}", path]

    # Keep the manifest's date when its content has not changed
    out = Path(folder) / "MANIFEST.json"
    partial = out.with_name(out.name + ".partial")
    partial.unlink(missing_ok=True)
    if subprocess.run(command + ["--out", str(partial)]).returncode != 0:
        partial.unlink(missing_ok=True)
        stop(f"no manifest for {folder}")
    if out.is_file() and out.read_bytes() == partial.read_bytes():
        partial.unlink()
        say(f"{out} unchanged")
    else:
        os.replace(partial, out)
        say(f"{out} written")


def run(args, levels, chosen):
    start = time.monotonic()
    check(args, chosen)
    work = Path(args.work)
    own = [entry for entry in chosen if not entry.same]

    # Stamp the inputs of each level
    for entry in own:
        stamp = work / f"{entry.revision}_{entry.level}.stamp"
        text = stamp_text(level_inputs(entry, args))
        if stamp.is_file() and stamp.read_text() == text:
            continue
        stamp.write_text(text)
        say(f"{entry.name}: inputs changed, {stamp} written")

    # Copy the views that the flow writes
    copied = 0
    kept = 0
    for entry in own:
        for name, source in entry.copies(args.corners):
            if place(source, home(args, entry.revision, entry.level) / name):
                copied += 1
            else:
                kept += 1

    # Run the sessions whose inputs have changed
    sessions = [session for entry in own for session in sessions_of(entry, args)]
    command = shlex.split(args.session)
    pending = [session for session in sessions if not session.up_to_date(command)]
    pending.sort(key=lambda session: session.script != VIEWS_SCRIPT)
    for session in sessions:
        if session not in pending:
            say(f"{session.name}: up to date")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        failures = [failure for failure in pool.map(lambda session: session.run(command), pending) if failure]
    for failure in failures:
        say(failure)
    if failures:
        stop(f"{plural(len(failures), 'session')} failed, no manifest written")
    for session in sessions:
        for source, target in session.placed:
            if place(source, target):
                copied += 1
            else:
                kept += 1

    # Copy the levels taken unchanged from another revision
    for entry in chosen:
        if not entry.same:
            continue
        for name in expected_names(entry, args):
            if place(home(args, entry.same, entry.level) / name, home(args, entry.revision, entry.level) / name):
                copied += 1
            else:
                kept += 1

    say(f"{plural(len(pending), 'session')} run, {len(sessions) - len(pending)} up to date; "
        f"{plural(copied, 'file')} copied, {kept} up to date")
    write_manifest(args, levels, chosen, Path(args.dir))
    say(f"{', '.join(dict.fromkeys(entry.revision for entry in chosen))} handed off to {args.dir} "
        f"in {time.monotonic() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["run", "check", "manifest"],
                        help="the whole hand-off, the input checks alone, or the manifest of --dir alone")
    parser.add_argument("--table", required=True)
    parser.add_argument("--revisions", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="stamps, session folders and logs")
    parser.add_argument("--dir", help="the hand-off folder")
    parser.add_argument("--build", default="build", help="the build folder, whose files the flow stamps record")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--scripts", nargs="+", default=[], help="scripts that every session sources")
    parser.add_argument("--macro-lib", nargs=2, action="append", default=[], metavar=("LEVEL", "LIB"),
                        help="a macro's Liberty view that a level is timed with")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session", help="the command that runs a session script")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--stale", choices=["stop", "note"], default="stop")
    parser.add_argument("--flat", action="store_true", help="the levels of one revision straight in --dir")
    parser.add_argument("--period", nargs=3, action="append", default=[], metavar=("MODE", "CLOCK", "PERIOD"),
                        help="a clock period that every written SDC of the mode must give, in its time unit")
    args = parser.parse_args()
    args.macro_libs = {}
    for level, lib in args.macro_lib:
        args.macro_libs.setdefault(level, []).append(lib)
    if args.command != "check" and not args.dir:
        parser.error(f"{args.command} needs --dir")
    if args.command == "run" and not args.session:
        parser.error("run needs --session")

    table, levels = read_table(args.table)
    chosen = select(table, args.revisions, args.modes, args.flat)
    if args.command == "check":
        stale = check(args, chosen)
        if stale:
            say(f"{', '.join(args.revisions)}: every input present, {', '.join(stale)} with faults noted")
        else:
            say(f"{', '.join(args.revisions)}: every input present and in agreement")
    elif args.command == "manifest":
        write_manifest(args, levels, chosen, Path(args.dir))
    else:
        run(args, levels, chosen)


if __name__ == "__main__":
    main()
