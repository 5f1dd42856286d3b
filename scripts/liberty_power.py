#!/usr/bin/env python3
"""Power view of a hardened block: its typical timing view with the power of
its sign-off run at full load, as cell leakage and as internal energy on each
rising edge of the clock pin."""

import argparse
import json
import re
import sys


def figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        sys.exit(f"FAIL: the sign-off report gives no {name}; its power check has not run")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="typical timing view")
    parser.add_argument("--report", required=True, help="the block's sign-off report.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the power run")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the comment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    total_mw = figure(report, "power_mw")
    leakage_mw = figure(report, "leakage_power_mw")
    text = open(args.lib).read()
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*1pW", text)
    if not (units and volts and leakage_unit):
        sys.exit("FAIL: the view's units are not 1 fF, 1 V and 1 pW, which the energies here assume")

    # energy a clock cycle, in fF x V^2 = fJ
    energy_fj = (total_mw - leakage_mw) * 1e-3 * args.period_ns * 1e-9 * 1e15
    leakage_pw = leakage_mw * 1e9

    cell = re.search(r"\n(\s*)cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\n", text)
    if not cell:
        sys.exit("FAIL: no cell group in the view")
    indent = cell.group(1) + "  "
    at = cell.end()
    text = text[:at] + f"{indent}cell_leakage_power : {leakage_pw:.1f};\n" + text[at:]

    pin = re.search(r"\n(\s*)pin\s*\(\s*\"?" + re.escape(args.clock) + r"\"?\s*\)\s*\{\n", text)
    if not pin:
        sys.exit(f"FAIL: no pin {args.clock} in the view")
    indent = pin.group(1) + "  "
    at = pin.end()
    group = (f"{indent}internal_power () {{\n"
             f"{indent}  rise_power (scalar) {{\n{indent}    values (\"{energy_fj:.1f}\");\n{indent}  }}\n"
             f"{indent}  fall_power (scalar) {{\n{indent}    values (\"0\");\n{indent}  }}\n"
             f"{indent}}}\n")
    text = text[:at] + group + text[at:]

    header = (f"/* power of sign-off run {args.run} at TT over the workload's full-load window: "
              f"{total_mw:.3f} mW, {leakage_mw:.3f} mW of it leakage, the rest as {energy_fj:.1f} fJ on each "
              f"rising edge of {args.clock} at {args.period_ns} ns; written by scripts/liberty_power.py */\n")
    open(args.out, "w").write(header + text)
    print(f"{args.out}: leakage {leakage_pw:.0f} pW, {energy_fj:.1f} fJ a cycle on {args.clock}")


if __name__ == "__main__":
    main()
