import numpy as np

LLR_MAX = 127
CHECK_MAG_MAX = 31
METRIC_MAX = 4095
METRIC_HALF = 2048


def saturate(values, limit):
    return np.clip(values, -limit, limit)


def saturate_llr(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def sign_bit(values):
    return (np.asarray(values) < 0).astype(np.uint8)


def agree_metric(llr, bit):
    # Metric of one coded bit: the LLR magnitude when the bit agrees with
    # the LLR sign, else zero. Equals half the correlation plus a constant
    # per step, so every branch metric is non-negative.
    llr = np.asarray(llr, dtype=np.int64)
    return np.where(np.asarray(bit) == 0, np.maximum(llr, 0), np.maximum(-llr, 0))


def offset_metric(llr, bit):
    """Branch metric of one coded bit: 127 + L for a 0, 127 - L for a 1."""
    llr = np.asarray(llr, dtype=np.int64)
    return np.where(np.asarray(bit) == 0, LLR_MAX + llr, LLR_MAX - llr)


class Normalizer:
    """Registered half-range normalization of 12-bit trellis metrics.

    Step n computes m(n) from m(n - 1) and subtracts a(n) = 2048 when
    F(n) = (some metric of m(n - 2) >= 2048) and not F(n - 1), with
    F(0) = F(1) = 0 at the start of a run. One flag is kept for every
    leading index (one per turbo window), the states on the last axis.
    """

    def __init__(self, shape=()):
        self.shape = shape
        self.reset()

    def reset(self):
        self.flag = np.zeros(self.shape, dtype=bool)
        self.steps = 0

    def candidates(self, read_metrics, predecessor_metrics, branch):
        offset = np.where(self.flag, METRIC_HALF, 0)
        offset = np.reshape(offset, np.shape(offset) + (1,) * (np.ndim(predecessor_metrics) - np.ndim(offset)))
        result = np.clip(predecessor_metrics + branch - offset, 0, METRIC_MAX)
        crossed = np.any(np.asarray(read_metrics) >= METRIC_HALF, axis=-1)
        self.flag = crossed & ~self.flag & (self.steps >= 1)
        self.steps += 1
        return result
