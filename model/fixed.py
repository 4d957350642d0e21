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


def half_range_offset(read_metrics):
    """Offset for the metrics a step writes: half range when any metric it reads is at or above it.

    One offset per leading index (one per turbo window), the states on the
    last axis.
    """
    crossed = np.any(np.asarray(read_metrics) >= METRIC_HALF, axis=-1)
    return np.where(crossed, METRIC_HALF, 0)


def metric_candidates(read_metrics, predecessor_metrics, branch):
    offset = half_range_offset(read_metrics)
    offset = np.reshape(offset, np.shape(offset) + (1,) * (np.ndim(branch) - np.ndim(offset)))
    return np.clip(predecessor_metrics + branch - offset, 0, METRIC_MAX)
