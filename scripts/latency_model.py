#!/usr/bin/env python3
# ============================================================================
# latency_model.py  Window latency of a graph table, cycle model
# ============================================================================

"""Cycle model of one window's schedule on an idle, initialized decoder.

The layer pass follows the controller's rules (design specification,
sections 4.3 and 4.5): one read decision per cycle, a read waits while its
word's write is pending, the last read of a slice waits until at most one
output pulse of the previous slice is left, and the edges of a slice pulse
in read order, each write readable 12 cycles after its pulse. The post
passes follow section 5.1. The order of reads within a layer is a policy:
"table" is the controller's, "sorted" reads each layer's slices and words
in the order in which their writes become readable, as a scheduler that
knows every write time would.

    latency_model.py TABLE.hex [...]          latency of each table
    latency_model.py --search N --seed S      hill climb over legal tables
"""

import argparse
import random
import sys

# Cycles outside the model's passes: capture, start, count and queue
FIXED_CYCLES = 21


def read_table(path):
    entries = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            entries.append(int(line, 16))
    if len(entries) != 40:
        sys.exit(f"{path}: {len(entries)} entries, 40 expected")
    return entries


def layers_of(entries):
    layers = []
    current = []
    for index, value in enumerate(entries):
        current.append((value & 15, (value >> 4) & 127))
        if value & 0x8000 or index == 39:
            layers.append(current)
            current = []
    return layers


def legal(entries):
    layers = layers_of(entries)
    start = 0
    seen = []
    for layer in layers:
        value = (entries[start] >> 12) & 7
        if any(((entries[start + i] >> 12) & 7) != value for i in range(len(layer))):
            return False
        seen.append(value)
        if len({column for column, _ in layer}) != len(layer):
            return False
        if any(shift >= 96 for _, shift in layer):
            return False
        start += len(layer)
    return sorted(seen) == list(range(6))


def word(column, shift, slice_index):
    return 3 * column + (slice_index + shift % 3) % 3


def slices_table(layer, ready):
    return [[word(c, s, k) for c, s in layer] for k in range(3)]


def slices_sorted(layer, ready):
    slices = [sorted((word(c, s, k) for c, s in layer), key=lambda w: ready.get(w, -1000)) for k in range(3)]
    slices.sort(key=lambda words: max(ready.get(w, -1000) for w in words))
    return slices


POLICIES = {"table": slices_table, "sorted": slices_sorted}


def latency(entries, policy="table", write_latency=12, post_wait=7):
    order = POLICIES[policy]
    layers = layers_of(entries)
    column_degree = [0] * 16
    for layer in layers:
        for column, _ in layer:
            column_degree[column] += 1
    ready = {}
    first_read = 0
    for iteration in range(6):
        cycle = first_read - 1
        previous_last = -1000
        previous_degree = 0
        last_pulse = -1000
        for layer in layers:
            degree = len(layer)
            for words in order(layer, ready):
                for position, w in enumerate(words):
                    decision = max(cycle + 1, ready.get(w, -1000))
                    if position == degree - 1:
                        decision = max(decision, previous_last + previous_degree)
                    cycle = decision
                for position, w in enumerate(words):
                    ready[w] = cycle + 1 + position + write_latency
                previous_last = cycle
                previous_degree = degree
                last_pulse = cycle + degree

        # Post pass: slots of column reads, each at least the recheck of the previous column
        kind = "first" if iteration == 0 else ("final" if iteration == 5 else "update")
        slot_start = cycle + 1
        for column in range(16 if kind != "final" else 17):
            if column == 16:
                reads = [None] * 5
            elif kind == "first":
                reads = [("P", 3 * column + k) for k in range(3)]
            else:
                reads = [read for k in range(3) for read in (("S", 3 * column + k), ("P", 3 * column + k))]
                if kind == "final" and column > 0:
                    reads += [None] * (1 if column % 2 else 2)
            position = slot_start
            for read in reads:
                if read and read[0] == "P":
                    need = ready.get(read[1], -1000)
                    if kind != "final":
                        need = max(need, last_pulse + post_wait)
                    position = max(position, need)
                position += 1
            recheck = column_degree[column - 1] if column > 0 else 0
            slot_start = max(position, slot_start + max(recheck, 1))
        first_read = slot_start
    return slot_start + FIXED_CYCLES


def random_table(rng):
    while True:
        degrees = [rng.randint(1, 16) for _ in range(5)]
        if 1 <= 40 - sum(degrees) <= 16:
            degrees.append(40 - sum(degrees))
            break
    layers = [[(column, rng.randrange(96)) for column in rng.sample(range(16), degree)] for degree in degrees]
    return layers


def encode(layers):
    entries = []
    for value, layer in enumerate(layers):
        for index, (column, shift) in enumerate(layer):
            entries.append((0x8000 if index == len(layer) - 1 else 0) | (value << 12) | (shift << 4) | column)
    return entries


def mutate(layers, rng):
    layers = [list(layer) for layer in layers]
    choice = rng.randrange(4)
    a = rng.randrange(6)
    if choice == 0:
        i = rng.randrange(len(layers[a]))
        layers[a][i] = (layers[a][i][0], rng.randrange(96))
    elif choice == 1 and len(layers[a]) > 1:
        i, j = rng.sample(range(len(layers[a])), 2)
        layers[a][i], layers[a][j] = layers[a][j], layers[a][i]
    elif choice == 2:
        free = [c for c in range(16) if c not in [column for column, _ in layers[a]]]
        if free:
            i = rng.randrange(len(layers[a]))
            layers[a][i] = (rng.choice(free), layers[a][i][1])
    else:
        b = rng.randrange(6)
        if a != b and len(layers[a]) > 1 and len(layers[b]) < 16:
            column, shift = layers[a].pop(rng.randrange(len(layers[a])))
            free = [c for c in range(16) if c not in [c2 for c2, _ in layers[b]]]
            if column not in free:
                column = rng.choice(free)
            layers[b].insert(rng.randrange(len(layers[b]) + 1), (column, shift))
    return layers


def search(steps, seed, policy, restarts=3):
    rng = random.Random(seed)
    best_value, best_layers = 0, None
    for _ in range(restarts):
        layers = random_table(rng)
        value = latency(encode(layers), policy)
        for _ in range(steps):
            candidate = mutate(layers, rng)
            candidate_value = latency(encode(candidate), policy)
            if candidate_value >= value:
                layers, value = candidate, candidate_value
        if value > best_value:
            best_value, best_layers = value, layers
    return best_value, encode(best_layers)


def main():
    parser = argparse.ArgumentParser(description="window latency of graph tables, cycle model")
    parser.add_argument("tables", nargs="*")
    parser.add_argument("--policy", choices=sorted(POLICIES), default="table")
    parser.add_argument("--search", type=int, default=0, help="hill-climb steps per restart")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.search:
        value, entries = search(args.search, args.seed, args.policy)
        if not legal(entries):
            sys.exit("search: an illegal table came out")
        print(f"{value} " + " ".join(f"{entry:04X}" for entry in entries))
        return
    if not args.tables:
        parser.error("no table given")
    for path in args.tables:
        entries = read_table(path)
        if not legal(entries):
            sys.exit(f"{path}: not a legal table (interface specification, section 4.4)")
        print(f"{path} {latency(entries, args.policy)}")


if __name__ == "__main__":
    main()
