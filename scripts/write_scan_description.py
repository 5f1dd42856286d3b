#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Def, Lef, Liberty, evaluate, unescape


class ChainError(Exception):
    pass


class Netlist:
    def __init__(self, design, lef, liberty):
        self.design = design
        self.lef = lef
        self.liberty = liberty
        self.net_of = {}
        self.driver = {}
        for name, net in design.nets.items():
            for inst, pin in net["connections"]:
                self.net_of[(inst, pin)] = name
                if self.is_driver(inst, pin):
                    if name in self.driver:
                        raise ChainError(f"net {unescape(name)} has two drivers")
                    self.driver[name] = (inst, pin)

    def master(self, inst):
        return self.design.components[inst]["master"]

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.design.pins.get(pin, {}).get("direction") == "INPUT"
        master = self.master(inst)
        if master in self.liberty.cells:
            return self.liberty.cells[master]["pins"].get(pin, {}).get("direction") == "output"
        if master in self.lef.macros:
            return self.lef.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
        raise ChainError(f"no view of {master}")


def cell_kind(cell, pin):
    function = cell["pins"][pin]["function"].replace(" ", "").strip("()")
    inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
    # inversion from the scan input to the output: the stored state, then the output's own
    if cell["ff"] and function in cell["ff"]:
        if "SI" not in cell["pins"]:
            raise ChainError("plain flip-flop")
        shift = {name: 0 for name in inputs}
        shift.update(SE=1, SI=1)
        stored = evaluate(cell["next_state"], shift)
        return "flop", "SI", (not stored) != (function == cell["ff"][1])
    if cell["latch"] and function in cell["latch"]:
        if "D" not in inputs:
            raise ChainError("latch without D")
        stored = evaluate(cell["next_state"], {name: 1 for name in inputs})
        return "latch", "D", (not stored) != (function == cell["latch"][1])
    if len(inputs) == 1:
        if function == inputs[0]:
            return "buffer", inputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "buffer", inputs[0], True
    raise ChainError(f"function {function}")


def trace_chain(netlist, out_port, blocks):
    # from the scan output port back to the scan input that feeds it
    items = []
    net = netlist.design.pins[out_port]["net"]
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"loop at net {unescape(net)}")
        seen.add(net)
        if net not in netlist.driver:
            raise ChainError(f"net {unescape(net)} has no driver")
        inst, pin = netlist.driver[net]
        if inst == "PIN":
            items.reverse()
            return pin, items
        master = netlist.master(inst)
        if master in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ChainError(f"{unescape(inst)}/{pin} of {master} is no scan output")
            chain = blocks[master]["chains"][int(match.group(1))]
            items.append(("block", inst, master, chain))
            net = netlist.net_of.get((inst, f"scan_in[{match.group(1)}]"))
        elif master in netlist.liberty.cells:
            try:
                kind, input_pin, inverting = cell_kind(netlist.liberty.cells[master], pin)
            except ChainError as error:
                raise ChainError(f"chain passes {unescape(inst)} ({master}): {error}")
            items.append((kind, inst, master, inverting))
            net = netlist.net_of.get((inst, input_pin))
        else:
            raise ChainError(f"chain passes {unescape(inst)} ({master}), which is no scan flop, latch, buffer or inverter")
        if net is None:
            raise ChainError(f"input of {unescape(inst)} on the chain is not connected")


def describe(design, lef, liberty, blocks):
    netlist = Netlist(design, lef, liberty)
    chains = {}
    outputs = sorted((int(m.group(1)), name) for name in design.pins
                     for m in [re.fullmatch(r"scan_out\[(\d+)\]", name)] if m)
    if not outputs:
        raise ChainError("the design has no scan_out port")
    for index, port in outputs:
        in_port, items = trace_chain(netlist, port, blocks)
        elements = []
        latches = []
        parity = 0
        for kind, inst, master, detail in items:
            if kind == "buffer":
                parity ^= detail
            elif kind == "latch":
                parity ^= detail
                latches.append({"after": len(elements), "instance": unescape(inst), "cell": master})
            elif kind == "flop":
                elements.append({"instance": unescape(inst), "cell": master, "parity_in": parity})
                parity ^= detail
            else:
                base = len(elements)
                for element in detail["elements"]:
                    elements.append({"instance": unescape(inst) + "/" + element["instance"],
                                     "cell": element["cell"], "parity_in": parity ^ element["parity_in"]})
                for latch in detail["latches"]:
                    latches.append({"after": base + latch["after"],
                                    "instance": unescape(inst) + "/" + latch["instance"], "cell": latch["cell"]})
                parity ^= detail["parity_out"]
        for element in elements:
            element["parity_out"] = parity ^ element["parity_in"]
        chains[index] = {"scan_in": in_port, "scan_out": port, "elements": elements,
                         "latches": latches, "parity_out": parity}
    return chains


def write_chains(path, design_name, source, chains):
    with open(path, "w") as handle:
        handle.write(f"design {design_name}\n")
        handle.write(f"source {source}\n")
        handle.write("shift scan_en 1 test_mode 1 clock clk rising\n")
        handle.write("parity 1 means the bit is inverted on its way\n")
        handle.write(f"chains {len(chains)}\n")
        for index in sorted(chains):
            chain = chains[index]
            handle.write(f"\nchain {index}\n")
            handle.write(f"scan_in {chain['scan_in']}\n")
            handle.write(f"scan_out {chain['scan_out']}\n")
            handle.write(f"length {len(chain['elements'])}\n")
            handle.write(f"parity_at_scan_out {chain['parity_out']}\n")
            handle.write(f"lockup_latches {len(chain['latches'])}\n")
            for latch in chain["latches"]:
                handle.write(f"lockup between {latch['after'] - 1} {latch['after']} {latch['cell']} {latch['instance']}\n")
            handle.write("# position parity_from_scan_in parity_to_scan_out cell instance\n")
            for position, element in enumerate(chain["elements"]):
                handle.write(f"element {position} {element['parity_in']} {element['parity_out']} "
                             f"{element['cell']} {element['instance']}\n")
            handle.write("end\n")


def tap_description(interface_path, design):
    text = open(interface_path).read()
    match = re.search(r"\nTAP\n---\n(.*?)(\n\S[^\n]*\n[=-]{3,}\n|\Z)", text, re.S)
    if not match:
        raise ChainError("the interface document has no TAP section")
    section = match.group(1)
    header = re.search(r"instruction register has (\d+) bits and captures\s+(\d+)'b([01]+)", section)
    if not header:
        raise ChainError("IR length and capture value not found in the TAP section")
    ir_length = int(header.group(1))
    capture = header.group(3)
    rows = []
    for row in re.findall(r"\n   \* - ([^\n]*)\n     -[ ]?([^\n]*)\n     -[ ]?([^\n]*(?:\n       [^\n]*)*)", section):
        rows.append([" ".join(cell.split()) for cell in row])
    if not rows or rows[0][0] != "Instruction":
        raise ChainError("instruction table not found in the TAP section")
    instructions = rows[1:]
    for name, code, register in instructions:
        if code and not re.fullmatch(r"[01]{%d}" % ir_length, code):
            raise ChainError(f"code {code} of {name} is not {ir_length} bits")

    # the IR in the stitched design must have the documented length
    ir_flops = {m.group(1) for name in design.components
                for m in [re.match(r"u_tap\.ir_shift\\\[(\d+)\\\]", name)] if m}
    if design.design == "tatting_fce" and len(ir_flops) != ir_length:
        raise ChainError(f"u_tap.ir_shift has {len(ir_flops)} flops, the interface gives {ir_length}")

    lines = [f"design {design.design}",
             f"source {interface_path} (TAP) and {design.path}",
             "ports tck tms tdi tdo trst_n",
             f"ir_length {ir_length}",
             f"ir_capture {capture}",
             "reset_instruction IDCODE",
             "shift_order least significant bit first",
             ""]
    for name, code, register in instructions:
        lines.append(f"instruction {name} code {code}" if code else f"instruction {name}")
        length = re.match(r"(\d+) bits?", register)
        if register.startswith("bypass") or name == "BYPASS":
            lines.append("  register BYPASS length 1")
            lines.append("  bit 0 bypass, captures 0")
        elif length:
            lines.append(f"  register {name} length {length.group(1)}")
            meaning = register[length.end():].lstrip(", ")
            idcode = re.fullmatch(r"0x([0-9A-Fa-f]+)", meaning)
            if idcode:
                value = int(idcode.group(1), 16)
                lines.append(f"  value 0x{value:08X}")
                for bit in range(int(length.group(1))):
                    lines.append(f"  bit {bit} {(value >> bit) & 1}")
            elif name == "BIST_STATUS":
                formula = re.search(r"bit 0 ([^,]+), bit 1 \+ 8p \+ b (.+)", meaning)
                if not formula:
                    raise ChainError("BIST_STATUS bit meanings not understood")
                lines.append(f"  bit 0 {formula.group(1)}")
                for partition in range(8):
                    for bank in range(8):
                        lines.append(f"  bit {1 + 8 * partition + bank} fail, partition {partition} bank {bank}")
            else:
                lines.append(f"  bit 0 {meaning}")
        else:
            lines.append(f"  register {register}")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--interface", help="interface document, for the TAP description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    liberty = Liberty()
    for path in args.lib:
        liberty.read(path)

    try:
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            block_chains = describe(Def(path), lef, liberty, {})
            blocks[master] = {"chains": {index: {"elements": chain["elements"], "latches": chain["latches"],
                                                 "parity_out": chain["parity_out"]}
                                         for index, chain in block_chains.items()}}
        design = Def(args.def_path)
        chains = describe(design, lef, liberty, blocks)
        tap = tap_description(args.interface, design) if args.interface else None
    except ChainError as error:
        print(f"scan description: {error}")
        print("FAIL")
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_chains(os.path.join(args.out, "scan_chains.txt"), design.design, args.def_path, chains)
    if tap is not None:
        with open(os.path.join(args.out, "tap.txt"), "w") as handle:
            handle.write(tap)
    lengths = [len(chains[index]["elements"]) for index in sorted(chains)]
    latches = sum(len(chain["latches"]) for chain in chains.values())
    print(f"scan description: {design.design}, {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{latches} lockup latches, written to {args.out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
