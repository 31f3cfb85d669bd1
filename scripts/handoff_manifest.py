#!/usr/bin/env python3
"""Hand-off manifest."""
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


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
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
    if args.flat and len({level.split("/")[0] for level, _, _ in args.level}) != 1:
        fail("--flat takes the levels of one revision")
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
        shown = level_name if args.flat else level
        folder = root / shown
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
            faults.append(f"missing {shown}/{name}")
        for name in sorted(set(present) - set(wanted)):
            faults.append(f"unexpected {shown}/{name}")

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
                    faults.append(f"{shown}/{name}: {source} is not in {stamp}")
                elif recorded[source] != record["sha256"]:
                    faults.append(f"{shown}/{name} differs from {source} as stamped")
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
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--rc-rules", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DESIGN", "STAMP"))
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("FILE", "SOURCE"))
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("LEVEL", "LEVEL"))
    parser.add_argument("--flat", action="store_true", help="the levels of one revision straight in --dir")
    write(parser.parse_args())


if __name__ == "__main__":
    main()
