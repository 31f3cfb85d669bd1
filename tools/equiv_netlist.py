#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equiv_netlist.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Drop the ports from the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equiv_netlist.py: {source} lacks some of {' '.join(ports)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn their declarations into wires
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_netlist.py: no output declaration of {port} in {source}")

    open(target, "w").write(text)
    print(f"equiv_netlist: {target} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
