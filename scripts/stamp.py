#!/usr/bin/env python3
"""Content stamp for make: rewrite OUT only when the inputs' content changes."""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py OUT FILE...")
    out = Path(sys.argv[1])
    lines = []
    for name in sorted(sys.argv[2:]):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)
    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"stamp: {out} changed")


if __name__ == "__main__":
    main()
