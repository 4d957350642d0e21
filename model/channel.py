import math
import random

import numpy as np

from .fixed import LLR_MAX


class Channel:
    """BPSK over AWGN, quantized to 8-bit LLRs.

    Bit 0 is sent as +1 and bit 1 as -1, so a positive LLR favours 0. The
    received sample is scaled by `scale` and rounded, so a noiseless bit
    gives an LLR of +-scale. Python's own generator keeps a seed's samples
    the same on every machine.
    """

    def __init__(self, seed, ebn0_db, rate, scale=4):
        self.random = random.Random(seed)
        self.sigma = math.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
        self.scale = scale

    def transmit(self, bits):
        bits = np.asarray(bits, dtype=np.int64)
        noise = np.array([self.random.gauss(0.0, self.sigma) for _ in range(bits.size)])
        received = (1.0 - 2.0 * bits) + noise
        llr = np.floor(received * self.scale + 0.5).astype(np.int64)
        return np.clip(llr, -LLR_MAX, LLR_MAX)


def clean_llrs(bits, magnitude=32):
    bits = np.asarray(bits, dtype=np.int64)
    return (1 - 2 * bits) * magnitude
