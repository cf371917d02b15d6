#!/usr/bin/env python3
# ============================================================================
# latency_model.py  Window latency of a graph table, cycle model
# ============================================================================

"""Cycle model of one window's schedule on an idle, initialized decoder.

The latency runs from the last syndrome beat at the west pins to the
correction beat at the east pins, with early stop off. The schedule is a
policy:

"lookahead" is the controller's schedule, and the model follows its
registers cycle by cycle through all six iterations. Within a slice the
entries whose column block the next layer names are read first, and an
entry waits while its word has a write pending. The edges pulse in read
order. The last entry of each column block forms the word's state from its
pulse, with the state read booked 9 cycles after the pulse, and the pulse 3
cycles after a state pulse that writes is left out. Words of column blocks
that no layer names, and words whose last pulse came before the previous
iteration's recheck settled, get a virtual pulse in a cycle without a layer
pulse. The final pass reads the 24 mask words once every decision of the
last iteration is in.

"table" reads each slice in table order, and a post pass over the 16 column
blocks follows each layer pass. A read waits while its word's write is
pending, the last read of a slice waits until at most one output pulse of
the previous slice is left, and each write is readable 12 cycles after its
pulse. "sorted" keeps these rules and reads each layer's slices and words in
the order in which their writes become readable, as a scheduler that knows
every write time would.

The hill climb starts from random tables, or from the tables given.

    latency_model.py TABLE.hex [...]                  latency of each table
    latency_model.py --search N --seed S [TABLE.hex]  hill climb over tables
"""

import argparse
import collections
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

# Lookahead schedule: pulse pipeline stages and the read candidate
FIRST = 0
UPDATE = 1
FINAL = 2

Stage = collections.namedtuple("Stage", "valid virtual prior state kind word column")
Candidate = collections.namedtuple("Candidate", "word entry index last slice final iteration")

IDLE_STAGE = Stage(False, False, False, False, FIRST, 0, 0)
ALL_WORDS = (1 << 48) - 1


def iteration_kind(iteration):
    return FIRST if iteration == 0 else (FINAL if iteration == 5 else UPDATE)


def lookahead_cycles(entries):
    """Cycles of the layer and post phases, from the first layer cycle."""
    column = [value & 15 for value in entries]
    rest = [((value >> 4) & 127) % 3 for value in entries]
    layers = layers_of(entries)
    slice_words = [[3 * column[e] + (rest[e] + k) % 3 for k in range(3)] for e in range(40)]

    # Table flags, as initialization forms them
    final = [column[e] not in column[e + 1:] for e in range(40)]
    layer_masks = []
    following = []
    start = 0
    for index, layer in enumerate(layers):
        layer_masks.append(((1 << len(layer)) - 1) << start)
        next_columns = {c for c, _ in layers[index + 1]} if index + 1 < len(layers) else set()
        following += [c in next_columns for c, _ in layer]
        start += len(layer)
    named_words = 0
    for c in set(column):
        named_words |= 7 << (3 * c)
    column_entries = [sum(1 << e for e in range(40) if column[e] == c) for c in range(16)]

    # Window and scoreboard
    posting = False
    iteration = 0
    settled = 0
    scoreboard = 0

    # Read picker
    pick_slice = 0
    layer_index = 0
    pending = layer_masks[0]
    picks_done = False
    pick_count = 0
    candidate = None
    slice_reads = []

    # Output sequencer and virtual pulses
    output_entries = []
    output_remaining = 0
    output_slice = 0
    output_iteration = 0
    reads_done = False
    virtual_words = ALL_WORDS & ~named_words
    deferred_word = None
    stages = [IDLE_STAGE] * 15

    # Decisions, recheck queue and masks
    decision_count = 0
    column_count = [0] * 16
    check_pending = False
    check_wait = 0
    check_queue = 0
    mask_index = 0

    cycle = 0
    while True:
        # Output pulse, booked state reads and the read decision
        blocked = (stages[3].state and stages[3].kind != FINAL) or stages[7].prior
        pulse = output_remaining != 0 and not blocked
        booked = ((stages[8].virtual and not stages[8].prior and stages[8].kind != FIRST)
                  or (stages[9].state and ((stages[9].virtual and not stages[9].prior) or stages[9].kind != FIRST)))
        unpulsed = output_remaining - pulse
        issue = (not posting and candidate is not None and not booked
                 and not (candidate.last and unpulsed)
                 and not (unpulsed and unpulsed + candidate.index >= 16))
        if pulse:
            entry = output_entries[-output_remaining]
            state = final[entry] and output_iteration <= settled
            deferred = final[entry] and output_iteration > settled
            first_stage = Stage(True, False, False, state, iteration_kind(output_iteration),
                                slice_words[entry][output_slice], column[entry])

        # Next candidate: the next layer's columns first, then table order,
        # each among the words without a pending write
        pick = None
        if not posting and not picks_done and (candidate is None or issue):
            ready = []
            bits = pending
            while bits:
                e = (bits & -bits).bit_length() - 1
                bits &= bits - 1
                w = slice_words[e][pick_slice]
                if not (scoreboard >> w & 1) and not (candidate and candidate.word == w):
                    ready.append(e)
            if ready:
                preferred = [e for e in ready if following[e]]
                pick = preferred[0] if preferred else ready[0]

        # Virtual pulse in a cycle without a layer pulse
        virtual = False
        if not posting and not pulse and iteration <= settled:
            allowed = virtual_words & ~scoreboard
            if stages[1].state:
                allowed &= ~named_words
            if allowed:
                virtual = True
                virtual_choice = allowed & -allowed
                virtual_word = virtual_choice.bit_length() - 1
                first_stage = Stage(False, True, not (named_words >> virtual_word & 1), True,
                                    iteration_kind(iteration), virtual_word, virtual_word // 3)
        if not pulse and not virtual:
            first_stage = IDLE_STAGE
        layer_done = (reads_done and virtual_words == 0 and deferred_word is None
                      and (output_remaining == 0 or iteration <= settled))

        # Recheck settled, mask reads, and the end of the final pass
        check_event = check_wait == 1 and settled < 5
        mask_issue = posting and decision_count == 48 and mask_index != 24
        if posting and mask_index == 24 and check_queue == 0 and not check_pending:
            return cycle + 1

        # Scoreboard
        if stages[11].valid:
            scoreboard &= ~(1 << stages[11].word)
        if issue:
            scoreboard |= 1 << candidate.word

        # Read list and output sequencer
        if issue:
            slice_reads.append(candidate.entry)
            reads_done = reads_done or candidate.final
        if issue and candidate.last:
            output_entries = slice_reads
            slice_reads = []
            output_remaining = len(output_entries)
            output_slice = candidate.slice
            output_iteration = candidate.iteration
        elif pulse:
            output_remaining -= 1

        # Words left for virtual pulses, a deferred word a cycle after its pulse
        if virtual:
            virtual_words &= ~virtual_choice
        if deferred_word is not None:
            virtual_words |= 1 << deferred_word
        deferred_word = first_stage.word if pulse and deferred else None

        # Candidate register and picker
        if pick is not None:
            slice_end = pending == 1 << pick
            last_layer = layer_index == len(layers) - 1
            candidate = Candidate(slice_words[pick][pick_slice], pick, pick_count, slice_end, pick_slice,
                                  slice_end and pick_slice == 2 and last_layer, iteration)
            if not slice_end:
                pending &= ~(1 << pick)
                pick_count += 1
            elif pick_slice != 2:
                pick_count = 0
                pick_slice += 1
                pending = layer_masks[layer_index]
            elif last_layer:
                picks_done = True
                pending = 0
            else:
                pick_count = 0
                pick_slice = 0
                layer_index += 1
                pending = layer_masks[layer_index]
        elif issue:
            candidate = None

        # Decision count and recheck queue, from stage 14
        formed = stages[14]
        complete = formed.state and column_count[formed.column] == 2
        if check_event:
            next_pending = False
        elif formed.state and decision_count == 47:
            next_pending = True
        elif check_pending and check_queue == 0:
            next_pending = False
        else:
            next_pending = check_pending
        if check_event:
            check_wait = 0
        elif check_pending and check_queue == 0:
            check_wait = 9
        elif check_wait:
            check_wait -= 1
        check_pending = next_pending
        if check_event:
            decision_count = 0
            column_count = [0] * 16
            settled += 1
        elif formed.state:
            decision_count += 1
            column_count[formed.column] = (column_count[formed.column] + 1) & 3
        check_queue &= check_queue - 1
        if complete:
            check_queue |= column_entries[formed.column]

        # Pulse pipeline and mask count
        stages = [IDLE_STAGE, first_stage] + stages[1:14]
        if mask_issue:
            mask_index += 1

        # Next iteration, or the final pass
        if not posting and layer_done:
            if iteration == 5:
                posting = True
            else:
                iteration += 1
                virtual_words = ALL_WORDS & ~named_words
                reads_done = False
                pick_slice = 0
                layer_index = 0
                pending = layer_masks[0]
                picks_done = False
                pick_count = 0
        cycle += 1


def latency(entries, policy="lookahead", write_latency=12, post_wait=7):
    if policy == "lookahead":
        return lookahead_cycles(entries) + FIXED_CYCLES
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
    choice = rng.randrange(5)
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
    elif choice == 3:
        b = rng.randrange(6)
        layers[a], layers[b] = layers[b], layers[a]
    else:
        b = rng.randrange(6)
        if a != b and len(layers[a]) > 1 and len(layers[b]) < 16:
            column, shift = layers[a].pop(rng.randrange(len(layers[a])))
            free = [c for c in range(16) if c not in [c2 for c2, _ in layers[b]]]
            if column not in free:
                column = rng.choice(free)
            layers[b].insert(rng.randrange(len(layers[b]) + 1), (column, shift))
    return layers


def search(steps, seed, policy="lookahead", starts=(), restarts=3):
    rng = random.Random(seed)
    best_value, best_layers = 0, None
    for restart in range(max(restarts, len(starts))):
        layers = layers_of(starts[restart % len(starts)]) if starts else random_table(rng)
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
    parser.add_argument("--policy", choices=["lookahead"] + sorted(POLICIES), default="lookahead")
    parser.add_argument("--search", type=int, default=0, help="hill-climb steps per restart")
    parser.add_argument("--restarts", type=int, default=3, help="restarts from random tables")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.search:
        starts = [read_table(path) for path in args.tables]
        if not all(legal(entries) for entries in starts):
            sys.exit("search: a starting table is not legal (interface specification, section 4.4)")
        value, entries = search(args.search, args.seed, args.policy, starts, 0 if starts else args.restarts)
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
