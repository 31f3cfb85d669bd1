#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import json
import os
import re
import sys

DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


# Read each rail's drop in percent from a sign-off report
def rail_drops(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} is not read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} has no ir result")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: unparsed item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        fail(f"{path} gives no drop of any rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add each partition's IR drop to the top's, rail by rail")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", nargs="+", required=True, help="NAME=REPORT of each partition")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    args = parser.parse_args()

    # Read the drops
    top = rail_drops(args.top)
    print(f"ir: top {', '.join(f'{rail} {drop:.3f}%' for rail, drop in sorted(top.items()))}")
    failures = []
    for entry in args.partition:
        name, _, path = entry.partition("=")
        drops = rail_drops(path)
        print(f"ir: {name} {', '.join(f'{rail} {drop:.3f}%' for rail, drop in sorted(drops.items()))}")

        # Add the top's drop at the partition's pins, taken as the top's worst
        for rail in sorted(set(top) | set(drops)):
            if rail not in top or rail not in drops:
                failures.append(f"rail {rail} is missing from the top or {name}")
                continue
            total = top[rail] + drops[rail]
            print(f"ir: {name} {rail} {drops[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
                  f"(at most {args.limit_pct:g}%)")
            if total > args.limit_pct:
                failures.append(f"{name} {rail} sums to {total:.3f}%")

    if failures:
        fail(", ".join(failures))
    print(f"ir: PASS {len(args.partition)} partitions under the top")


if __name__ == "__main__":
    main()
