#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # functional models of every cell that has a Liberty function
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "cells.v")
        commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in args.lib)
        commands += f"write_verilog -noattr {raw}"
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(raw):
            print(result.stdout[-2000:], result.stderr[-2000:])
            print("cell models: yosys failed")
            return 1
        text = open(raw).read()

    # physical cells (taps, fill, decap) have no signal pins and become empty modules
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    lef = Lef()
    for path in args.lef:
        lef.read(path)
    empty = []
    for name, macro in sorted(lef.macros.items()):
        signals = [pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")]
        if not signals and name not in defined:
            empty.append(f"module {name};\nendmodule\n")
    content = "/* verilator lint_off DECLFILENAME */\n" + text + "\n".join(empty)
    if os.path.exists(args.out) and open(args.out).read() == content:
        print(f"cell models: {args.out} is unchanged")
        return 0
    with open(args.out, "w") as handle:
        handle.write(content)
    print(f"cell models: {len(defined)} from the Liberty, {len(empty)} physical cells, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
