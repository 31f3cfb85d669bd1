#!/usr/bin/env python3
"""Run make targets in order and close with a pass and fail count."""
import subprocess
import sys
import time


def main():
    targets = sys.argv[1:]
    if not targets:
        sys.exit("usage: run_checks.py TARGET...")
    passed = []
    failed = []
    for target in targets:
        start = time.time()
        print(f"check: make {target}", flush=True)
        result = subprocess.run(["make", "--no-print-directory", target])
        seconds = time.time() - start
        if result.returncode == 0:
            passed.append(target)
            print(f"check: {target} passed in {seconds:.0f} s", flush=True)
        else:
            failed.append(target)
            print(f"check: {target} FAILED (exit {result.returncode}) after {seconds:.0f} s", flush=True)
    for target in failed:
        print(f"failed: {target}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
