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


class MetricNormalizer:
    """Registered half-range normalization of 12-bit trellis metrics.

    The flag is loaded from the metrics read in a step (any metric at or
    above half range) and subtracts half range from the metrics written in
    the next step. It is not loaded in the step that applies it, because
    those metrics have not been reduced yet and a second subtraction would
    follow. One flag is kept for every leading index (one per window), the
    last axis holding the states.
    """

    def __init__(self, shape=()):
        self.flag = np.zeros(shape, dtype=bool)

    def reset(self):
        self.flag[...] = False

    def step(self, read_metrics, new_unsaturated):
        offset = np.where(self.flag, METRIC_HALF, 0)[..., None]
        result = np.clip(new_unsaturated - offset, 0, METRIC_MAX)
        crossed = np.any(np.asarray(read_metrics) >= METRIC_HALF, axis=-1)
        self.flag = np.where(self.flag, False, crossed)
        return result
