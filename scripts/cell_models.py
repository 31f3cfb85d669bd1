#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import os
import re
import subprocess
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
OUTPUT = re.compile(r"\boutput\s+(?:(?:logic|wire|reg|signed)\s+)*(?:\[[^\]]*\]\s*)?"
                    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed"}


def fail(message):
    print(f"models: FAIL {message}")
    sys.exit(1)


# Read each module's output pins from a model file
def model_outputs(path):
    with open(path) as source:
        text = source.read()
    outputs = {}
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for chunk in text.split("endmodule")[:-1]:
        match = MODULE.search(chunk)
        if not match:
            continue

        # read output declarations in the header or the body
        names = set()
        for declaration in OUTPUT.findall(chunk):
            names.update(name.strip() for name in declaration.split(","))
        names -= KEYWORDS
        outputs[match.group(1)] = names
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit's cells from their Liberty views")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()

    # Read every view and write its functions
    for path in args.liberty:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.liberty)
    partial = args.out + ".partial"
    print(f"models: reading {len(args.liberty)} Liberty files")
    result = subprocess.run([args.yosys, "-q", "-p", f"{commands} write_verilog -noattr {partial}"],
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        fail(f"yosys exited {result.returncode}: {result.stderr.strip()[-400:]}")

    # Check that the sequential cells came out with state
    outputs = model_outputs(partial)
    for cell in ("SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"):
        if cell not in outputs:
            fail(f"{cell} has no model")
    os.replace(partial, args.out)
    print(f"models: {len(outputs)} cells in {args.out}")
    print("models: PASS")


if __name__ == "__main__":
    main()
