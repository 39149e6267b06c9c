#!/usr/bin/env python3
"""Rewrite the source paths in a Yosys netlist from a copy of the repository to the repository."""

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path, help="the copy's root, whose RTL Yosys read")
    parser.add_argument("--flow-home", type=Path, required=True, help="the folder Yosys ran in")
    args = parser.parse_args()

    # Yosys names each file relative to its working folder, after links are resolved
    home = args.flow_home.resolve()
    old = os.path.relpath((ROOT / args.copy).resolve(), home) + "/"
    new = os.path.relpath(ROOT.resolve(), home) + "/"

    text = args.netlist.read_text()
    count = text.count(old)
    if count == 0:
        print(f"src paths: {args.netlist} names no file under {old}", file=sys.stderr)
        return 1
    args.netlist.write_text(text.replace(old, new))
    print(f"src paths: {count} paths under {old} now under {new} in {args.netlist.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
