#!/usr/bin/env python3
import argparse
import sys

WINDOW = 64
MARGIN = 256


def read_description(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = {"length": None, "parity": None, "scan_in": None, "scan_out": None}
                chains[int(words[1])] = current
            elif current is not None and words[0] == "length":
                current["length"] = int(words[1])
            elif current is not None and words[0] == "parity_at_scan_out":
                current["parity"] = int(words[1])
            elif current is not None and words[0] in ("scan_in", "scan_out"):
                current[words[0]] = int(words[1].split("[")[1].rstrip("]"))
    for index, chain in chains.items():
        if None in chain.values():
            raise ValueError(f"chain {index} is incomplete in {path}")
    return chains


def pattern(seed, count):
    # A 16-bit maximal LFSR repeats no 64-bit window within 65,535 bits, so
    # the last bits out of a chain give its length unambiguously.
    state = (seed * 40503) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        bits.append(bit)
    return bits


def write_stimulus(args):
    chains = read_description(args.description)
    width = max(max(chain["scan_in"] for chain in chains.values()) + 1, args.ports)
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    columns = {chain["scan_in"]: pattern(chain["scan_in"] + 1, cycles) for chain in chains.values()}
    with open(args.stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[port][cycle]) if port in columns else "0"
                                 for port in reversed(range(width))) + "\n")
    with open(args.stimulus + ".cycles", "w") as handle:
        handle.write(f"{cycles}\n")
    return 0


def check(args):
    chains = read_description(args.description)
    inputs = [line.strip() for line in open(args.stimulus) if line.strip()]
    outputs = [line.strip() for line in open(args.response) if line.strip()]
    cycles = len(inputs)
    failed = False
    if len(outputs) != cycles + 1:
        print(f"scan shift: {len(outputs)} output samples for {cycles} cycles, the run did not complete")
        print("FAIL")
        return 1
    width_in = len(inputs[0])
    width_out = len(outputs[0])
    print(f"{'chain':>5} {'in':>4} {'out':>4} {'length':>7} {'measured':>8} {'parity':>6} {'measured':>8}  verdict")
    for index in sorted(chains):
        chain = chains[index]
        column_in = width_in - 1 - chain["scan_in"]
        column_out = width_out - 1 - chain["scan_out"]
        sent = "".join(line[column_in] for line in inputs)
        seen = "".join(line[column_out] for line in outputs)
        length = chain["length"]
        parity = chain["parity"]
        flip = str.maketrans("01", "10")

        # every bit that has passed the whole chain must come out as described
        expected = sent[:cycles + 1 - length]
        if parity:
            expected = expected.translate(flip)
        observed = seen[length:]
        mismatches = sum(1 for a, b in zip(expected, observed) if a != b)

        # the length and parity that the last bits out imply, found independently
        window = seen[-WINDOW:]
        found = []
        for measured_parity, text in ((0, sent), (1, sent.translate(flip))):
            start = text.find(window)
            while start >= 0:
                found.append((cycles + 1 - WINDOW - start, measured_parity))
                start = text.find(window, start + 1)
        measured_length, measured_parity = found[0] if len(found) == 1 else ("?", "?")
        ok = mismatches == 0 and len(expected) > 0 and found == [(length, parity)]
        failed |= not ok
        print(f"{index:5d} {chain['scan_in']:4d} {chain['scan_out']:4d} {length:7d} {measured_length!s:>8} "
              f"{parity:6d} {measured_parity!s:>8}  {'PASS' if ok else 'FAIL'}"
              + ("" if ok else f" ({mismatches} of {len(expected)} bits differ)"))
    print(f"FIGURE scan_chains_shifted {len(chains)}")
    print(f"FIGURE scan_shift_cycles {cycles}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["stimulus", "check"])
    parser.add_argument("--description", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--response")
    parser.add_argument("--ports", type=int, default=0)
    args = parser.parse_args()
    try:
        if args.step == "stimulus":
            return write_stimulus(args)
        return check(args)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan shift: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
