#!/usr/bin/env python3
"""Power of each level by group and kind, SRAM access rates and flip-flop
toggle rates, read from the sign-off runs' power and activity files."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class BaselineError(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise BaselineError(f"{path}: no figure {', '.join(missing)}")
    return report, {name: float(figures[name]) for name in wanted}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BaselineError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BaselineError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        raise BaselineError(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if not line:
                continue
            # the annotation code that follows the table
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise BaselineError(f"{path}:{number}: line not understood")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        else:
            raise BaselineError(f"{path}: the annotation code after the table is missing")
    return activity


def group_of(instance, cell, macros):
    if cell in macros:
        return "macro"
    if CLOCK_GATE.match(cell) or instance.startswith("clk"):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "flop"
    return "other"


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return "(top)"
    unit = re.sub(r"\[\d+\]", "[*]", parts[0])
    if unit == "g_bank[*]" and len(parts) > 2:
        unit += "." + parts[1]
    return unit


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def mw(watts):
    return f"{watts * 1e3:.2f}"


def level_section(name, run, folder, macros, clock_port, block_power=None):
    report, figures = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    if clock_port not in activity:
        raise BaselineError(f"{folder}: no activity on {clock_port}")
    frequency = activity[clock_port][0] / 2
    if frequency <= 0:
        raise BaselineError(f"{folder}: {clock_port} does not toggle")

    groups = defaultdict(lambda: [0, 0.0])
    flops = defaultdict(list)
    for instance, cell, _internal, _switching, _leakage, total in rows:
        # a hardened block counts at its own sign-off's power, as in the top's total
        if block_power and cell in block_power and total == 0:
            total = block_power[cell]
        group = group_of(instance, cell, macros)
        groups[group][0] += 1
        groups[group][1] += total
        if group == "flop":
            flops[unit_of(instance)].append((instance, cell, total))

    summed = sum(power for _count, power in groups.values())
    reported = figures["power_mw"]
    if abs(summed * 1e3 - reported) > 0.01 * reported + 0.05:
        raise BaselineError(f"{folder}: instances add up to {summed * 1e3:.2f} mW, the report gives {reported:.2f}")

    out = [name, "~" * len(name), ""]
    out.append(f"Run {run}, workload ``{report['checks']['power']['items'][1]['text'].split(' on the run ')[1]}``, "
               f"clock at {frequency / 1e6:.0f} MHz.")
    out.append("")
    labels = {"macro": "SRAMs and partitions (macros)", "flop": "flip-flops and latches",
              "clock": "clock tree buffers and clock gates", "other": "other logic, taps, fill and decap"}
    group_rows = []
    for key in ["macro", "flop", "clock", "other"]:
        count, power = groups.get(key, [0, 0.0])
        group_rows.append([labels[key], f"{count:,}", mw(power)])
    group_rows.append(["total", "", mw(summed)])
    out += table(["Group", "Instances", "mW"], group_rows, [50, 20, 30])

    kind_rows = [[kind, f"{figures[key]:.2f}"] for kind, key in [
        ("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"),
        ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"), ("total", "power_mw")]]
    out += table(["Kind (sign-off)", "mW"], kind_rows, [60, 40])

    # SRAM access rates from the enables' duty, one access a cycle at most
    srams = sorted({instance for instance, cell, *_ in rows if cell == "fakeregfile_128x64"},
                   key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)])
    if srams:
        sram_rows = []
        for instance in srams:
            rates = []
            for pin in ["ren_in", "wen_in", "rclk", "wclk"]:
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise BaselineError(f"{folder}: no activity on {key}")
                rates.append(activity[key])
            power = next(total for inst, _cell, *_rest, total in rows if inst == instance)
            sram_rows.append([instance.split(".")[0], f"{100 * rates[0][1]:.1f}", f"{100 * rates[1][1]:.1f}",
                              f"{rates[2][0] / 2 / frequency * 100:.0f}", mw(power)])
        out += table(["Bank", "Read cycles (%)", "Write cycles (%)", "Clock edges (% of cycles)", "mW"],
                     sram_rows, [24, 19, 19, 20, 18])

    flop_rows = []
    for unit in sorted(flops, key=lambda key: -sum(total for *_x, total in flops[key])):
        toggles = []
        for instance, cell, _total in flops[unit]:
            pins = [f"{instance}.{pin}" for pin in ("QN", "Q")]
            found = [activity[pin][0] for pin in pins if pin in activity]
            if not found:
                raise BaselineError(f"{folder}: no activity on the output of {instance} ({cell})")
            toggles.append(found[0] / frequency)
        count = len(toggles)
        quiet = sum(1 for rate in toggles if rate < 0.01)
        power = sum(total for *_x, total in flops[unit])
        flop_rows.append([f"``{unit}``", f"{count:,}", f"{100 * sum(toggles) / count:.2f}",
                          f"{100 * quiet / count:.0f}", mw(power)])
    out += table(["Unit", "Flip-flops", "Output toggles (% of cycles)", "Below 1% (% of flops)", "mW"],
                 flop_rows, [30, 14, 22, 18, 16])
    return out, figures["power_mw"] / 1e3


def shift_section(path, run):
    text = Path(path).read_text()
    figure = re.search(r"^FIGURE shift_power_mw partition (\S+)$", text, re.M)
    kinds = re.search(r"internal (\S+), switching (\S+), leakage (\S+) mW", text)
    if not figure or not kinds or "PASS" not in text.split():
        raise BaselineError(f"{path}: no shift power figure")
    out = ["Scan shift", "~~~~~~~~~~", ""]
    out.append(f"Partition netlist of run {run}, chains shifted at 200 MHz with every SRAM idle, typical corner.")
    out.append("")
    out += table(["Kind", "mW"], [["internal", kinds.group(1)], ["switching", kinds.group(2)],
                                  ["leakage", kinds.group(3)], ["total", figure.group(1)]], [60, 40])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--shift-power", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = [f".. generated by scripts/power_baseline.py from the sign-off of runs {args.partition_run} "
                 f"and {args.top_run}; regenerate rather than edit", ""]
        section, partition_power = level_section("Partition", args.partition_run, Path(args.partition),
                                                 {"fakeregfile_128x64"}, "clk")
        lines += section
        section, _top_power = level_section("Top", args.top_run, Path(args.top), {"fce_partition"}, "clk",
                                            {"fce_partition": partition_power})
        lines += section
        lines += shift_section(args.shift_power, args.partition_run)
    except (BaselineError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
