#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Def, Lef, footprint, pin_position, via_rects


class CheckError(Exception):
    pass


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


def macro_of(lef, master):
    if master not in lef.macros:
        raise CheckError(f"no LEF view of {master}")
    return lef.macros[master]


def kind_of(lef, master):
    kind = macro_of(lef, master)["class"]
    if kind.startswith("BLOCK"):
        return "block"
    if "WELLTAP" in kind:
        return "tap"
    if "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
        return "filler"
    return "cell"


def verdict(passed):
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


def utilization(args):
    lef = read_lefs(args.lef)
    design = Def(args.def_path)
    site = {row["site"] for row in design.rows}
    if len(site) != 1 or next(iter(site)) not in lef.sites:
        raise CheckError(f"rows use sites {sorted(site)}, which the LEFs do not size")
    core = design.core_box(lef.sites[next(iter(site))])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    area = {"block": 0.0, "tap": 0.0, "filler": 0.0, "cell": 0.0}
    for component in design.components.values():
        width, height = macro_of(lef, component["master"])["size"]
        area[kind_of(lef, component["master"])] += width * height
    if area["cell"] == 0:
        raise CheckError("the design holds no standard cells")
    sign_off = 100 * (area["cell"] + area["tap"] + area["block"]) / core_area
    specification = 100 * area["cell"] / (core_area - area["block"])
    print(f"core {core_area:.1f} um2, SRAMs {area['block']:.1f} um2, cells {area['cell']:.1f} um2, "
          f"taps {area['tap']:.1f} um2, fill and decap {area['filler']:.1f} um2 (not counted)")
    print(f"FIGURE utilization_cells_taps_macros_pct {sign_off:.1f}")
    print(f"FIGURE utilization_outside_srams_pct {specification:.1f}")
    print(f"judged on the cells over the core outside the SRAMs: {specification:.1f}% against "
          f"{args.target:.0f}% (within {args.tolerance:.0f} point)")
    return verdict(abs(specification - args.target) <= args.tolerance)


def channels(args):
    lef = read_lefs(args.lef)
    design = Def(args.def_path)
    boxes = []
    for name, component in design.components.items():
        if component["master"] in lef.macros and kind_of(lef, component["master"]) == "block":
            if component["location"] is None:
                raise CheckError(f"{name} is not placed")
            boxes.append((name, footprint(component, macro_of(lef, component["master"]), design.dbu)))
    if len(boxes) < 2:
        raise CheckError(f"{len(boxes)} hardened blocks found in {args.def_path}")
    rows = {}
    for name, box in boxes:
        rows.setdefault((box[1], box[3]), []).append((name, box))
    if len(rows) != 2:
        raise CheckError(f"the partitions stand in {len(rows)} rows, not two")
    south, north = (sorted(rows[key], key=lambda item: item[1][0]) for key in sorted(rows))
    die = design.die
    unit = design.dbu
    gaps = []
    for row_name, row in (("south", south), ("north", north)):
        for (left, left_box), (right, right_box) in zip(row, row[1:]):
            gaps.append((f"channel {left}-{right}", (right_box[0] - left_box[2]) / unit))
    gaps.append(("spine", (north[0][1][1] - south[0][1][3]) / unit))
    gaps.append(("strip south", (south[0][1][1] - die[1]) / unit))
    gaps.append(("strip north", (die[3] - north[0][1][3]) / unit))
    gaps.append(("end block west", (min(south[0][1][0], north[0][1][0]) - die[0]) / unit))
    gaps.append(("end block east", (die[2] - max(south[-1][1][2], north[-1][1][2])) / unit))
    for name, width in gaps:
        print(f"{name:40s} {width:8.3f} um {'PASS' if 0 <= width <= args.limit else 'FAIL'}")
    widest = max(width for _, width in gaps)
    print(f"FIGURE top_channel_max_um {widest:.3f}")
    return verdict(all(0 <= width <= args.limit for _, width in gaps))


def slvt(args):
    lef = read_lefs(args.lef)
    counts = {}
    for label, path in (("partition", args.partition_def), ("top", args.top_def)):
        design = Def(path)
        cells = slvt_cells = blocks = 0
        for component in design.components.values():
            kind = kind_of(lef, component["master"])
            if kind == "block" and component["master"] == args.block:
                blocks += 1
            if kind != "cell":
                continue
            cells += 1
            slvt_cells += component["master"].endswith(args.suffix)
        if cells == 0:
            raise CheckError(f"{path} holds no standard cells")
        counts[label] = (slvt_cells, cells, blocks)
    copies = counts["top"][2]
    if copies == 0:
        raise CheckError(f"the top holds no {args.block}")
    overall = (copies * counts["partition"][0] + counts["top"][0], copies * counts["partition"][1] + counts["top"][1])
    passed = True
    for label, (slvt_cells, cells) in (("partition", counts["partition"][:2]), ("top", counts["top"][:2]),
                                       ("overall", overall)):
        share = 100.0 * slvt_cells / cells
        passed &= share <= args.limit
        print(f"{label:10s} {slvt_cells:7d} of {cells:7d} cells SLVT")
        print(f"FIGURE slvt_pct {label} {share:.1f}")
    print(f"overall counts the top's own cells and {copies} partitions; taps, fill, decap and macros are left out")
    return verdict(passed)


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = {"length": 0, "in_block": True, "elements": 0}
            chains[int(words[1])] = current
        elif words[0] == "length" and current is not None:
            current["length"] = int(words[1])
        elif words[0] == "element" and current is not None:
            current["elements"] += 1
            current["in_block"] &= "/" in words[5]
    if not chains:
        raise CheckError(f"no chain in {path}")
    for index, chain in chains.items():
        if chain["elements"] != chain["length"]:
            raise CheckError(f"chain {index} of {path} lists {chain['elements']} elements for length {chain['length']}")
    return chains


def chain_balance(args):
    partition = read_chains(args.partition_chains)
    top = read_chains(args.top_chains)
    lengths = [chain["length"] for chain in partition.values()]
    own = {index: chain["length"] for index, chain in top.items() if not chain["in_block"]}
    if not own:
        raise CheckError("the top has no chain of its own")
    spread = max(lengths) - min(lengths)
    print(f"partition chains {lengths}, spread {spread}")
    print(f"top chains {[own[index] for index in sorted(own)]}, longest partition chain {max(lengths)}")
    print(f"FIGURE partition_chain_spread {spread}")
    print(f"FIGURE top_chain_longest {max(own.values())}")
    return verdict(spread <= 1 and max(own.values()) <= max(lengths))


def scan_loads(design, lef):
    # SI pins, lockup latch inputs, scan ports and the scan pins of hardened blocks
    def is_scan(inst, pin):
        if inst == "PIN":
            return pin.startswith(("scan_in[", "scan_out["))
        master = design.components[inst]["master"]
        pins = macro_of(lef, master)["pins"]
        if pin == "SI" and "SE" in pins:
            return True
        if pin == "D" and inst.startswith("scan_lockup"):
            return True
        return kind_of(lef, master) == "block" and pin.startswith(("scan_in[", "scan_out["))
    return is_scan


def scan_wiring(args):
    lef = read_lefs(args.lef)
    design = Def(args.def_path)
    is_scan = scan_loads(design, lef)
    routed = any(net["routing"] for net in design.nets.values())

    def position(inst, pin):
        if inst == "PIN":
            location = design.pins[pin]["location"]
            if location is None:
                raise CheckError(f"port {pin} is not placed")
            return location
        component = design.components[inst]
        if component["location"] is None:
            raise CheckError(f"{inst} is not placed")
        return pin_position(component, macro_of(lef, component["master"]), pin, design.dbu)

    def tree_length(points):
        # rectilinear spanning tree of the pins, or for a very large net the
        # length expected of random points over its box
        if len(points) > 300:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            return 0.75 * math.sqrt(len(points) * (max(xs) - min(xs)) * (max(ys) - min(ys)))
        distance = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
                    for index in range(1, len(points))}
        length = 0
        while distance:
            nearest = min(distance, key=distance.get)
            length += distance.pop(nearest)
            x, y = points[nearest]
            for index in distance:
                distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
        return length

    def wire_length(net):
        length = 0
        for segment in net["routing"]:
            for (x0, y0), (x1, y1) in zip(segment["points"], segment["points"][1:]):
                length += abs(x1 - x0) + abs(y1 - y0)
        return length

    total = 0.0
    scan = 0.0
    scan_nets = 0
    for name, net in design.nets.items():
        connections = net["connections"]
        if len(connections) < 2:
            continue
        points = [position(inst, pin) for inst, pin in connections]
        length = wire_length(net) if routed else tree_length(points)
        total += length
        scan_pins = [index for index, (inst, pin) in enumerate(connections) if is_scan(inst, pin)]
        if not scan_pins:
            continue
        scan_nets += 1
        if len(scan_pins) >= len(connections) - 1:
            scan += length
            continue

        # a functional net that also feeds a scan input: count the branch to the scan pin
        for index in scan_pins:
            others = [points[other] for other in range(len(points)) if other not in scan_pins]
            scan += min(abs(points[index][0] - x) + abs(points[index][1] - y) for x, y in others)
    if total == 0:
        raise CheckError("no wirelength found")
    share = 100.0 * scan / total
    basis = "routed wirelength" if routed else "ESTIMATE from placement, a spanning tree of each net's pins"
    print(f"{design.design}: {scan_nets} nets carry scan, {scan / design.dbu:.0f} um of {total / design.dbu:.0f} um ({basis})")
    print("a functional net that also feeds a scan input counts only the branch from its nearest pin to that input")
    print(f"FIGURE scan_wiring_pct {design.design} {share:.2f}")
    if not routed:
        print("ESTIMATE")
    return verdict(share < args.limit)


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    figures = dict(report.get("figures", {}))
    checks = report.get("checks", {})
    # a check's figures carry their value in a record, the run's own are plain numbers
    for name in ("power", "ir"):
        for key, figure in checks.get(name, {}).get("figures", {}).items():
            figures[key] = figure["value"] if isinstance(figure, dict) else figure
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        raise CheckError(f"{path} gives no power_mw or ir_drop_pct; the power and ir checks have not run")
    rails = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if match:
            rails[item["name"].split("/")[-1]] = float(match.group(1))
    return float(figures["power_mw"]), float(figures["ir_drop_pct"]), rails


def read_shift_power(path):
    figures = {}
    if not path or not os.path.exists(path):
        return figures
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "FIGURE" and words[1] in ("shift_power_mw", "shift_registers"):
            figures[(words[1], words[2])] = float(words[3])
    return figures


def read_sram_power(report_path, master):
    path = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing, so the SRAMs' own power is unknown")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not {"instance", "cell", "total_w"} <= set(header):
            raise CheckError(f"{path} has no instance, cell and total_w columns")
        column = {name: index for index, name in enumerate(header)}
        power = {}
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) == len(header) and words[column["cell"]] == master:
                power[words[column["instance"]]] = 1000 * float(words[column["total_w"]])
    if not power:
        raise CheckError(f"{path} lists no {master} instance")
    return path, power


def ir_drop(args):
    design = Def(args.top_def)
    copies = sum(1 for c in design.components.values() if c["master"] == args.block)
    if copies == 0:
        raise CheckError(f"{args.top_def} holds no {args.block}")

    # SRAMs at no less than 2.5 mW each
    sram_path, sram = read_sram_power(args.partition_report, args.sram_master)
    sram_increase = sum(max(power, args.sram_mw) - power for power in sram.values())
    print(f"partition: {len(sram)} SRAMs at {min(sram.values()):.3f} to {max(sram.values()):.3f} mW "
          f"({sram_path}), each counted at no less than {args.sram_mw} mW, {sram_increase:+.2f} mW")
    increase = {"partition": sram_increase, "top": copies * sram_increase}

    figures = read_shift_power(args.shift_power)
    partition_shift = figures.get(("shift_power_mw", "partition"))
    partition_registers = figures.get(("shift_registers", "partition"))
    notes = []
    if partition_shift is not None:
        # The top's own shift power is taken as the partition's per register,
        # and the top's grid carries every partition's current as well.
        top_registers = sum(1 for c in design.components.values()
                            if re.match(r"(SDF|DFF|DHL|DLL)", c["master"]))
        shift = {"partition": partition_shift,
                 "top": copies * partition_shift + partition_shift / partition_registers * top_registers}
        notes.append(f"partition shift power simulated ({args.shift_power}); the top's own "
                     f"{top_registers} registers ESTIMATE at the partition's power per register")
    else:
        shift = None
        notes.append("ESTIMATE: no scan-shift power run, so peak is taken as full load")

    # The drop was analysed at the workload power, so the scale is taken from that power and
    # not from full load, which holds the SRAMs' increase.
    levels = []
    for level, report_path in (("partition", args.partition_report), ("top", args.top_report)):
        workload_mw, worst_pct, rails = read_report(report_path)
        full_mw = workload_mw + increase[level]
        peak_mw = max(full_mw, shift[level]) if shift else full_mw
        scale = args.factor * peak_mw / workload_mw
        source = ""
        if not rails:
            rails = {"VDD": worst_pct, "VSS": worst_pct}
            source = ", both rails taken at the worst net's drop"
        shift_text = f"{shift[level]:.1f} mW" if shift else "not run"
        print(f"{level}: workload {workload_mw:.1f} mW, full load {full_mw:.1f} mW, scan shift {shift_text}, "
              f"peak {peak_mw:.1f} mW, drop scaled by {scale:.3f}{source}")
        levels.append({rail: pct * scale for rail, pct in rails.items()})
    for note in notes:
        print(note)

    over = []
    for rail in sorted(set(levels[0]) | set(levels[1])):
        if rail not in levels[0] or rail not in levels[1]:
            raise CheckError(f"rail {rail} is not reported at both levels")
        for level, drops, share in (("partition", levels[0], args.partition_share),
                                    ("top", levels[1], args.top_share)):
            if drops[rail] > share:
                over.append(f"{rail} {level} {drops[rail]:.3f}% over its share of {share}%")
            print(f"{rail}: {level} {drops[rail]:.3f}% against its share of {share}%")
            print(f"FIGURE ir_drop_peak_pct {level} {rail} {drops[rail]:.3f}")
        total = levels[0][rail] + levels[1][rail]
        if total > args.limit:
            over.append(f"{rail} sum {total:.3f}% over {args.limit}%")
        print(f"{rail}: partition {levels[0][rail]:.3f}% + top {levels[1][rail]:.3f}% = {total:.3f}% "
              f"against {args.limit}%")
        print(f"FIGURE ir_drop_peak_pct {rail} {total:.3f}")
    for line in over:
        print(f"drop too high: {line}")
    print("ESTIMATE")
    return verdict(not over)


def band_list(low, high, origin, pitch, offset, height):
    bands = []
    first = math.floor((low - origin) / pitch) - 1
    period = first
    while origin + period * pitch < high:
        start = origin + period * pitch + offset
        bands.append((start, start + height))
        period += 1
    return [band for band in bands if band[1] > low and band[0] < high]


def m6_bands(args):
    lef = read_lefs(args.lef)
    design = Def(args.def_path)
    unit = design.dbu
    pitch, offset, height = (round(value * unit) for value in (args.pitch, args.offset, args.height))

    # bands of the partition from its own edge, or over each row of partitions at the top
    regions = []
    blocks = [footprint(c, macro_of(lef, c["master"]), unit) for c in design.components.values()
              if c["master"] in lef.macros and kind_of(lef, c["master"]) == "block"
              and c["location"] is not None and lef.macros[c["master"]]["class"].startswith("BLOCK")
              and c["master"] != args.ignore_block]
    if blocks:
        for low, high in sorted({(box[1], box[3]) for box in blocks}):
            regions += band_list(low, high, low, pitch, offset, height)
    else:
        regions = band_list(design.die[1], design.die[3], design.die[1], pitch, offset, height)
    if not regions:
        raise CheckError("no band falls on the design")
    layer = args.layer
    half_width = round(lef.layer_width.get(layer, 0) * unit / 2)
    if half_width == 0:
        raise CheckError(f"the LEFs give no width of {layer}")

    shapes = []
    for table, kind in ((design.nets, "signal"), (design.special_nets, "power")):
        for name, net in table.items():
            for segment in net["routing"]:
                for rect in segment["rects"]:
                    if segment["layer"] == layer:
                        shapes.append((kind, name, rect))
                if segment["layer"] == layer:
                    half = half_width if segment["width"] is None else segment["width"] // 2
                    for (x0, y0), (x1, y1) in zip(segment["points"], segment["points"][1:]):
                        shapes.append((kind, name, (min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half)))
                for via, (x, y), array in segment["vias"]:
                    rects = via_rects(via, layer, design.vias, lef)
                    count_x, count_y, step_x, step_y = array or (1, 1, 0, 0)
                    for column in range(count_x):
                        for row in range(count_y):
                            dx, dy = x + column * step_x, y + row * step_y
                            for rect in rects:
                                shapes.append((kind, name, (dx + rect[0], dy + rect[1], dx + rect[2], dy + rect[3])))

    hits = []
    for kind, name, (x0, y0, x1, y1) in shapes:
        for low, high in regions:
            if y0 < high and y1 > low and x1 > x0:
                hits.append((kind, name, x0, y0, x1, y1, low, high))
                break
    print(f"{design.design}: {len(regions)} bands of {args.height} um every {args.pitch} um, "
          f"{len(shapes)} {layer} shapes checked")
    for kind, name, x0, y0, x1, y1, low, high in hits[:10]:
        print(f"  {kind} {name} ({x0 / unit:.3f} {y0 / unit:.3f}) ({x1 / unit:.3f} {y1 / unit:.3f}) "
              f"in the band {low / unit:.3f} to {high / unit:.3f}")
    print(f"FIGURE m6_band_shapes {design.design} {len(hits)}")
    return verdict(not hits)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--target", type=float, default=54.0)
    command.add_argument("--tolerance", type=float, default=1.0)

    command = commands.add_parser("channels")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--limit", type=float, default=10.0)

    command = commands.add_parser("slvt")
    command.add_argument("--partition-def", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--block", default="fce_partition")
    command.add_argument("--suffix", default="_SL")
    command.add_argument("--limit", type=float, default=32.0)

    command = commands.add_parser("chains")
    command.add_argument("--partition-chains", required=True)
    command.add_argument("--top-chains", required=True)

    command = commands.add_parser("scan-wiring")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--limit", type=float, default=4.0)

    command = commands.add_parser("ir-drop")
    command.add_argument("--partition-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--shift-power")
    command.add_argument("--top-def", required=True)
    command.add_argument("--block", default="fce_partition")
    command.add_argument("--factor", type=float, default=1.25)
    command.add_argument("--limit", type=float, default=3.0)
    command.add_argument("--partition-share", type=float, default=0.75)
    command.add_argument("--top-share", type=float, default=2.25)
    command.add_argument("--sram-master", default="fakeregfile_128x64")
    command.add_argument("--sram-mw", type=float, default=2.5)

    command = commands.add_parser("m6-bands")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--layer", default="M6")
    command.add_argument("--pitch", type=float, default=6.48)
    command.add_argument("--offset", type=float, default=2.16)
    command.add_argument("--height", type=float, default=2.16)
    command.add_argument("--ignore-block", default="fakeregfile_128x64")

    for command in commands.choices.values():
        command.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    handlers = {"utilization": utilization, "channels": channels, "slvt": slvt, "chains": chain_balance,
                "scan-wiring": scan_wiring, "ir-drop": ir_drop, "m6-bands": m6_bands}
    try:
        return handlers[args.command](args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{args.command}: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
