#!/usr/bin/env python3
"""Writes turbo vectors for one cluster holding all eight windows of a block, with the results of the model."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.fixed import LLR_MAX  # noqa: E402
from model.turbo import HalfIterationState, half_iteration, scale_extrinsic, tail_beta  # noqa: E402

WINDOWS = 8

# Window length, iterations, LLR spread and extra input gaps of each block. L = 150 has sub-blocks of 64, 64
# and 22 steps, L = 129 ends with a sub-block of one step, L = 5 has a single short one.
BLOCKS = [
    (150, 2, 127, 0),
    (5, 2, 127, 0),
    (129, 1, 40, 4),
    (64, 2, 127, 0),
    (192, 1, 90, 0),
    (23, 2, 127, 3),
]


def hex_word(values, width=8):
    word = 0
    for i, v in enumerate(values):
        word |= (int(v) & ((1 << width) - 1)) << (width * i)
    return word


def main():
    seed = int(sys.argv[1])
    path = sys.argv[2]
    rng = np.random.default_rng(seed)
    lines = []
    for length, iterations, spread, gaps in BLOCKS:
        size = WINDOWS * length
        tail = rng.integers(-spread, spread + 1, size=12)
        end_beta = [tail_beta(tail[0:3], tail[3:6]), tail_beta(tail[6:9], tail[9:12])]
        state = [HalfIterationState(WINDOWS, length), HalfIterationState(WINDOWS, length)]
        halves = 2 * iterations
        lines.append(f"B {length:x} {halves:x} {gaps:x}")
        for half in range(halves):
            decoder = half % 2
            first = 1 if half < 2 else 0
            last = 1 if half == halves - 1 else 0
            systematic = rng.integers(-spread, spread + 1, size=size)
            a_priori = rng.integers(-LLR_MAX, LLR_MAX + 1, size=size)
            parity = rng.integers(-spread, spread + 1, size=size)
            raw, state[decoder] = half_iteration(systematic, parity, a_priori, WINDOWS, state[decoder],
                                                 end_beta[decoder])
            if last:
                value = np.clip(systematic + a_priori + raw, -LLR_MAX, LLR_MAX)
            else:
                value = scale_extrinsic(raw)
            lines.append(f"H {decoder:x} {first:x} {last:x} {hex_word(tail, 8):032x}")
            for t in range(length):
                index = np.arange(WINDOWS) * length + t
                post = hex_word(parity[index], 8) << 64
                items = hex_word([(int(s) & 0xFF) | ((int(a) & 0xFF) << 8)
                                  for s, a in zip(systematic[index], a_priori[index])], 16)
                linear = int(rng.integers(0, 32))
                offset = int(rng.integers(0, 32))
                info = (last << 18) | (offset << 13) | (linear << 8) | t
                result = hex_word([(int(s) & 0xFF) | ((int(v) & 0xFF) << 8)
                                   for s, v in zip(systematic[index], value[index])], 16)
                lines.append(f"S {post:032x} {items:032x} {info:05x} {result:032x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\nE\n")
    print(f"{len(BLOCKS)} blocks written to {path}")


if __name__ == "__main__":
    main()
