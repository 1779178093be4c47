#!/usr/bin/env python3
"""Checks the reference model against the code and decoder rules; exits 1 on any failure."""

import argparse
import math
import os
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gen_cases
import tcm_model as model

WORKERS = 4
failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""), flush=True)
    if not passed:
        failures.append(name)


def random_words(generator, rate, count):
    return [generator.getrandbits(model.BITS_PER_STEP[rate]) for _ in range(count)]


def bit_errors(words, reference):
    return sum(bin(a ^ b).count("1") for a, b in zip(words, reference))


# Encoder


def check_encoder():
    registers = [tuple(model.bit(v, i) for i in range(model.MEMORY)) for v in range(model.STATES)]
    digits = [model.observer_to_digit(r) for r in registers]
    check("observer to digit map is one to one", len(set(digits)) == model.STATES)

    agree = True
    for register, state in zip(registers, digits):
        for x in range(8):
            following = model.observer_next(register, x)
            if model.observer_to_digit(following) != model.digit_next(state, x):
                agree = False
            if register[0] != model.digit_z0(state):
                agree = False
    check("digit form equals observer canonical form", agree)

    generator = random.Random(1)
    holds = True
    for _ in range(50):
        state = 0
        coded = []
        for _ in range(64):
            x = generator.randrange(8)
            coded.append((model.digit_z0(state), x & 1, x >> 1 & 1, x >> 2 & 1))
            state = model.digit_next(state, x)
        for t in range(model.MEMORY, len(coded)):
            total = 0
            for polynomial, index in zip(model.PARITY_CHECKS, range(4)):
                for delay in range(model.MEMORY + 1):
                    total ^= model.bit(polynomial, delay) & coded[t - delay][index]
            holds = holds and total == 0
    check("encoder output satisfies the parity-check equation", holds)

    check("Mx inverse table", model.MX_INVERSE == (0, 2, 5, 7, 3, 1, 6, 4), str(model.MX_INVERSE))
    distinct = all(len(set(model.BRANCH_INPUT[s])) == 8 for s in range(model.STATES))
    check("eight distinct inputs enter every state", distinct)


# Mapping and metrics


def check_mapping():
    points = {model.label_points(z, u) for z in range(16) for u in range(256)}
    check("4D mapping is one to one at 2.75", len(points) == 4096)
    parities = {tuple(p & 1 for p in model.SUBSET_BASE[z]) for z in range(16)}
    check("the 16 subsets differ in coordinate parity", len(parities) == 16)
    expected = {0: [0, 15], 1: [0, 5, 10, 15], 2: [0, 3, 5, 6, 9, 10, 12, 15], 3: list(range(16))}
    check("pattern sets V per rate", model.PATTERNS == expected)


def random_step(generator):
    step = []
    for _ in range(4):
        roll = generator.random()
        if roll < 0.1:
            step.append(None)
        elif roll < 0.2:
            step.append((generator.choice((-16, 15, 0)), generator.choice((-16, 15, 0))))
        else:
            step.append((generator.randint(-16, 15), generator.randint(-16, 15)))
    return tuple(step)


def ordered_labels(rate):
    """Points and uncoded bits of every label of each subset, in the reslicer's order of preference."""
    used = sum(1 << i for i in model.uncoded_in_use(rate))
    points = []
    labels = []
    for z in range(16):
        base = model.SUBSET_BASE[z]
        entries = []
        for u in range(256):
            if u & ~used:
                continue
            vector = model.label_points(z, u)
            pattern = sum((((vector[k] - base[k]) % 4) >> 1) << k for k in range(4))
            far = sum((vector[k] >> 2) << k for k in range(4))
            entries.append((pattern, far, vector, u))
        entries.sort()
        points.append([entry[2] for entry in entries])
        labels.append([entry[3] for entry in entries])
    return np.array(points), np.array(labels)


def check_metrics():
    grid = [(i, q) for i in range(-16, 16) for q in range(-16, 16)]
    point_range = {m for symbol in grid for m in model.point_metrics(symbol)}
    pair_max = max(min(m[r], m[r + 4]) for symbol in grid for m in [model.point_metrics(symbol)] for r in range(4))
    check("point metrics lie in 0 to 44", min(point_range) == 0 and max(point_range) == 44)
    print(f"      largest pair metric {pair_max}, so a subset metric is at most {4 * pair_max}")

    generator = random.Random(2)
    for rate in range(4):
        steps = [random_step(generator) for _ in range(4000)]
        points, labels = ordered_labels(rate)
        metrics = np.array([[model.point_metrics(symbol) for symbol in step] for step in steps])
        totals = sum(metrics[:, k, :][:, points[:, :, k]] for k in range(4))
        subset = np.array([model.subset_metrics(step, rate) for step in steps])
        chosen = labels[np.arange(16), totals.argmin(axis=2)]
        resliced = np.array([[model.reslice(step, z, rate) for z in range(16)] for step in steps])
        check(f"subset metrics equal the brute-force minimum at rate {rate}", np.array_equal(subset, totals.min(axis=2)))
        check(f"reslicer picks the brute-force best point with its tie order at rate {rate}",
              np.array_equal(resliced, chosen))
        table = model.fast_subset_metric_table(steps, rate)
        check(f"vectorized subset metrics equal the scalar ones at rate {rate}", np.array_equal(table, subset))

    erased = (None, None, None, None)
    check("erased step has all subset metrics 0", model.subset_metrics(erased, 3) == [0] * 16)


# Decoder


def check_ties():
    _, decisions = model.acs_step([0] * 64, [0] * 16, 0)
    check("equal candidates go to the lowest k", decisions == [0] * 64)
    check("start state on equal metrics is state 0", model.best_state([5] * 64) == 0)
    check("modular compare across the wrap", model.better(1020, 3) and not model.better(3, 1020))
    for rate in (0, 3):
        length = 4 * 400
        output = model.decode_stream([(0, 0)] * length, rate, length)
        check(f"a stream of (0, 0) decodes to zero bytes at rate {rate}", output == bytes(len(output)))


NOISE_FREE_LENGTHS = (4, 5, 6, 7, 700, 704, 708, 723, 724, 725, 726, 2112)


def noise_free_rate(rate):
    generator = random.Random(3 + rate)
    exact = True
    partial = True
    for length in NOISE_FREE_LENGTHS:
        steps = model.step_count(length)
        words = random_words(generator, rate, steps)
        vectors = model.encode(words, rate)
        symbols = model.channel_symbols(vectors)[:length]
        output = model.decode_stream(symbols, rate, length)
        bits = model.BITS_PER_STEP[rate]
        value = int.from_bytes(output, "little")
        decoded = [(value >> (t * bits)) & ((1 << bits) - 1) for t in range(steps)]
        fast, _ = model.fast_decode_words(model.padded_steps(symbols, length), rate)
        whole = steps if length % 4 == 0 else steps - 1
        exact = exact and decoded[:whole] == words[:whole] and fast[:steps] == decoded
        exact = exact and len(output) == math.ceil(steps * bits / 8)
        exact = exact and value >> (steps * bits) == 0
        if length % 4:
            received = model.encode(decoded, rate)[-1]
            partial = partial and all(received[k] == vectors[-1][k] for k in range(length % 4))
    return exact, partial


def check_packing():
    generator = random.Random(6)
    for rate in range(4):
        bits = model.BITS_PER_STEP[rate]
        words = random_words(generator, rate, model.OUTPUT_STEPS)
        slot = model.slot_words(words, rate)
        placed = all(model.bit(slot[q // 32], q % 32) == model.bit(words[q // bits], q % bits)
                     for q in range(model.OUTPUT_STEPS * bits))
        used = max(n for n in range(64) if slot[n]) + 1 if any(slot) else 0
        check(f"slot word packing at rate {rate}", placed and used <= math.ceil(model.OUTPUT_STEPS * bits / 32),
              f"{math.ceil(model.OUTPUT_STEPS * bits / 32)} words, {22 * bits} bytes")
        sent = model.slot_bytes(slot, 22 * bits)
        check(f"slot bytes are the block's bit stream at rate {rate}",
              bytes(sent) == model.pack_bits(words, bits, 22 * bits))


def check_noise_free():
    with ProcessPoolExecutor(WORKERS) as pool:
        results = list(pool.map(noise_free_rate, range(4)))
    for rate, (exact, partial) in enumerate(results):
        check(f"noise-free streams decode to the sent bits at rate {rate}", exact, f"L = {NOISE_FREE_LENGTHS}")
        check(f"partial last step matches the received coordinates at rate {rate}", partial)

    generator = random.Random(7)
    words = random_words(generator, 1, 752)
    symbols = model.channel_symbols(model.encode(words, 1))
    output = model.decode_stream(symbols, 1, 0)
    reference = model.pack_bits(words[:704], 9, 792)
    check("endless stream sends its four complete blocks", output == reference, f"{len(output)} bytes")


def noisy_symbols(rate, steps, es_n0, seed):
    words = random_words(random.Random(seed), rate, steps)
    symbols = model.channel_symbols(model.encode(words, rate), es_n0, seed + 1)
    return words, symbols


def check_decoders_agree():
    largest = 0
    agree = True
    for rate, es_n0, seed in ((3, 5.0, 11), (0, 6.0, 12), (1, 8.0, 13), (2, 20.0, 14)):
        length = 4 * 600 - 2
        _, symbols = noisy_symbols(rate, 600, es_n0, seed)
        symbols = symbols[:length]
        traces = []
        output = model.decode_stream(symbols, rate, length, traces)
        bits = model.BITS_PER_STEP[rate]
        fast, spread = model.fast_decode_words(model.padded_steps(symbols, length), rate)
        steps = model.step_count(length)
        agree = agree and model.pack_bits(fast[:steps], bits, len(output)) == output
        largest = max([largest, spread] + [trace.max_spread for trace in traces])
    check("scalar and vectorized block decoders agree", agree)
    check("path metric spread stays below 512", largest < 512, f"largest spread {largest}")


def check_vectors(folder, label, eco1=False):
    expected = gen_cases.render_all(eco1)
    missing = [name for name in expected if not (folder / name).is_file()]
    stale = [name for name in expected if name not in missing and (folder / name).read_text() != expected[name]]
    extra = sorted(path.name for path in folder.iterdir() if path.name not in expected) if folder.is_dir() else []
    check(f"{label} is present", not missing, ", ".join(missing[:4]))
    check(f"{label} holds only generated files", not extra, ", ".join(extra[:4]))
    check(f"{label} matches the model", not stale, ", ".join(stale[:4]))


# Input symbol map


def wrapping_map(symbol, input_map):
    """The map with a plain 5-bit negation, in which -(-16) stays -16."""
    i, q = symbol
    a, b = (q, i) if input_map & model.SWAP_IQ else (i, q)
    if input_map & model.NEGATE_Q:
        b = -16 if b == -16 else -b
    return a, b


def check_input_map():
    full = [(i, q) for i in range(-16, 16) for q in range(-16, 16)]
    inner = [(i, q) for i in range(-15, 16) for q in range(-15, 16)]
    check("map 0 leaves every symbol as it is", all(model.map_symbol(s, 0) == s for s in full))
    for input_map in range(1, 4):
        undone = all(model.map_symbol(model.source_fault(s, input_map), input_map) == s for s in inner)
        check(f"map {input_map} undoes its source fault on -15 to 15", undone)
    inside = all(-16 <= c <= 15 for m in range(4) for s in full for c in model.map_symbol(s, m))
    check("mapped coordinates stay in -16 to 15", inside)
    saturated = (model.map_symbol((-16, -16), 1) == (-16, -16) and model.map_symbol((-16, -16), 2) == (-16, 15)
                 and model.map_symbol((-16, -16), 3) == (-16, 15) and model.map_symbol((4, -16), 2) == (4, 15)
                 and model.map_symbol((-16, 4), 3) == (4, 15) and model.map_symbol((3, -7), 3) == (-7, -3))
    check("swap, negation and the saturation -(-16) = +15", saturated)
    check("an erased coordinate is not mapped", all(model.map_symbol(None, m) is None for m in range(4)))

    for case in gen_cases.ECO1_CASES:
        symbols, _, output = gen_cases.build(case)
        unmapped_first = [symbols[0]] + [model.map_symbol(s, case.input_map) for s in symbols[1:]]
        check(f"{case.name} shows a first symbol that skips the map",
              model.decode_stream(unmapped_first, case.rate, case.length) != output)
        if case.faulty_source:
            continue
        low_i = sum(i == -16 for i, _ in symbols)
        low_q = sum(q == -16 for _, q in symbols)
        plain = model.decode_stream(symbols, case.rate, case.length)
        check(f"{case.name} holds -16 in both coordinates and differs from map 0",
              low_i >= 8 and low_q >= 8 and output != plain, f"I = -16 {low_i} times, Q = -16 {low_q} times")
        if case.input_map & model.NEGATE_Q:
            wrapped = model.decode_stream([wrapping_map(s, case.input_map) for s in symbols], case.rate, case.length)
            check(f"{case.name} tells the saturation from a wrapping negation", output != wrapped)


# Distances


def squared_distance(delta):
    return 2.0 - 2.0 * math.cos(math.pi * delta / 4.0)


def parity_weight(z):
    return sum(p & 1 for p in model.SUBSET_BASE[z])


def branch_pairs():
    """Every pair of branches of two paths, as source pair, target pair and the two labels."""
    states = np.arange(model.STATES)
    inputs = np.arange(8)
    a, b, x, y = np.meshgrid(states, states, inputs, inputs, indexing="ij")
    following = np.array([[model.digit_next(s, v) for v in range(8)] for s in range(model.STATES)])
    sources = (a * model.STATES + b).ravel()
    targets = (following[a, x] * model.STATES + following[b, y]).ravel()
    first = ((a & 1) | x << 1).ravel()
    second = ((b & 1) | y << 1).ravel()
    return sources, targets, first, second


BRANCH_PAIRS = branch_pairs()


def shortest_event(table):
    """Smallest total branch weight of two paths that split and merge again, table[z][y] a branch."""
    sources, targets, first, second = BRANCH_PAIRS
    weights = np.asarray(table, dtype=float)[first, second]
    diagonal = sources // model.STATES == sources % model.STATES
    merging = targets // model.STATES == targets % model.STATES
    split = diagonal & ~merging

    distance = np.full(model.STATES * model.STATES, np.inf)
    np.minimum.at(distance, targets[split], weights[split])
    best = np.inf
    inner = ~diagonal & ~merging
    closing = ~diagonal & merging
    while True:
        best = min(best, (distance[sources[closing]] + weights[closing]).min())
        updated = distance.copy()
        np.minimum.at(updated, targets[inner], distance[sources[inner]] + weights[inner])
        if np.array_equal(updated, distance):
            return best
        distance = updated


def check_distances():
    odd = shortest_event([[parity_weight(z ^ y) for y in range(16)] for z in range(16)])
    check("every error event has at least six odd coordinate differences", odd >= 6, f"minimum {odd:g}")
    print("      rate  coded d2  parallel d2  free d2")
    for rate in range(4):
        used = sum(1 << i for i in model.uncoded_in_use(rate))
        group = {model.label_points(0, u) for u in range(256) if not u & ~used}
        parallel = min(sum(squared_distance(p) for p in g) for g in group if any(g))
        table = [[min(sum(squared_distance((a - b + c) % 8) for a, b, c in
                          zip(model.SUBSET_BASE[z], model.SUBSET_BASE[y], g)) for g in group)
                  for y in range(16)] for z in range(16)]
        coded = shortest_event(table)
        check(f"coded squared distance at least 3.51 at rate {rate}", coded >= 3.51 - 1e-9, f"{coded:.4f}")
        print(f"      {rate}     {coded:.4f}    {parallel:.4f}       {min(coded, parallel):.4f}")


# Error rates

BER_POINTS = ((0, 7.0), (0, 9.0), (0, 10.0), (1, 8.0), (1, 10.0), (1, 11.0),
              (2, 9.0), (2, 10.0), (2, 11.0), (3, 10.0), (3, 11.0), (3, 12.0))
BER_BLOCKS = 100


def error_rate(point):
    rate, es_n0 = point
    steps = model.OUTPUT_STEPS * BER_BLOCKS
    words, symbols = noisy_symbols(rate, steps, es_n0, 1000 * rate + int(10 * es_n0))
    padded = model.padded_steps(symbols, 4 * steps)
    table = model.fast_subset_metric_table(padded, rate)
    block, spread = model.fast_decode_words(padded, rate, table)
    full = model.full_viterbi_words(padded[:steps], rate, table[:steps])
    bits = steps * model.BITS_PER_STEP[rate]
    differing = sum(a != b for a, b in zip(block[:steps], full))
    return rate, es_n0, bit_errors(block, words) / bits, bit_errors(full, words) / bits, differing / steps, spread


def check_error_rates():
    with ProcessPoolExecutor(WORKERS) as pool:
        results = list(pool.map(error_rate, BER_POINTS))
    steps = model.OUTPUT_STEPS * BER_BLOCKS
    print(f"      {steps} steps a point; rate, Es/N0 (dB), BER block decoder, BER full Viterbi,"
          " steps where block and full Viterbi differ, largest spread")
    for rate, es_n0, block, full, differing, spread in results:
        print(f"      {rate}  {es_n0:4.1f}  {block:.2e}  {full:.2e}  {differing:.2e}  {spread}")
    for low, high in zip(results[1::3], results[2::3]):
        rate = low[0]
        check(f"error rate falls with Es/N0 at rate {rate}", high[2] < low[2], f"{low[2]:.2e} to {high[2]:.2e}")
        check(f"error rate below 1e-2 at {high[1]:g} dB at rate {rate}", high[2] < 1e-2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES_DIR, help="vector folder to compare")
    parser.add_argument("--eco1-cases", type=Path, default=gen_cases.ECO1_CASES_DIR,
                        help="folder of ECO 1's vectors to compare")
    arguments = parser.parse_args()

    start = time.time()
    check_encoder()
    check_mapping()
    check_metrics()
    check_ties()
    check_packing()
    check_noise_free()
    check_decoders_agree()
    check_vectors(arguments.cases, "tests/cases")
    check_input_map()
    check_vectors(arguments.eco1_cases, "eco/eco1/cases", eco1=True)
    check_distances()
    check_error_rates()

    print(f"{len(failures)} failed, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
