"""Bit-exact reference model of the Stratford-TCMD code and block decoder."""

import math
import random

import numpy as np

# Code

PARITY_CHECKS = (0o161, 0o012, 0o032, 0o046)
MEMORY = 6
STATES = 64
METRIC_MASK = 1023
METRIC_HALF = 512

BLOCK_STEPS = 256
WARMUP_STEPS = 32
OUTPUT_STEPS = 176
FIRST_OUTPUT = 32
LAST_OUTPUT = 207


def bit(value, index):
    return (value >> index) & 1


def digit_next(state, x):
    high = state >> 3
    low = state & 7
    x0, x1, x2 = bit(x, 0), bit(x, 1), bit(x, 2)
    # hi2 enters bit 0 because the parity checks 161, 012, 032, 046 need it. Without
    # it hi2 would never reach the next state and the trellis would collapse to 32 states.
    next0 = bit(low, 1) ^ bit(high, 0) ^ bit(high, 2) ^ x0 ^ x1 ^ x2
    next1 = bit(low, 1) ^ bit(low, 2) ^ bit(high, 0) ^ x2
    next2 = bit(low, 0) ^ bit(low, 2) ^ bit(high, 1) ^ x0 ^ x2
    return 8 * low + (next0 | next1 << 1 | next2 << 2)


def digit_z0(state):
    return state & 1


def observer_next(register, x):
    """One step of the observer canonical form, register = (s1, ..., s6)."""
    coded = (register[0], bit(x, 0), bit(x, 1), bit(x, 2))
    result = []
    for tap in range(1, MEMORY + 1):
        feed = 0
        for polynomial, value in zip(PARITY_CHECKS, coded):
            feed ^= bit(polynomial, tap) & value
        shifted = register[tap] if tap < MEMORY else 0
        result.append(shifted ^ feed)
    return tuple(result)


def observer_to_digit(register):
    def digit(s):
        return s[5] | (s[1] ^ s[4]) << 1 | (s[0] ^ s[1] ^ s[2]) << 2

    return 8 * digit(register) + digit(observer_next(register, 0))


def build_branch_tables():
    """Input and subset label of every branch, indexed [state][k] for predecessor (k, g)."""
    inputs = [[0] * 8 for _ in range(STATES)]
    for k in range(8):
        for g in range(8):
            for x in range(8):
                inputs[digit_next(8 * k + g, x)][k] = x
    subsets = [[2 * inputs[s][k] + ((s >> 3) & 1) for k in range(8)] for s in range(STATES)]
    return inputs, subsets


BRANCH_INPUT, BRANCH_SUBSET = build_branch_tables()
MX_INVERSE = tuple(BRANCH_INPUT[j][0] for j in range(8))

# 4D mapping

CODED_GENERATORS = ((0, 0, 0, 1), (0, 0, 1, 1), (0, 1, 0, 1), (1, 1, 1, 1))
UNCODED_GENERATORS = (
    (0, 0, 0, 2), (0, 0, 2, 2), (0, 2, 0, 2), (2, 2, 2, 2),
    (0, 0, 0, 4), (0, 0, 4, 4), (0, 4, 0, 4), (4, 4, 4, 4),
)

UNCODED_COUNT = {0: 5, 1: 6, 2: 7, 3: 8}
BITS_PER_STEP = {rate: n + 3 for rate, n in UNCODED_COUNT.items()}


def label_points(z, u):
    points = [0, 0, 0, 0]
    for index, generator in enumerate(CODED_GENERATORS):
        if bit(z, index):
            points = [(p + g) % 8 for p, g in zip(points, generator)]
    for index, generator in enumerate(UNCODED_GENERATORS):
        if bit(u, index):
            points = [(p + g) % 8 for p, g in zip(points, generator)]
    return tuple(points)


def uncoded_in_use(rate):
    return list(range(8 - UNCODED_COUNT[rate], 8))


def word_from_label(x, u, rate):
    word = x
    for m, index in enumerate(uncoded_in_use(rate)):
        word |= bit(u, index) << (3 + m)
    return word


def label_from_word(word, rate):
    u = 0
    for m, index in enumerate(uncoded_in_use(rate)):
        u |= bit(word, 3 + m) << index
    return word & 7, u


def pattern_set(rate):
    """Patterns v (v0 + 2 v1 + 4 v2 + 8 v3) that the scale-2 uncoded bits in use can make."""
    generators = []
    for index in uncoded_in_use(rate):
        if index < 4:
            generators.append(sum((UNCODED_GENERATORS[index][k] >> 1) << k for k in range(4)))
    span = {0}
    for generator in generators:
        span |= {v ^ generator for v in span}
    return sorted(span)


PATTERNS = {rate: pattern_set(rate) for rate in UNCODED_COUNT}
SUBSET_BASE = tuple(label_points(z, 0) for z in range(16))


def build_label_lookup(rate):
    lookup = {}
    for z in range(16):
        for u in range(256):
            if u & ~sum(1 << i for i in uncoded_in_use(rate)):
                continue
            lookup[(z, label_points(z, u))] = u
    return lookup


LABEL_LOOKUP = {rate: build_label_lookup(rate) for rate in UNCODED_COUNT}

# Channel

AMPLITUDE = 15.0


def quantize(value):
    return min(15, max(-16, math.floor(value + 0.5)))


def noise_sigma(es_n0_db):
    return math.sqrt(AMPLITUDE * AMPLITUDE / (2.0 * 10.0 ** (es_n0_db / 10.0)))


def transmit(point, generator=None, sigma=0.0):
    angle = point * math.pi / 4.0
    i = AMPLITUDE * math.cos(angle)
    q = AMPLITUDE * math.sin(angle)
    if generator is not None and sigma > 0.0:
        i += generator.gauss(0.0, sigma)
        q += generator.gauss(0.0, sigma)
    return quantize(i), quantize(q)


# Input symbol map

SWAP_IQ = 1
NEGATE_Q = 2


def negate(value):
    return 15 if value == -16 else -value


def map_symbol(symbol, input_map):
    """Channel symbol (i, q) as INPUT_MAP sets it; an erased coordinate (None) stays erased."""
    if symbol is None:
        return None
    i, q = symbol
    a, b = (q, i) if input_map & SWAP_IQ else (i, q)
    return a, negate(b) if input_map & NEGATE_Q else b


def source_fault(symbol, input_map):
    """What a source delivers that has the fault which input_map undoes, for -15 to 15."""
    i, q = symbol
    if input_map & NEGATE_Q:
        q = -q
    return (q, i) if input_map & SWAP_IQ else (i, q)


# Metrics


def projection(i, q, point):
    return (16 * i, 11 * (i + q), 16 * q, 11 * (q - i),
            -16 * i, -11 * (i + q), -16 * q, 11 * (i - q))[point]


def point_metrics(symbol):
    """Eight point metrics of one channel symbol (i, q), or all 0 when it is erased (None)."""
    if symbol is None:
        return (0,) * 8
    i, q = symbol
    return tuple((352 - projection(i, q, p)) >> 4 for p in range(8))


def subset_metrics(step, rate):
    """The 16 subset metrics of a 4D symbol, step = four channel symbols or None."""
    metrics = [point_metrics(symbol) for symbol in step]
    pair = [[min(m[r], m[r + 4]) for r in range(4)] for m in metrics]
    result = []
    for z in range(16):
        base = SUBSET_BASE[z]
        best = None
        for v in PATTERNS[rate]:
            total = sum(pair[k][(base[k] + 2 * bit(v, k)) % 4] for k in range(4))
            if best is None or total < best:
                best = total
        result.append(best)
    return result


def reslice(step, z, rate):
    """Uncoded bits u of the best point of subset z."""
    metrics = [point_metrics(symbol) for symbol in step]
    pair = [[min(m[r], m[r + 4]) for r in range(4)] for m in metrics]
    base = SUBSET_BASE[z]
    best_sum = None
    best_pattern = 0
    for v in PATTERNS[rate]:
        total = sum(pair[k][(base[k] + 2 * bit(v, k)) % 4] for k in range(4))
        if best_sum is None or total < best_sum:
            best_sum = total
            best_pattern = v
    points = []
    for k in range(4):
        residue = (base[k] + 2 * bit(best_pattern, k)) % 4
        far = 1 if metrics[k][residue + 4] < metrics[k][residue] else 0
        points.append(residue + 4 * far)
    return LABEL_LOOKUP[rate][(z, tuple(points))]


def better(a, b):
    """Modular compare of 10-bit metrics: a is strictly better than b."""
    return ((a - b) & METRIC_MASK) >= METRIC_HALF


def signed_difference(a, b):
    difference = (a - b) & METRIC_MASK
    return difference - 1024 if difference >= METRIC_HALF else difference


def metric_spread(metrics):
    reference = metrics[0]
    offsets = [signed_difference(m, reference) for m in metrics]
    return max(offsets) - min(offsets)


# Encoder and stream


def encode(words, rate):
    """Point vectors of the 4D symbols for information words w, from state 0."""
    state = 0
    vectors = []
    for word in words:
        x, u = label_from_word(word, rate)
        z = digit_z0(state) | x << 1
        vectors.append(label_points(z, u))
        state = digit_next(state, x)
    return vectors


def channel_symbols(vectors, es_n0_db=None, seed=0):
    generator = random.Random(seed) if es_n0_db is not None else None
    sigma = noise_sigma(es_n0_db) if es_n0_db is not None else 0.0
    return [transmit(p, generator, sigma) for vector in vectors for p in vector]


def step_count(length):
    return (length + 3) // 4


def last_block(steps):
    return (steps - 1) // OUTPUT_STEPS


def group_steps(symbols, length, total):
    """4D steps 0 to total - 1, with the coordinates from channel symbol length on erased (None)."""
    result = []
    for t in range(total):
        coordinates = []
        for k in range(4):
            index = 4 * t + k
            coordinates.append(symbols[index] if index < length else None)
        result.append(tuple(coordinates))
    return result


def padded_steps(symbols, length):
    """Steps of a finite stream, padded to the end of its last block."""
    total = OUTPUT_STEPS * last_block(step_count(length)) + BLOCK_STEPS - WARMUP_STEPS
    return group_steps(symbols, length, total)


def complete_blocks(symbol_count):
    """Blocks of an endless stream whose steps have all arrived."""
    available = symbol_count // 4
    return max((available - (BLOCK_STEPS - WARMUP_STEPS)) // OUTPUT_STEPS + 1, 0)


def pack_bits(words, bits_per_step, byte_count):
    """Little-endian bit stream of the words, cut to byte_count bytes."""
    value = 0
    for index, word in enumerate(words):
        value |= word << (index * bits_per_step)
    value &= (1 << (8 * byte_count)) - 1
    return value.to_bytes(byte_count, "little")


def stream_bytes(length, rate):
    return (step_count(length) * BITS_PER_STEP[rate] + 7) // 8


# Block decoder


class BlockTrace:
    """Per-block results kept for unit benches and checks."""

    def __init__(self, index):
        self.index = index
        self.first_address = 0 if index else FIRST_OUTPUT
        self.subset_metrics = {}
        self.decisions = {}
        self.final_metrics = None
        self.start_state = None
        self.words = []
        self.max_spread = 0


def block_range(index):
    first = OUTPUT_STEPS * index - WARMUP_STEPS
    return first, first + BLOCK_STEPS


def acs_step(metrics, branch, first_block_step):
    """One add-compare-select step. first_block_step is 1 or 2 in block 0, else 0."""
    decisions = [0] * STATES
    result = [0] * STATES
    for state in range(STATES):
        group = state >> 3
        winner = None
        winner_value = 0
        candidates = []
        for k in range(8):
            if first_block_step == 1 and (k != 0 or group != 0):
                continue
            if first_block_step == 2 and k != 0:
                continue
            value = (metrics[8 * k + group] + branch[BRANCH_SUBSET[state][k]]) & METRIC_MASK
            candidates.append(value)
            if winner is None or better(value, winner_value):
                winner = k
                winner_value = value
        if candidates and metric_spread(candidates) >= METRIC_HALF:
            raise ArithmeticError("candidate spread reached 512, the modular compare would be ambiguous")
        if winner is None:
            # Only in the first step of block 0, for groups 1 to 7. Their metrics are
            # never used, because the second step takes candidates with hi = 0 only.
            winner = 0
            winner_value = (metrics[group] + branch[BRANCH_SUBSET[state][0]]) & METRIC_MASK
        decisions[state] = winner
        result[state] = winner_value
    return result, decisions


def best_state(metrics):
    best = 0
    for state in range(1, STATES):
        if better(metrics[state], metrics[best]):
            best = state
    return best


def decode_block(steps, index, rate):
    """Decode block index from the padded stream steps; returns its 176 words and its trace."""
    trace = BlockTrace(index)
    first, _ = block_range(index)
    metrics = [0] * STATES
    for address in range(trace.first_address, BLOCK_STEPS):
        step = steps[first + address]
        branch = subset_metrics(step, rate)
        trace.subset_metrics[address] = branch
        phase = address - FIRST_OUTPUT + 1 if index == 0 and address < FIRST_OUTPUT + 2 else 0
        metrics, trace.decisions[address] = acs_step(metrics, branch, phase)
        spread = metric_spread(metrics)
        if spread >= METRIC_HALF:
            raise ArithmeticError(f"metric spread {spread} in block {index} at address {address}")
        trace.max_spread = max(trace.max_spread, spread)
    trace.final_metrics = metrics
    trace.start_state = best_state(metrics)

    words = [0] * OUTPUT_STEPS
    state = trace.start_state
    for address in range(BLOCK_STEPS - 1, FIRST_OUTPUT - 1, -1):
        decision = trace.decisions[address][state]
        x = BRANCH_INPUT[state][decision]
        z = 2 * x + ((state >> 3) & 1)
        if address <= LAST_OUTPUT:
            u = reslice(steps[first + address], z, rate)
            words[address - FIRST_OUTPUT] = word_from_label(x, u, rate)
        state = 8 * decision + (state >> 3)
    trace.words = words
    return words, trace


def slot_words(words, rate):
    """The 64 words of a reorder slot for one block's 176 output words."""
    bits = BITS_PER_STEP[rate]
    value = 0
    for index, word in enumerate(words):
        value |= word << (index * bits)
    return [(value >> (32 * n)) & 0xFFFFFFFF for n in range(64)]


def slot_bytes(slot, count):
    return [(slot[n // 4] >> (8 * (n % 4))) & 0xFF for n in range(count)]


def decode_stream(symbols, rate, length, traces=None, input_map=0):
    """Output bytes of a stream. length = 0 decodes the complete blocks of an endless stream."""
    if input_map:
        symbols = [map_symbol(symbol, input_map) for symbol in symbols]
    bits = BITS_PER_STEP[rate]
    block_bytes = OUTPUT_STEPS * bits // 8
    if length:
        steps = padded_steps(symbols, length)
        blocks = last_block(step_count(length)) + 1
        byte_count = stream_bytes(length, rate)
    else:
        blocks = complete_blocks(len(symbols))
        steps = group_steps(symbols, len(symbols), OUTPUT_STEPS * (blocks - 1) + BLOCK_STEPS - WARMUP_STEPS)
        byte_count = blocks * block_bytes

    output = []
    for index in range(blocks):
        words, trace = decode_block(steps, index, rate)
        if traces is not None:
            traces.append(trace)
        output.extend(slot_bytes(slot_words(words, rate), min(block_bytes, byte_count - len(output))))

    # The last block's slot also holds the decoded padding steps, so the high bits of the
    # stream's last byte are cleared here.
    if length and (step_count(length) * bits) % 8:
        output[-1] &= (1 << ((step_count(length) * bits) % 8)) - 1
    return bytes(output)


# Vectorized block decoder

PREDECESSOR = np.array([[8 * k + (s >> 3) for k in range(8)] for s in range(STATES)], dtype=np.int64)
SUBSET_INDEX = np.array(BRANCH_SUBSET, dtype=np.int64)
INPUT_TABLE = np.array(BRANCH_INPUT, dtype=np.int64)


def subset_metric_table(steps, rate):
    return np.array([subset_metrics(step, rate) for step in steps], dtype=np.int64)


def fast_decode_words(steps, rate, table=None):
    """Words of every output step of a padded stream, same arithmetic as decode_block."""
    if table is None:
        table = subset_metric_table(steps, rate)
    blocks = (len(steps) - (BLOCK_STEPS - WARMUP_STEPS)) // OUTPUT_STEPS + 1
    invalid = np.int64(1 << 20)
    words = []
    max_spread = 0
    for index in range(blocks):
        first, _ = block_range(index)
        start = 0 if index else FIRST_OUTPUT
        metrics = np.zeros(STATES, dtype=np.int64)
        decisions = np.zeros((BLOCK_STEPS, STATES), dtype=np.int64)
        for address in range(start, BLOCK_STEPS):
            candidates = (metrics[PREDECESSOR] + table[first + address][SUBSET_INDEX]) & METRIC_MASK
            offsets = (candidates - candidates[:, :1]) & METRIC_MASK
            offsets = np.where(offsets >= METRIC_HALF, offsets - 1024, offsets)
            if np.max(offsets.max(axis=1) - offsets.min(axis=1)) >= METRIC_HALF:
                raise ArithmeticError("candidate spread reached 512")
            if index == 0 and address == FIRST_OUTPUT:
                offsets[8:, :] = invalid
                offsets[:8, 1:] = invalid
            elif index == 0 and address == FIRST_OUTPUT + 1:
                offsets[:, 1:] = invalid
            choice = np.argmin(offsets, axis=1)
            metrics = candidates[np.arange(STATES), choice]
            decisions[address] = choice
            relative = (metrics - metrics[0]) & METRIC_MASK
            relative = np.where(relative >= METRIC_HALF, relative - 1024, relative)
            spread = int(relative.max() - relative.min())
            if spread >= METRIC_HALF:
                raise ArithmeticError("metric spread reached 512")
            max_spread = max(max_spread, spread)
        relative = (metrics - metrics[0]) & METRIC_MASK
        relative = np.where(relative >= METRIC_HALF, relative - 1024, relative)
        state = int(np.argmin(relative))
        block_words = [0] * OUTPUT_STEPS
        for address in range(BLOCK_STEPS - 1, FIRST_OUTPUT - 1, -1):
            decision = int(decisions[address][state])
            x = BRANCH_INPUT[state][decision]
            if address <= LAST_OUTPUT:
                z = 2 * x + ((state >> 3) & 1)
                u = reslice(steps[first + address], z, rate)
                block_words[address - FIRST_OUTPUT] = word_from_label(x, u, rate)
            state = 8 * decision + (state >> 3)
        words.extend(block_words)
    return words, max_spread


# Full-stream reference Viterbi


def full_viterbi_words(steps, rate, table=None):
    """Unbounded integer Viterbi over all steps from state 0, no blocks; same tie rules."""
    if table is None:
        table = subset_metric_table(steps, rate)
    unreachable = np.int64(1 << 60)
    metrics = np.full(STATES, unreachable, dtype=np.int64)
    metrics[0] = 0
    decisions = np.zeros((len(steps), STATES), dtype=np.int64)
    for t in range(len(steps)):
        candidates = metrics[PREDECESSOR] + table[t][SUBSET_INDEX]
        choice = np.argmin(candidates, axis=1)
        metrics = np.minimum(candidates[np.arange(STATES), choice], unreachable)
        decisions[t] = choice
    state = int(np.argmin(metrics))
    words = [0] * len(steps)
    for t in range(len(steps) - 1, -1, -1):
        decision = int(decisions[t][state])
        x = BRANCH_INPUT[state][decision]
        z = 2 * x + ((state >> 3) & 1)
        words[t] = word_from_label(x, reslice(steps[t], z, rate), rate)
        state = 8 * decision + (state >> 3)
    return words


def fast_subset_metric_table(steps, rate):
    """Vectorized subset_metrics over many steps."""
    values = np.zeros((len(steps), 4, 2), dtype=np.int64)
    erased = np.zeros((len(steps), 4), dtype=bool)
    for t, step in enumerate(steps):
        for k, symbol in enumerate(step):
            if symbol is None:
                erased[t, k] = True
            else:
                values[t, k] = symbol
    i = values[:, :, 0]
    q = values[:, :, 1]
    projections = np.stack([16 * i, 11 * (i + q), 16 * q, 11 * (q - i),
                            -16 * i, -11 * (i + q), -16 * q, 11 * (i - q)], axis=2)
    metrics = (352 - projections) >> 4
    metrics[erased] = 0
    pair = np.minimum(metrics[:, :, :4], metrics[:, :, 4:])
    patterns = PATTERNS[rate]
    residues = np.array([[[(SUBSET_BASE[z][k] + 2 * bit(v, k)) % 4 for k in range(4)]
                          for v in patterns] for z in range(16)])
    sums = sum(pair[:, k, :][:, residues[:, :, k]] for k in range(4))
    return sums.min(axis=2)
