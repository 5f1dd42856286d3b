#!/usr/bin/env python3
"""Power of each level by group, kind and unit, the SRAMs' access rates and the
clock gates, from the sign-off runs' power, activity and netlist files, set
against the base of release 2.0."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW = re.compile(r"^activity is counted from (\S+) to (\S+) ns of the run's (\S+)$")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"(wire|input|output|inout)\b")

SRAM = "fakeregfile_128x64"
PARTITION = "fce_partition"
QUIET = 0.01
# registers up to this width are also kept bit by bit, for the enables and
# counters that the gate plan reads
FLAG_WIDTH = 4
BASE = "doc/power_base.json"


class BaselineError(Exception):
    pass


def rounded(value, digits=5):
    return round(value, digits)


def read_report(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise BaselineError(f"{path}: no figure {', '.join(missing)}")
    power = report["checks"]["power"]
    items = {item["name"]: item["text"] for item in power["items"]}
    if "total" not in items or " on the run " not in items["total"]:
        raise BaselineError(f"{path}: no workload in the power check")
    windows = [WINDOW.match(note) for note in power.get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise BaselineError(f"{path}: no power window in the power check's notes")
    run = {
        "workload": items["total"].split(" on the run ", 1)[1],
        "window_ns": [float(windows[0].group(1)), float(windows[0].group(2))],
        "run_ns": float(windows[0].group(3)),
    }
    return run, {name: float(figures[name]) for name in wanted}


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


def read_netlist(folder, rows):
    path = folder / "layout" / "final.v"
    text = path.read_text()
    start = text.find(");")
    end = text.rfind("endmodule")
    if not text.startswith("module ") or start < 0 or end < start:
        raise BaselineError(f"{path}: not a flat netlist of one module")
    instances = {}
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise BaselineError(f"{path}: statement not understood: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\").strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (match.group(1), pins)

    # every cell with power must be in the netlist
    cells = {instance: cell for instance, cell, *_ in rows}
    missing = [name for name, cell in cells.items() if name not in instances
               and not re.match(r"^(FILLER|DECAP|TAPCELL)", cell)]
    if missing:
        raise BaselineError(f"{path}: {len(missing)} instances of the power table are missing, "
                            f"for example {missing[0]}")
    extra = [name for name in instances if name not in cells]
    if extra:
        raise BaselineError(f"{path}: {len(extra)} instances have no power, for example {extra[0]}")
    return instances


def read_edge_energy(folder):
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        if not re.search(r"\bcell\s*\(\s*" + SRAM + r"\s*\)", text):
            continue
        energies = []
        for pin in ("rclk", "wclk"):
            start = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)", text)
            if not start:
                raise BaselineError(f"{path}: no pin {pin}")
            block = re.split(r"\b(?:pin|bus)\s*\(", text[start.end():], maxsplit=1)[0]
            for kind in ("rise_power", "fall_power"):
                values = re.search(kind + r"\s*\(\w+\)\s*\{[^}]*?values\s*\(\"([^\"]+)\"\)", block)
                if not values:
                    raise BaselineError(f"{path}: no {kind} on {pin}")
                energies += [float(value) for value in values.group(1).split(",")]
        if len(set(energies)) != 1:
            raise BaselineError(f"{path}: the clock edge energy varies ({sorted(set(energies))})")
        return energies[0]
    raise BaselineError(f"{folder / 'power'}: no Liberty of {SRAM}")


def group_of(instance, cell, macros):
    if cell in macros:
        return "macro"
    if CLOCK_GATE.match(cell):
        return "clock_gate"
    if instance.startswith("clk"):
        return "clock_buffer"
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


def gate_group_of(instance):
    parts = instance.split(".")
    if parts[-1] == "u_icg":
        parts = parts[:-1]
    parts = [re.sub(r"^(u_[a-z]+)\d+$", r"\1*", re.sub(r"\[\d+\]", "[*]", part)) for part in parts]
    return ".".join(parts)


def flop_output(activity, instance, frequency):
    if f"{instance}.Q" in activity:
        density, duty = activity[f"{instance}.Q"]
    elif f"{instance}.QN" in activity:
        density, duty = activity[f"{instance}.QN"]
        duty = 1 - duty
    else:
        raise BaselineError(f"no activity on the output of {instance}")
    return density / frequency, duty


def pin_activity(activity, pin):
    if pin not in activity:
        raise BaselineError(f"no activity on {pin}")
    return activity[pin]


def trace_gate(gate, instances, loads, macros):
    """Sinks of a clock gate's output through the clock buffers below it."""
    reached = {"flops": [], "buffers": [], "macro_pins": [], "other": []}
    net = instances[gate][1].get("GCLK")
    if not net or net not in loads:
        return None
    pending = [net]
    seen = {net}
    while pending:
        for instance, pin in loads[pending.pop()]:
            cell, pins = instances[instance]
            if (CLOCK_BUFFER.match(cell) and pin == "Y") or (CLOCK_GATE.match(cell) and pin == "GCLK"):
                continue
            if CLOCK_BUFFER.match(cell) and pin == "A":
                reached["buffers"].append(instance)
                output = pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
            elif SEQUENTIAL.match(cell) and pin == "CLK":
                reached["flops"].append(instance)
            elif cell in macros:
                reached["macro_pins"].append(pin)
            else:
                reached["other"].append(f"{cell}.{pin}")
    return reached


def summarize(folder, run_name, macros, partition=None):
    run, figures = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    instances = read_netlist(folder, rows)
    frequency = pin_activity(activity, "clk")[0] / 2
    if frequency <= 0:
        raise BaselineError(f"{folder}: clk does not toggle")
    power = {instance: total for instance, _cell, _internal, _switching, _leakage, total in rows}

    # groups
    groups = defaultdict(lambda: [0, 0.0])
    for instance, cell, *_rest, watts in rows:
        group = groups[group_of(instance, cell, macros)]
        group[0] += 1
        group[1] += watts * 1e3
    summed = sum(value for _count, value in groups.values())
    kinds = {kind: figures[f"{kind}_power_mw"] for kind in
             ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]}
    total = figures["power_mw"]

    # the die, each partition at its own run's power
    die = None
    if partition is not None:
        copies = sum(1 for _instance, cell, *_ in rows if cell == PARTITION)
        if copies == 0 or any(power[instance] for instance, cell, *_ in rows if cell == PARTITION):
            raise BaselineError(f"{folder}: expected partitions without power of their own in the power table")
        blocks = copies * partition["power_mw"]
        # a run of the top alone reports its own cells, a full one adds its partitions as macros
        if abs(total - summed - blocks) < 0.01 * total and abs(kinds["macro"] - blocks) < 0.01 * blocks:
            total -= blocks
            kinds["macro"] -= blocks
        die = {"rule": f"the top's own power plus {copies} times the partition's, each partition at its own "
                       f"run's power",
               "own_mw": rounded(total), "partition_run": partition["run"], "partition_mw": partition["power_mw"],
               "partitions": copies, "total_mw": rounded(total + blocks)}
    if abs(summed - total) > 0.01 * total + 0.05:
        raise BaselineError(f"{folder}: instances add up to {summed:.2f} mW, the report gives {total:.2f}")
    for parts in (["internal", "switching", "leakage"], ["clock", "sequential", "combinational", "macro"]):
        added = sum(kinds[kind] for kind in parts)
        if abs(added - total) > 0.001 * total + 0.005:
            raise BaselineError(f"{folder}: {' + '.join(parts)} is {added:.3f} mW, the total {total:.3f}")

    summary = {
        "run": run_name,
        **run,
        "clock_mhz": rounded(frequency / 1e6, 3),
        "power_mw": rounded(total),
        "kinds": {kind: rounded(value) for kind, value in kinds.items()},
        "groups": {key: [count, rounded(value)] for key, (count, value) in sorted(groups.items())},
    }

    # SRAM banks
    srams = sorted((instance for instance, cell, *_ in rows if cell == SRAM),
                   key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)])
    if srams:
        energy = read_edge_energy(folder)
        banks = {}
        for instance in srams:
            read = pin_activity(activity, f"{instance}.ren_in")[1]
            write = pin_activity(activity, f"{instance}.wen_in")[1]
            read_edges = pin_activity(activity, f"{instance}.rclk")[0]
            write_edges = pin_activity(activity, f"{instance}.wclk")[0]
            edge_mw = (read_edges + write_edges) * energy * 1e-9
            internal = next(row[2] for row in rows if row[0] == instance) * 1e3
            if edge_mw > internal * 1.001 or edge_mw < internal * 0.9:
                raise BaselineError(f"{folder}: {instance} draws {internal:.3f} mW internal, its clock edges "
                                    f"{edge_mw:.3f} mW at {energy} pJ an edge")
            banks[instance.split(".")[0]] = {
                "read": rounded(read), "write": rounded(write),
                "rclk": rounded(read_edges / 2 / frequency), "wclk": rounded(write_edges / 2 / frequency),
                "edge_mw": rounded(edge_mw), "mw": rounded(power[instance] * 1e3)}
        summary["sram"] = {"cell": SRAM, "edge_pj": energy, "banks": banks}

    # flip-flops by unit and register
    units = defaultdict(lambda: [0, 0.0, 0.0, 0])
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    bits = {}
    for instance, cell, *_rest, watts in rows:
        if group_of(instance, cell, macros) != "flop":
            continue
        toggle, duty = flop_output(activity, instance, frequency)
        quiet = 1 if toggle < QUIET else 0
        unit = units[unit_of(instance)]
        unit[0] += 1
        unit[1] += watts * 1e3
        unit[2] += toggle
        unit[3] += quiet
        bit = instance.split("$")[0]
        register = registers[re.sub(r"\[\d+\]$", "", bit)]
        register[0] += 1
        register[1] += watts * 1e3
        register[2] += toggle
        register[3] += quiet
        register[4] += duty
        bits[bit] = [rounded(duty), rounded(toggle), rounded(watts * 1e3, 6)]
    summary["units"] = {
        name: {"flops": count, "mw": rounded(value), "toggle": rounded(toggles / count), "quiet": quiet}
        for name, (count, value, toggles, quiet) in sorted(units.items(), key=lambda item: -item[1][1])}
    summary["registers"] = {
        name: [count, rounded(value), rounded(toggles / count), quiet, rounded(duties / count)]
        for name, (count, value, toggles, quiet, duties) in sorted(registers.items())}
    summary["flags"] = {bit: value for bit, value in sorted(bits.items())
                        if registers[re.sub(r"\[\d+\]$", "", bit)][0] <= FLAG_WIDTH}
    summary["ports"] = {name: [rounded(duty), rounded(density / frequency)]
                        for name, (density, duty) in sorted(activity.items()) if re.fullmatch(r"\w+", name)}

    # clock gates and what each one clocks
    loads = defaultdict(list)
    for instance, (_cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))
    gates = {}
    for instance, cell, *_rest, watts in rows:
        if group_of(instance, cell, macros) != "clock_gate":
            continue
        name = gate_group_of(instance)
        group = gates.setdefault(name, {"gates": 0, "enable": 0.0, "mw": 0.0, "flops": [], "flop_mw": 0.0,
                                        "buffers": 0, "buffer_mw": 0.0, "macro_pins": [], "other": [],
                                        "unresolved": 0})
        group["gates"] += 1
        group["enable"] += pin_activity(activity, f"{instance}.ENA")[1]
        group["mw"] += watts * 1e3
        reached = trace_gate(instance, instances, loads, macros)
        if reached is None:
            group["unresolved"] += 1
            continue
        group["flops"].append(len(reached["flops"]))
        group["flop_mw"] += sum(power[flop] for flop in reached["flops"]) * 1e3
        group["buffers"] += len(reached["buffers"])
        group["buffer_mw"] += sum(power[buffer] for buffer in reached["buffers"]) * 1e3
        group["macro_pins"] = sorted(set(group["macro_pins"]) | set(reached["macro_pins"]))
        group["other"] = sorted(set(group["other"]) | set(reached["other"]))
    for group in gates.values():
        group["enable"] = rounded(group["enable"] / group["gates"])
        group["flops"] = [min(group["flops"]), max(group["flops"]), sum(group["flops"])] if group["flops"] else []
        for key in ("mw", "flop_mw", "buffer_mw"):
            group[key] = rounded(group[key])
    summary["gates"] = dict(sorted(gates.items()))

    if die:
        summary["die"] = die
    return summary


def encode(value, depth=0):
    """JSON with every short object or list on one line."""
    line = json.dumps(value)
    if not isinstance(value, dict) or len(line) + depth <= 100:
        return line
    pad = " " * (depth + 1)
    items = [f"{pad}{json.dumps(key)}: {encode(item, depth + 1)}" for key, item in value.items()]
    return "{\n" + ",\n".join(items) + "\n" + " " * depth + "}"


def both_levels(args):
    partition = summarize(Path(args.partition), args.partition_run, {SRAM})
    top = summarize(Path(args.top), args.top_run, {PARTITION}, partition)
    # the same rounding as the base file, so that like figures compare alike
    return json.loads(json.dumps({"partition": partition, "top": top}))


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


def mw(value):
    return f"{value:.2f}"


def change(before, after):
    return f"{after - before:+.2f}"


def percent(value, digits=1):
    return f"{100 * value:.{digits}f}"


def run_line(base, current):
    if base["window_ns"] != current["window_ns"]:
        raise BaselineError(f"run {current['run']} takes its power over {current['window_ns']} ns, "
                            f"the base run {base['run']} over {base['window_ns']} ns")
    if base["workload"] != current["workload"]:
        raise BaselineError(f"run {current['run']} is on {current['workload']}, the base on {base['workload']}")
    start, end = current["window_ns"]
    return (f"Base run {base['run']} and run {current['run']} of release 2.0, workload ``{current['workload']}``, "
            f"clock at {current['clock_mhz']:.0f} MHz. The power is taken over the full-load phase of the run, "
            f"from {start:g} to {end:g} ns of its {current['run_ns']:g} ns.")


GROUP_LABELS = [
    ("flop", "flip-flops and latches"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("other", "other logic, taps, fill and decap"),
]


def group_table(base, current, die=False):
    rows = []
    if die:
        copies = current["die"]["partitions"]
        before = base["die"]["partitions"] * base["die"]["partition_mw"]
        after = copies * current["die"]["partition_mw"]
        rows.append([f"partitions ({copies} at the partition run's power)", f"{base['die']['partitions']:,}",
                     f"{copies:,}", mw(before), mw(after), change(before, after)])
    else:
        before = base["groups"].get("macro", [0, 0.0])
        after = current["groups"].get("macro", [0, 0.0])
        rows.append(["SRAMs (macros)", f"{before[0]:,}", f"{after[0]:,}", mw(before[1]), mw(after[1]),
                     change(before[1], after[1])])
    for key, label in GROUP_LABELS:
        before = base["groups"].get(key, [0, 0.0])
        after = current["groups"].get(key, [0, 0.0])
        rows.append([label, f"{before[0]:,}", f"{after[0]:,}", mw(before[1]), mw(after[1]),
                     change(before[1], after[1])])
    if die:
        rows.append(["top's own total", "", "", mw(base["power_mw"]), mw(current["power_mw"]),
                     change(base["power_mw"], current["power_mw"])])
        rows.append(["die total", "", "", mw(base["die"]["total_mw"]), mw(current["die"]["total_mw"]),
                     change(base["die"]["total_mw"], current["die"]["total_mw"])])
    else:
        rows.append(["total", "", "", mw(base["power_mw"]), mw(current["power_mw"]),
                     change(base["power_mw"], current["power_mw"])])
    return table(["Group", "Base instances", "2.0 instances", "Base mW", "2.0 mW", "Change (mW)"],
                 rows, [34, 13, 13, 13, 13, 14])


def kind_table(base, current, die=False):
    rows = [[kind, mw(base["kinds"][kind]), mw(current["kinds"][kind]),
             change(base["kinds"][kind], current["kinds"][kind])] for kind in
            ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]]
    label = "top's own total" if die else "total"
    rows.append([label, mw(base["power_mw"]), mw(current["power_mw"]), change(base["power_mw"], current["power_mw"])])
    if die:
        rows.append(["die total", mw(base["die"]["total_mw"]), mw(current["die"]["total_mw"]),
                     change(base["die"]["total_mw"], current["die"]["total_mw"])])
    return table(["Kind (sign-off)", "Base mW", "2.0 mW", "Change (mW)"], rows, [40, 20, 20, 20])


def sram_table(base, current):
    rows = []
    for bank in current["sram"]["banks"]:
        if bank not in base["sram"]["banks"]:
            raise BaselineError(f"the base has no SRAM in {bank}")
        for label, level in (("base", base), ("2.0", current)):
            figures = level["sram"]["banks"][bank]
            rows.append([bank, label, percent(figures["read"]), percent(figures["write"]), percent(figures["rclk"]),
                         percent(figures["wclk"]), mw(figures["mw"])])
    return table(["Bank", "Run", "Read cycles (%)", "Write cycles (%)", "``rclk`` edges (% of cycles)",
                  "``wclk`` edges (% of cycles)", "mW"], rows, [16, 8, 15, 15, 17, 17, 12])


def unit_table(base, current):
    rows = []
    for unit, figures in current["units"].items():
        before = base["units"].get(unit, {"flops": 0, "mw": 0.0})
        count = f"{figures['flops']:,}"
        if before["flops"] != figures["flops"]:
            count += f" (base {before['flops']:,})"
        quiet = percent(figures["quiet"] / figures["flops"], 0)
        rows.append([f"``{unit}``", count, percent(figures["toggle"], 2), quiet, mw(before["mw"]), mw(figures["mw"]),
                     change(before["mw"], figures["mw"])])
    for unit, before in base["units"].items():
        if unit not in current["units"]:
            rows.append([f"``{unit}``", f"none (base {before['flops']:,})", "", "", mw(before["mw"]), mw(0.0),
                         change(before["mw"], 0.0)])
    return table(["Unit", "Flip-flops", "2.0 output toggles (% of cycles)", "2.0 below 1% (% of flops)",
                  "Base mW", "2.0 mW", "Change (mW)"], rows, [24, 14, 14, 12, 12, 12, 12])


def gate_table(current):
    rows = []
    for name, group in current["gates"].items():
        if group["unresolved"]:
            loads = f"not resolved for {group['unresolved']} of {group['gates']} gates"
        elif group["macro_pins"] and not group["flops"][2]:
            loads = "SRAM " + ", ".join(f"``{pin}``" for pin in group["macro_pins"])
        elif group["flops"][0] == group["flops"][1]:
            loads = f"{group['flops'][0]:,}"
        else:
            loads = f"{group['flops'][0]:,} to {group['flops'][1]:,}"
        if group["other"] and not group["unresolved"]:
            loads += ", also " + ", ".join(f"``{pin}``" for pin in group["other"])
        rows.append([f"``{name}``", f"{group['gates']:,}", loads, percent(group["enable"]),
                     mw(group["flop_mw"]), f"{group['mw'] + group['buffer_mw']:.3f}"])
    return table(["Gate group", "Gates", "Flip-flops a gate", "Enable duty (%)", "Flip-flops mW",
                  "Gates and buffers below mW"], rows, [36, 8, 16, 12, 13, 15])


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


def read_base(path):
    base = json.loads(Path(path).read_text())
    for level in ("partition", "top"):
        if level not in base:
            raise BaselineError(f"{path}: no {level}")
    if "die" not in base["top"] or "sram" not in base["partition"]:
        raise BaselineError(f"{path}: no die figure or no SRAMs")
    return base


def write(path, lines):
    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"wrote {path}")


def tables_main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--shift-power", required=True)
    parser.add_argument("--base", default=BASE, help="summary of the base's sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    base = read_base(args.base)
    current = both_levels(args)
    lines = [f".. generated by scripts/power_baseline.py from the sign-off of runs {args.partition_run} "
             f"and {args.top_run} and the base in {args.base} (runs {base['partition']['run']} and "
             f"{base['top']['run']}); regenerate rather than edit", ""]
    for title, level, die in (("Partition", "partition", False), ("Top", "top", True)):
        before = base[level]
        after = current[level]
        lines += [title, "~" * len(title), "", run_line(before, after), ""]
        if die:
            lines += [f"The die counts the top's own power and {after['die']['partitions']} times the partition's "
                      f"(run {after['die']['partition_run']}, {after['die']['partition_mw']:.2f} mW, against "
                      f"{before['die']['partition_mw']:.2f} mW of run {before['die']['partition_run']}).", ""]
        lines += group_table(before, after, die)
        lines += kind_table(before, after, die)
        if "sram" in after:
            lines += sram_table(before, after)
        lines += unit_table(before, after)
        if after["gates"]:
            lines += ["Clock gates of release 2.0, grouped by instance name with the bank, entry, step, class "
                      "and column numbers replaced by ``*``. The flip-flops of a gate are those whose clock pin "
                      "its output reaches through clock buffers in the routed netlist, and the enable duty is "
                      "that of the gate's ``ENA`` pin.", ""]
            lines += gate_table(after)
    lines += shift_section(args.shift_power, args.partition_run)
    write(args.out, lines)


def summary_main(argv):
    parser = argparse.ArgumentParser(prog="power_baseline.py summary")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    levels = both_levels(args)
    document = {
        "generated": f"by scripts/power_baseline.py summary from the sign-off of runs {args.partition_run} "
                     f"and {args.top_run}; regenerate rather than edit",
        "runs": [args.partition_run, args.top_run],
        "legend": "power in mW; duty as the share of time high; toggle as output transitions a cycle; registers as "
                 "[flip-flops, mW, toggle, flip-flops below 1% toggle, duty]; flags and ports as [duty, toggle] "
                 "with the flag's mW last",
        **levels,
    }
    Path(args.out).write_text(encode(document) + "\n")
    print(f"wrote {args.out}")


# Gates of release 2.0 and the base registers that each will hold. The enable
# is read from a base flip-flop that carries the same value: read_valid is
# ram_rd_en a cycle later, context_valid[0] is slot_valid a cycle later and so
# on, and first[0] changes exactly in the cycles that load the record queue's
# output register. Each {index} runs over the range given.
PLAN = [
    {"level": "partition", "group": "g_bank[*].u_bank.u_read_clock_gate", "range": range(8),
     "held": [f"g_bank[{{index}}].u_bank.read_{name}" for name in
              ("scrub", "index", "signature", "total", "delta", "class")],
     "enable": "ram_rd_en", "signal": "g_bank[{index}].u_bank.read_valid", "use": "duty"},
    {"level": "partition", "group": "g_bank[*].u_bank.u_merge_clock_gate", "range": range(8),
     "held": [f"g_bank[{{index}}].u_bank.{name}" for name in
              ("merge_scrub", "merge_index", "merge_signature", "merge_total", "merge_delta", "merge_class",
               "merge_young", "merge_young_expired", "take_young", "take_merged", "merge_entry", "merge_expired")],
     "enable": "read_valid", "signal": "g_bank[{index}].u_bank.read_valid", "use": "duty"},
    {"level": "partition", "group": "g_bank[*].u_bank.u_write_clock_gate", "range": range(8),
     "held": [f"g_bank[{{index}}].u_bank.{name}" for name in
              ("write_scrub", "write_index", "write_entry", "write_offset", "write_expired", "write_class",
               "evicted_signature", "evicted_offset", "evicted_age")],
     "enable": "merge_valid", "signal": "g_bank[{index}].u_bank.merge_valid", "use": "duty"},
    {"level": "partition", "group": "g_bank[*].u_bank.u_landed_clock_gate", "range": range(8),
     "held": [f"g_bank[{{index}}].u_bank.{name}" for name in
              ("landed_index", "landed_entry", "record_expired", "record_class_reg", "record_signature",
               "record_offset", "record_age")],
     "enable": "write_valid", "signal": "g_bank[{index}].u_bank.write_valid", "use": "duty"},
    {"level": "partition", "group": "g_bank[*].u_ram.u_bypass_clock_gate", "range": range(8),
     "held": ["g_bank[{index}].u_ram.bypass_data"],
     "enable": "test_mode & wr_en", "signal": "test_mode", "use": "port"},
    {"level": "partition", "group": "u_record_queue.g_entry[*].u_clock_gate", "range": range(8),
     "held": ["u_record_queue.entry[{index}]"],
     "enable": "row_write[*][*]", "signal": "u_record_queue.row_write[{port}][{row}]", "use": "duty"},
    {"level": "partition", "group": "u_record_queue.u_head_clock_gate", "range": range(1),
     "held": ["u_record_queue.head"],
     "enable": "load", "signal": "u_record_queue.first[0]", "use": "toggle"},
    {"level": "partition", "group": "u_cutoff.g_context[*].u_clock_gate", "range": range(3),
     "held": [f"u_cutoff.context_{name}" for name in
              ("last[{index}]", "mask[{index}]", "complete[{index}]", "bank[{index}]", "room[{index}]",
               "length[{index}]")],
     "enable": "step_enable[*]", "signal": "u_cutoff.context_valid[{step}]", "use": "duty"},
    {"level": "partition", "group": "u_cutoff.u_result_clock_gate", "range": range(1),
     "held": [f"u_cutoff.result_{name}" for name in ("last", "mask", "complete", "room", "length", "offset")],
     "enable": "context_valid[2]", "signal": "u_cutoff.context_valid[2]", "use": "duty"},
    {"level": "partition", "group": "u_cutoff.u_final_clock_gate", "range": range(1),
     "held": [f"u_cutoff.final_{name}" for name in ("last", "mask", "complete", "length")],
     "enable": "result_valid", "signal": "u_cutoff.result_valid", "use": "duty"},
    {"level": "top", "group": "u_column*.u_req_clock_gate", "range": range(4),
     "held": [f"u_column{{index}}.req_{name}" for name in ("write", "addr", "wdata", "tag")],
     "enable": "req_west_valid", "signal": "u_column{index}.req_valid", "use": "duty"},
    {"level": "top", "group": "u_column*.u_request_clock_gate", "range": range(4),
     "held": [f"u_column{{index}}.request_{name}" for name in ("write", "addr", "wdata", "tag")],
     "enable": "req_valid", "signal": "u_column{index}.req_valid", "use": "duty"},
    {"level": "top", "group": "u_column*.u_local_clock_gate", "range": range(4),
     "held": ["u_column{index}.local_tag", "u_column{index}.local_data"],
     "enable": "local_access", "signal": "u_column{index}.local_valid", "use": "duty"},
    {"level": "top", "group": "u_column*.u_rsp_clock_gate", "range": range(4),
     "held": ["u_column{index}.rsp_data", "u_column{index}.rsp_tag"],
     "enable": "next rsp_valid", "signal": "u_column{index}.rsp_valid", "use": "duty"},
]


def plan_fields(index):
    # record queue entry p is written by column p % 4 in row p / 4; context step
    # 0 is enabled by slot_valid, which context_valid[0] repeats a cycle later
    return {"index": index, "port": index % 4, "row": index // 4, "step": max(index - 1, 0)}


def held_power(level, name):
    if name in level["registers"]:
        count, value, *_ = level["registers"][name]
        return count, value
    if name in level["flags"]:
        return 1, level["flags"][name][2]
    raise BaselineError(f"the base {level['run']} has no register {name}")


def enable_of(level, entry, fields):
    name = entry["signal"].format(**fields)
    if entry["use"] == "port":
        if name not in level["ports"]:
            raise BaselineError(f"the base {level['run']} has no port {name}")
        return name, level["ports"][name][0]
    if name not in level["flags"]:
        raise BaselineError(f"the base {level['run']} has no flag {name}")
    duty, toggle, _value = level["flags"][name]
    return name, duty if entry["use"] == "duty" else toggle


def gate_plan(base):
    """Saving expected of every gate of release 2.0, from the base alone."""
    partition = base["partition"]
    sram = partition["sram"]
    cycle_mw = 2 * sram["edge_pj"] * partition["clock_mhz"] * 1e-3

    banks = []
    for bank, figures in sram["banks"].items():
        # the enables of the stage 6 and write registers are those of the SRAM's own ports
        read_valid = partition["flags"][f"{bank}.u_bank.read_valid"][0]
        write_valid = partition["flags"][f"{bank}.u_bank.write_valid"][0]
        if abs(read_valid - figures["read"]) > 0.005 or abs(write_valid - figures["write"]) > 0.005:
            raise BaselineError(f"{bank}: read_valid and write_valid are high {read_valid:.3f} and "
                                f"{write_valid:.3f} of the time, the SRAM reads {figures['read']:.3f} and "
                                f"writes {figures['write']:.3f} of cycles")
        saving = cycle_mw * (figures["rclk"] - figures["read"] + figures["wclk"] - figures["write"])
        banks.append({"bank": bank, "read": figures["read"], "write": figures["write"], "base_mw": figures["mw"],
                      "saving_mw": saving})

    groups = []
    for entry in PLAN:
        level = base[entry["level"]]
        flops = []
        base_mw = 0.0
        saving = 0.0
        duties = []
        signals = []
        for index in entry["range"]:
            fields = plan_fields(index)
            held = [held_power(level, name.format(**fields)) for name in entry["held"]]
            count = sum(number for number, _value in held)
            value = sum(value for _number, value in held)
            signal, duty = enable_of(level, entry, fields)
            flops.append(count)
            base_mw += value
            saving += value * (1 - duty)
            duties.append(duty)
            signals.append(signal)
        groups.append({"level": entry["level"], "group": entry["group"], "gates": len(flops), "flops": flops,
                       "enable": entry["enable"], "signals": signals, "use": entry["use"],
                       "duty": sum(duties) / len(duties), "base_mw": base_mw, "saving_mw": saving})
    return cycle_mw, banks, groups


def plan_main(argv):
    parser = argparse.ArgumentParser(prog="power_baseline.py gate-plan")
    parser.add_argument("--base", default=BASE, help="summary of the base's sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    base = read_base(args.base)
    partition = base["partition"]
    top = base["top"]
    cycle_mw, banks, groups = gate_plan(base)
    lines = [f".. generated by scripts/power_baseline.py gate-plan from {args.base} (runs {partition['run']} "
             f"and {top['run']}); regenerate rather than edit", ""]

    start, end = partition["window_ns"]
    energy = partition["sram"]["edge_pj"]
    lines += [f"The saving of each clock gate of release 2.0 is estimated from the base alone, runs "
              f"{partition['run']} and {top['run']} over the power window ({start:g} to {end:g} ns). An SRAM "
              f"port gate leaves the clock edges of the cycles that read or write, at {energy:g} pJ "
              f"an edge and two edges a cycle at {partition['clock_mhz']:.0f} MHz ({cycle_mw:.3f} mW for a port "
              f"clocked in every cycle). A register gate saves the base power of the flip-flops that it will "
              f"hold, times the share of cycles in which its enable is low. Each enable is read from the base "
              f"flip-flop named in the table, which holds the enable or its value a cycle later, or from a port. "
              f"The output register of the record queue loads in exactly the cycles that change ``first[0]``. "
              f"The gates' own power and the clock buffers below them are not counted.", ""]
    kept = [f"``{name}``" for name in partition["gates"]] + [f"``{name}``" for name in top["gates"]]
    if kept:
        count = sum(group["gates"] for group in partition["gates"].values()) + \
            sum(group["gates"] for group in top["gates"].values())
        lines += [f"The base has {count} clock gates already ({', '.join(kept)}), which release 2.0 keeps.", ""]

    rows = []
    for bank in banks:
        rows.append([bank["bank"], percent(bank["read"]), percent(bank["write"]), mw(bank["base_mw"]),
                     mw(bank["base_mw"] - bank["saving_mw"]), mw(bank["saving_mw"])])
    sram_base = sum(bank["base_mw"] for bank in banks)
    sram_saving = sum(bank["saving_mw"] for bank in banks)
    rows.append(["total", "", "", mw(sram_base), mw(sram_base - sram_saving), mw(sram_saving)])
    lines += ["SRAM port gates (``g_bank[*].u_ram.u_read_clock_gate`` and ``u_write_clock_gate``) in a partition:", ""]
    lines += table(["Bank", "Read cycles (%)", "Write cycles (%)", "Base mW", "Expected mW", "Saving (mW)"],
                   rows, [20, 16, 16, 16, 16, 16])

    savings = {"partition": 0.0, "top": 0.0}
    for level, title in (("partition", "Register gates in a partition:"), ("top", "Register gates at the top:")):
        rows = []
        for group in (group for group in groups if group["level"] == level):
            counts = sorted(set(group["flops"]))
            flops = f"{counts[0]:,}" if len(counts) == 1 else f"{counts[0]:,} to {counts[-1]:,}"
            signal = re.sub(r"\[\d+\]", "[*]", group["signals"][0]) if len(group["signals"]) > 1 \
                else group["signals"][0]
            signal = re.sub(r"u_column\d", "u_column*", signal)
            source = {"duty": "duty of", "toggle": "toggles of", "port": "port"}[group["use"]]
            rows.append([f"``{group['group']}``", f"{group['gates']:,}", flops, f"``{group['enable']}``",
                         f"{source} ``{signal}``", percent(group["duty"]), mw(group["base_mw"]),
                         mw(group["saving_mw"])])
            savings[level] += group["saving_mw"]
        rows.append(["total", f"{sum(group['gates'] for group in groups if group['level'] == level):,}",
                     "", "", "", "", mw(sum(group["base_mw"] for group in groups if group["level"] == level)),
                     mw(savings[level])])
        lines += [title, ""]
        lines += table(["Gate group", "Gates", "Flip-flops a gate", "Enable", "Read from", "Enable duty (%)",
                        "Base mW", "Saving (mW)"], rows, [28, 7, 10, 13, 17, 9, 8, 8])

    copies = top["die"]["partitions"]
    partition_after = partition["power_mw"] - sram_saving - savings["partition"]
    top_after = top["power_mw"] - savings["top"]
    rows = [
        ["partition", mw(partition["power_mw"]), mw(sram_saving), mw(savings["partition"]), mw(partition_after)],
        ["top's own", mw(top["power_mw"]), "", mw(savings["top"]), mw(top_after)],
        [f"die (top and {copies} partitions)", mw(top["die"]["total_mw"]), mw(copies * sram_saving),
         mw(savings["top"] + copies * savings["partition"]), mw(top_after + copies * partition_after)],
    ]
    lines += ["Expected power of release 2.0:", ""]
    lines += table(["Level", "Base mW", "SRAM gates (mW)", "Register gates (mW)", "Expected mW"],
                   rows, [32, 17, 17, 17, 17])
    write(args.out, lines)


MODES = {"summary": summary_main, "gate-plan": plan_main}


def main():
    try:
        if len(sys.argv) > 1 and sys.argv[1] in MODES:
            MODES[sys.argv[1]](sys.argv[2:])
        else:
            tables_main(sys.argv[1:])
    except BaselineError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    except (OSError, KeyError, IndexError, TypeError, ValueError, StopIteration) as error:
        print(f"FAIL {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
