#!/usr/bin/env python3
"""Hash every input of a sign-off configuration.

    signoff_inputs.py write MANIFEST CONFIG...    hash the inputs of each configuration
    signoff_inputs.py check MANIFEST CONFIG...    fail where an input differs from the manifest

The inputs are the configuration and its includes, every file that it names (netlists,
DEF, GDS, views, constraints, fault patches, frozen and rebuilt files), the design
description with its RTL, bench files and data folders, the configuration's own rows
of signoff/pending and runs/signoff.csv, and the sign-off command's version. A GDS is
hashed with the dates of its library and structure headers cleared, since a rebuilt
layout differs only there. Documents (.rst, .md) are left out: the description names
the plan as its specification, but no script or log of a sign-off run reads it.
"""
import glob
import hashlib
import json
import struct
import subprocess
import sys
import tomllib
from pathlib import Path

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05


def fail(message):
    print(f"inputs: FAIL {message}")
    sys.exit(1)


# Hash a GDS stream with its header dates cleared
def gds_digest(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            fail(f"{path}: record of {length} bytes at offset {offset}")
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 28:
                fail(f"{path}: header record of {length} bytes at offset {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == 0x04:
            break
    return hashlib.sha256(bytes(data)).hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def load_config(path, seen):
    if path in seen:
        return {}
    seen.append(path)
    config = tomllib.loads(Path(path).read_text())
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        load_config(include, seen)
    return config


# Collect every string that names a file or folder of the project
def named_paths(value, variables, found):
    if isinstance(value, dict):
        for item in value.values():
            named_paths(item, variables, found)
    elif isinstance(value, list):
        for item in value:
            named_paths(item, variables, found)
    elif isinstance(value, str):
        for name, setting in variables.items():
            value = value.replace(f"${name}", setting)
        if "/" in value and " " not in value and Path(value.split("/")[0]).is_dir():
            found.add(value)


def expand(paths):
    files = set()
    for pattern in paths:
        matches = glob.glob(pattern)
        if not matches:
            fail(f"named file {pattern} is missing")
        for match in matches:
            if Path(match).is_dir():
                files.update(str(item) for item in Path(match).rglob("*") if item.is_file())
            else:
                files.add(match)
    return files


def level_rows(path, name):
    rows = [line for line in Path(path).read_text().splitlines()
            if line.split(",")[0] == name or line.split()[:1] and line.split()[0].split(":")[0] == name]
    return hashlib.sha256("\n".join(rows).encode()).hexdigest()


def inputs(config_path, version):
    seen = []
    config = load_config(config_path, seen)
    name = config.get("name", Path(config_path).stem)
    variables = config.get("vars", {})
    paths = set(seen)
    named_paths(config, variables, paths)
    design = config.get("design")
    if design:
        description = json.loads(Path(design).read_text())
        named_paths(description, {}, paths)
    paths = {path for path in paths
             if not path.startswith("build/signoff/") and not path.endswith((".rst", ".md"))}
    digests = {path: file_digest(path) for path in sorted(expand(paths))}
    digests["signoff/pending rows"] = level_rows("signoff/pending", name)
    digests["runs/signoff.csv rows"] = level_rows("runs/signoff.csv", name)
    digests["signoff version"] = hashlib.sha256(version.encode()).hexdigest()
    return name, digests


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, manifest, configs = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=True).stdout.strip()
    if not version:
        fail("the sign-off command gave no version")

    lines = []
    for config in configs:
        name, digests = inputs(config, version)
        print(f"inputs: {name}: {len(digests)} inputs of {config}", flush=True)
        lines += [f"{name}\t{digest}\t{path}" for path, digest in digests.items()]

    if action == "write":
        header = ("# Inputs of the released sign-off runs, one line an input: run, SHA-256, path\n"
                  "# Generated by scripts/signoff_inputs.py write; do not edit\n")
        manifest.write_text(header + "\n".join(lines) + "\n")
        print(f"inputs: wrote {len(lines)} lines to {manifest}")
        return

    if not manifest.exists():
        fail(f"{manifest} is missing")
    recorded = [line for line in manifest.read_text().splitlines() if line and not line.startswith("#")]
    names = {line.split("\t")[0] for line in lines}
    recorded = [line for line in recorded if line.split("\t")[0] in names]
    changed = sorted(set(lines) ^ set(recorded))
    if not recorded:
        fail(f"{manifest} holds none of {', '.join(sorted(names))}")
    for line in changed:
        side = "now" if line in lines else "recorded"
        print(f"inputs: differs ({side}) {line}")
    if changed:
        fail(f"{len(changed)} lines differ from {manifest}")
    print(f"inputs: {len(lines)} inputs of {len(names)} runs as recorded in {manifest}")


if __name__ == "__main__":
    main()
