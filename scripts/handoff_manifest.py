#!/usr/bin/env python3
"""Hand-off input check and manifest."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

VIEWS = {".gds": "gds", ".lef": "lef", ".v": "netlist", ".spef": "spef"}


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        digest, name = line.split("  ", 1)
        entries[name] = digest
    return entries


def check(args):
    missing = [name for name in args.inputs if not Path(name).is_file()]
    if missing:
        for name in missing:
            print(f"handoff: {args.name}: {name} is missing")
        sys.exit(f"handoff: build {args.name} first ({args.hint}); the hand-off builds no layout")
    print(f"handoff: {args.name}: {len(args.inputs)} inputs present")

    # Find views older than their database
    faults = []
    for name, reference in args.not_older:
        if os.stat(reference).st_mtime_ns > os.stat(name).st_mtime_ns:
            faults.append(f"{name} is older than {reference}")

    # Find layouts built from inputs that have changed since
    for stamp, prefix in args.stamp:
        for name, digest in read_stamp(stamp).items():
            if not name.startswith(prefix):
                continue
            if not Path(name).is_file():
                faults.append(f"{name}, recorded in {stamp}, is gone")
            elif sha256(name) != digest:
                faults.append(f"{name} has changed since {stamp} was written")

    notes = Path(args.notes)
    notes.unlink(missing_ok=True)
    if not faults:
        print(f"handoff: {args.name}: views and layouts agree")
        return
    for fault in faults:
        print(f"handoff: {args.name}: {fault}")
    if args.stale == "stop":
        sys.exit(f"handoff: rebuild {args.name} ({args.hint}), or give HANDOFF_STALE=note "
                 "to hand it off as it is, with these faults in the manifest")
    notes.write_text("".join(fault + "\n" for fault in faults))
    print(f"handoff: {args.name}: handed off as it is, with {plural(len(faults), 'fault')} noted")


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no git commit to record: {error}")
    changed = [line[3:] for line in status.stdout.splitlines()]
    return commit.stdout.strip(), changed


def describe(name, design, corners, modes):
    stem, suffix = os.path.splitext(name)
    if stem == design and suffix in VIEWS:
        view = {"view": VIEWS[suffix]}
        if suffix == ".spef":
            view["corners"] = [corner.upper() for corner in corners]
        return view
    tag = stem[len(design) + 1:] if stem.startswith(design + "_") else ""
    if suffix == ".lib" and tag in corners:
        return {"view": "liberty", "corner": tag.upper(), "mode": "func"}
    if suffix == ".sdc" and tag in modes:
        return {"view": "sdc", "mode": tag}
    return None


def expected_names(design, corners, modes):
    names = [design + suffix for suffix in VIEWS]
    names += [f"{design}_{corner}.lib" for corner in corners]
    names += [f"{design}_{mode}.sdc" for mode in modes]
    return sorted(names)


def write(args):
    root = Path(args.dir)
    commit, changed = git_state()
    print(f"handoff_manifest: commit {commit}{', tree dirty' if changed else ''}")

    # One extraction rule set serves every corner
    rules = Path(args.rc_rules)
    if not rules.is_file():
        fail(f"no extraction rules at {rules}")
    rule_sets = sorted(path.name for path in rules.parent.glob("*.rules"))
    if len(rule_sets) != 1:
        fail(f"the kit has the extraction rule sets {rule_sets}: hand off one SPEF for each corner")

    sources = {}
    for name, source in args.copy:
        sources[name] = source
    same = dict(args.same)

    manifest = {
        "design": "gemlik_vms",
        "commit": commit,
        "dirty": bool(changed),
        "changed": changed,
        "corners": [corner.upper() for corner in args.corners],
        "modes": args.modes,
        "parasitics": {
            "rules": rules.name,
            "sha256": sha256(rules),
            "note": "The kit has one extraction rule set, so each level has one SPEF. It serves the "
                    + ", ".join(corner.upper() for corner in args.corners)
                    + " corners alike, and no file is repeated under a corner's name.",
        },
        "liberty": "Each Liberty model is written from the functional SDC without set_driving_cell, "
                   "in a session with its corner alone loaded.",
        "sdc": "Each SDC is the committed one as read on the routed level at SS with propagated clocks. "
               "Port delays count from the register clock pin nearest the mean clock arrival.",
        "stale": [],
        "revisions": {},
    }

    faults = []
    hashes = {}
    count = 0
    size = 0
    for level, design, stamp in args.level:
        revision, level_name = level.split("/")
        folder = root / level
        recorded = read_stamp(stamp) if Path(stamp).is_file() else None
        if recorded is None:
            faults.append(f"{level}: no input stamp {stamp}")
            recorded = {}
        entry = {"design": design}
        if level in same:
            entry["same_as"] = same[level].split("/")[0]
            entry["note"] = (f"Revision {revision[-1].upper()} does not change {design}, so these are the views "
                             f"of revision {entry['same_as'][-1].upper()}.")
        entry["inputs"] = [{"path": name, "sha256": digest} for name, digest in sorted(recorded.items())]
        stale = Path(stamp).with_suffix(".stale")
        if stale.is_file():
            entry["stale"] = stale.read_text().splitlines()
            manifest["stale"].append(level)
            print(f"handoff_manifest: {level} is handed off with {plural(len(entry['stale']), 'fault')} noted")

        present = sorted(path.name for path in folder.iterdir()) if folder.is_dir() else []
        wanted = expected_names(design, args.corners, args.modes)
        for name in sorted(set(wanted) - set(present)):
            faults.append(f"missing {level}/{name}")
        for name in sorted(set(present) - set(wanted)):
            faults.append(f"unexpected {level}/{name}")

        files = []
        for name in sorted(set(wanted) & set(present)):
            path = folder / name
            record = {"name": name, **describe(name, design, args.corners, args.modes)}
            record["bytes"] = path.stat().st_size
            record["sha256"] = sha256(path)
            hashes[f"{level}/{name}"] = record["sha256"]
            source = sources.get(f"{level}/{name}")
            if source is not None:
                record["source"] = source
                if source not in recorded:
                    faults.append(f"{level}/{name}: {source} is not in {stamp}")
                elif recorded[source] != record["sha256"]:
                    faults.append(f"{level}/{name} differs from {source} as stamped")
            elif level not in same:
                record["source"] = "written by the hand-off"
            if level in same:
                twin = f"{same[level]}/{name}"
                record["source"] = twin
                if hashes.get(twin) != record["sha256"]:
                    faults.append(f"{level}/{name} differs from {twin}")
            files.append(record)
            count += 1
            size += record["bytes"]
        entry["files"] = files
        manifest["revisions"].setdefault(revision, {})[level_name] = entry
        print(f"handoff_manifest: {level}, {len(files)} files, {sum(f['bytes'] for f in files) / 1e6:.1f} MB")

    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}")
        fail(f"{plural(len(faults), 'fault')}, no manifest written")
    manifest["files"] = count
    manifest["bytes"] = size
    Path(args.out).write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff_manifest: {count} files, {size / 1e6:.1f} MB, in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="stop on a missing or stale input of one level")
    checker.add_argument("--name", required=True, help="revision and level, such as reva/lane")
    checker.add_argument("--hint", required=True, help="the make targets that build the inputs")
    checker.add_argument("--inputs", nargs="+", required=True)
    checker.add_argument("--not-older", nargs=2, action="append", default=[], metavar=("FILE", "DATABASE"))
    checker.add_argument("--stamp", nargs=2, action="append", default=[], metavar=("STAMP", "PREFIX"),
                         help="a flow stamp whose entries under PREFIX must still hold")
    checker.add_argument("--stale", choices=["stop", "note"], default="stop")
    checker.add_argument("--notes", required=True, help="where the faults go with --stale note")

    writer = commands.add_parser("write", help="write the manifest of a hand-off folder")
    writer.add_argument("--dir", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--corners", nargs="+", required=True)
    writer.add_argument("--modes", nargs="+", required=True)
    writer.add_argument("--rc-rules", required=True)
    writer.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DESIGN", "STAMP"))
    writer.add_argument("--copy", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"))
    writer.add_argument("--same", nargs=2, action="append", default=[], metavar=("LEVEL", "LEVEL"))

    args = parser.parse_args()
    check(args) if args.command == "check" else write(args)


if __name__ == "__main__":
    main()
