#!/usr/bin/env python3
"""Cells of two synthesized netlists of one top, by unit.

A register belongs to the unit that its name starts with. A combinational
cell belongs to the unit of the registers and ports that it feeds, or to
"shared" when it feeds several units. The table lists every unit whose
counts differ.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "top"


def is_register(cell_type):
    return bool(re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", cell_type))


def read(path):
    text = open(path).read()
    module = text.find("\nmodule ")
    if module < 0:
        sys.exit(f"{path}: no module")
    cells = {}
    for cell_type, name, body in INSTANCE.findall(text[module:]):
        if cell_type in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell_type, pins)
    if not cells:
        sys.exit(f"{path}: no cells read")

    loads = defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    counts = Counter()
    memo = {}

    def units_fed(name, seen):
        if name in memo:
            return memo[name]
        if name in seen:
            return set()
        seen.add(name)
        cell_type, pins = cells[name]
        if is_register(cell_type) or cell_type.startswith("fce_") or cell_type.startswith("fakeram"):
            result = {unit_of(name)}
        else:
            result = set()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load in loads.get(net, []):
                        result |= units_fed(load, seen)
            if not result:
                result = {"top"}
        memo[name] = result
        return result

    for name, (cell_type, pins) in cells.items():
        if is_register(cell_type):
            counts[(unit_of(name), "registers")] += 1
        else:
            fed = units_fed(name, set())
            unit = next(iter(fed)) if len(fed) == 1 else "shared"
            counts[(unit, "logic")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    before = read(args.before)
    after = read(args.after)
    units = sorted({unit for unit, _ in before} | {unit for unit, _ in after})
    print(f"{'unit':12} {'kind':10} {'before':>8} {'after':>8} {'change':>8}")
    for unit in units:
        for kind in ("registers", "logic"):
            old = before[(unit, kind)]
            new = after[(unit, kind)]
            if old != new:
                print(f"{unit:12} {kind:10} {old:8d} {new:8d} {new - old:+8d}")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{'all':12} {'cells':10} {total_before:8d} {total_after:8d} {total_after - total_before:+8d}")


if __name__ == "__main__":
    main()
