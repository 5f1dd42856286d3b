#!/usr/bin/env python3
"""Order the flops of one scan chain for the least wiring.

Input, one line a flop in the starting order: its scan input's x and y, then
the x and y of each point on its output net that the next scan input could
branch from (the output pin and its functional loads). The first and last
flop stay where they are. Output: the new order, as indices into the input,
one a line.

A hop from flop a to flop b costs the Manhattan distance from the nearest
point of a's output net to b's scan input, which is what the router adds.
The order is improved by two moves until neither gains: a stretch reversed
(two-opt), and a stretch of one to three flops moved elsewhere, either way
round (or-opt). Candidate moves join each flop only to its nearest
neighbours by that cost.
"""
import sys

NEIGHBOURS = 20
SEGMENT = 5


def read(path):
    sinks, sources = [], []
    with open(path) as handle:
        for line in handle:
            values = [int(word) for word in line.split()]
            if not values:
                continue
            if len(values) < 4 or len(values) % 2:
                raise SystemExit(f"{path}: malformed line: {line.strip()}")
            sinks.append((values[0], values[1]))
            sources.append([(values[k], values[k + 1]) for k in range(2, len(values), 2)])
    return sinks, sources


def main():
    sinks, sources = read(sys.argv[1])
    count = len(sinks)
    if count < 4:
        print("\n".join(str(k) for k in range(count)))
        return

    def cost(a, b):
        x, y = sinks[b]
        return min(abs(sx - x) + abs(sy - y) for sx, sy in sources[a])

    # nearest neighbours by cost, both ways, from a coarse grid of scan inputs
    bucket = max(1, int((max(x for x, _ in sinks) - min(x for x, _ in sinks) + 1) / 64))
    grid = {}
    for k, (x, y) in enumerate(sinks):
        grid.setdefault(x // bucket, []).append(k)
    keys = sorted(grid)

    def near(a):
        xs = [sx for sx, _ in sources[a]]
        low, high = min(xs) // bucket, max(xs) // bucket
        found = []
        reach = 0
        while len(found) < 4 * NEIGHBOURS and reach <= len(keys) + 1:
            found = [k for key in range(low - reach, high + reach + 1) for k in grid.get(key, ()) if k != a]
            reach += 1
        return found

    out = []
    into = [[] for _ in range(count)]
    for a in range(count):
        ranked = sorted(near(a), key=lambda b: cost(a, b))[:NEIGHBOURS]
        out.append(ranked)
        for b in ranked:
            into[b].append(a)

    order = list(range(count))

    def total(sequence):
        return sum(cost(sequence[k], sequence[k + 1]) for k in range(len(sequence) - 1))

    start = total(order)
    improved = True
    while improved:
        improved = False
        # two-opt with prefix sums of the hops both ways
        forward = [0]
        backward = [0]
        for k in range(count - 1):
            forward.append(forward[-1] + cost(order[k], order[k + 1]))
            backward.append(backward[-1] + cost(order[k + 1], order[k]))
        where = {flop: k for k, flop in enumerate(order)}
        i = 1
        while i < count - 1:
            a = order[i - 1]
            best, best_j = 0, None
            for c in out[a]:
                j = where[c]
                if j <= i or j >= count - 1:
                    continue
                b, e = order[i], order[j + 1]
                before = cost(a, b) + forward[j] - forward[i] + cost(c, e)
                after = cost(a, c) + backward[j] - backward[i] + cost(b, e)
                if before - after > best:
                    best, best_j = before - after, j
            if best_j is not None:
                order[i:best_j + 1] = order[i:best_j + 1][::-1]
                improved = True
                forward = [0]
                backward = [0]
                for k in range(count - 1):
                    forward.append(forward[-1] + cost(order[k], order[k + 1]))
                    backward.append(backward[-1] + cost(order[k + 1], order[k]))
                where = {flop: k for k, flop in enumerate(order)}
            i += 1
        # or-opt: a stretch of one to three flops moved next to a neighbour
        for length in range(1, SEGMENT + 1):
            i = 1
            while i + length < count:
                where = None
                segment = order[i:i + length]
                p, n = order[i - 1], order[i + length]
                removed = cost(p, segment[0]) + cost(segment[-1], n) - cost(p, n)
                inner = sum(cost(segment[k], segment[k + 1]) for k in range(length - 1))
                inner_reversed = sum(cost(segment[k + 1], segment[k]) for k in range(length - 1))
                rest = order[:i] + order[i + length:]
                position = {flop: k for k, flop in enumerate(rest)}
                best, best_move = 0, None
                candidates = set()
                for flop in segment:
                    for other in into[flop] + out[flop]:
                        if other in position:
                            k = position[other]
                            candidates.add(k)
                            candidates.add(k - 1)
                for k in candidates:
                    if k < 0 or k >= len(rest) - 1:
                        continue
                    u, v = rest[k], rest[k + 1]
                    gain_forward = removed - (cost(u, segment[0]) + inner + cost(segment[-1], v) - cost(u, v)) + inner
                    gain_reversed = removed - (cost(u, segment[-1]) + inner_reversed + cost(segment[0], v) - cost(u, v)) + inner
                    if gain_forward > best:
                        best, best_move = gain_forward, (k, segment)
                    if gain_reversed > best:
                        best, best_move = gain_reversed, (k, segment[::-1])
                if best_move is not None:
                    k, piece = best_move
                    order = rest[:k + 1] + piece + rest[k + 1:]
                    improved = True
                i += 1
    end = total(order)
    if end > start:
        raise SystemExit(f"order grew from {start} to {end}")
    print(f"scan order: {start} to {end}", file=sys.stderr)
    print("\n".join(str(k) for k in order))


main()
