#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def statements(text):
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match:
            yield match.group(1), match.group(2), dict(PIN.findall(match.group(3)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # buffers and inverters of the scan enable tree, with the polarity of each net
    drivers = {}
    gates = []
    for cell, name, pins in statements(text):
        if re.match(r"(BUF|HB\d|INV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], cell.startswith("INV"))
        elif cell.startswith("ICGx") and "SE" in pins:
            gates.append((name, pins["SE"]))

    def polarity(net):
        inverted = False
        for _ in range(len(drivers) + 1):
            if net == args.port:
                return inverted
            if net not in drivers:
                return None
            net, inverting = drivers[net]
            inverted ^= inverting
        return None

    candidates = sorted(name for name, net in gates if polarity(net) is False)
    print(f"{len(gates)} clock gates, {len(candidates)} with the test enable on {args.port}")
    if not candidates:
        print(f"no clock gate takes {args.port} as its test enable")
        return 1

    # tie the test enable of the first gate low
    victim = candidates[0]
    pattern = re.compile(r"(ICGx\w+\s+" + re.escape(victim) + r"\s*\([^;]*?\.SE\()[^()]*(\))", re.S)
    planted, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
    if count != 1:
        print(f"{victim}: test enable found {count} times")
        return 1
    open(args.out, "w").write(planted)
    print(f"test enable of {victim.lstrip(chr(92))} tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
