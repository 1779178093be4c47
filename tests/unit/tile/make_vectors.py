#!/usr/bin/env python3
"""Noisy tile vectors from the reference model: step words and the decoded words of blocks 0 to 4."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import tcm_model as model  # noqa: E402

BLOCKS = 5
REAL_STEPS = 176 * (BLOCKS - 1) + 100
LENGTH = 4 * REAL_STEPS - 1
ES_N0_DB = {0: 8.0, 1: 9.0, 2: 10.5, 3: 12.0}


def disturb(symbols, seed):
    """Flat (0, 0) stretches, so that many metrics tie, and full-scale impulses, also in the first steps."""
    generator = random.Random(seed)
    result = list(symbols)
    for first, last in ((10, 14), (300, 330), (420, 423), (530, 540), (640, 700)):
        for index in range(4 * first, 4 * last + 4):
            result[index] = (0, 0)
    for first, last in ((0, 3), (180, 199)):
        for index in range(4 * first, 4 * last + 4):
            result[index] = (generator.choice((-16, 15)), generator.choice((-16, 15)))
    return result


def step_word(step, generator):
    """Load word bits 43:0; an erased coordinate carries random I and Q, which the tile must ignore."""
    word = 0
    for k, symbol in enumerate(step):
        if symbol is None:
            word |= 1 << (40 + k)
            i, q = generator.randint(-16, 15), generator.randint(-16, 15)
        else:
            i, q = symbol
        word |= (i & 31) << (10 * k) | (q & 31) << (10 * k + 5)
    return word


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for rate in range(4):
        generator = random.Random(1000 + rate)
        bits = model.BITS_PER_STEP[rate]
        words = [generator.getrandbits(bits) for _ in range(REAL_STEPS)]
        vectors = model.encode(words, rate)
        symbols = model.channel_symbols(vectors, ES_N0_DB[rate], seed=2000 + rate)
        symbols = disturb(symbols, 3000 + rate)
        steps = model.padded_steps(symbols, LENGTH)
        with open(out_dir / f"rate{rate}.sym", "w") as handle:
            for step in steps:
                handle.write(f"{step_word(step, generator):011x}\n")
        with open(out_dir / f"rate{rate}.exp", "w") as handle:
            for index in range(BLOCKS):
                block_words, _ = model.decode_block(steps, index, rate)
                for word in block_words:
                    handle.write(f"{word:03x}\n")
        errors = sum(a != b for a, b in zip(words, model.decode_block(steps, 0, rate)[0]))
        print(f"rate {rate}: {len(steps)} steps, block 0 has {errors} decoding errors against the sent words")


if __name__ == "__main__":
    main()
