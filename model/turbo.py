import numpy as np

from .fixed import LLR_MAX, METRIC_MAX, Normalizer, agree_metric

STATES = 8
SUB_BLOCK = 64
MAX_WINDOWS = 32
MIN_WINDOW = 4
CLUSTER_WINDOWS = 8
KNOWN_STATE_METRIC = 1024

# QPP interleaver parameters (f1, f2) of 3GPP TS 36.212, "Multiplexing and
# channel coding", section 5.1.3.2.3, Table 5.1.3-3, for the block sizes
# that the tests use.
QPP_PARAMETERS = {
    40: (3, 10),
    64: (7, 16),
    128: (15, 32),
    512: (31, 64),
    1024: (31, 64),
    1056: (17, 66),
    6144: (263, 480),
}


def qpp(size, f1=None, f2=None):
    if f1 is None:
        f1, f2 = QPP_PARAMETERS[size]
    i = np.arange(size, dtype=np.int64)
    return (f1 * i + f2 * i * i) % size


def default_windows(size):
    """Most windows of 32, 16, 8, 4, 2, 1 that divide K into windows of 4 steps or more."""
    for count in (32, 16, 8, 4, 2, 1):
        if size % count == 0 and size // count >= MIN_WINDOW:
            return count
    return 1


# CONSTITUENT CODE
# State (s1, s2, s3) is 4 s1 + 2 s2 + s3, s1 the newest. Feedback 13 and
# feed-forward 15 (octal): a = u ^ s2 ^ s3, z = a ^ s1 ^ s3, next (a, s1, s2).

def _tables():
    next_state = np.zeros((STATES, 2), dtype=np.int64)
    parity = np.zeros((STATES, 2), dtype=np.int64)
    for s in range(STATES):
        s1, s2, s3 = (s >> 2) & 1, (s >> 1) & 1, s & 1
        for u in range(2):
            a = u ^ s2 ^ s3
            next_state[s, u] = (a << 2) | (s1 << 1) | s2
            parity[s, u] = a ^ s1 ^ s3
    return next_state, parity


NEXT_STATE, PARITY = _tables()
# Predecessors of s' = (a, s1, s2) are (s1, s2, s3) for s3 = 0, 1.
PREDECESSOR = np.array([[((t & 3) << 1) | s3 for s3 in (0, 1)] for t in range(STATES)])
PREDECESSOR_INPUT = np.array([[int(np.nonzero(NEXT_STATE[p] == t)[0][0]) for p in PREDECESSOR[t]]
                              for t in range(STATES)])


def rsc_encode(bits):
    state = 0
    parity = []
    for u in bits:
        parity.append(PARITY[state, int(u)])
        state = NEXT_STATE[state, int(u)]
    tail_systematic = []
    tail_parity = []
    for _ in range(3):
        s2, s3 = (state >> 1) & 1, state & 1
        u = s2 ^ s3
        tail_systematic.append(u)
        tail_parity.append(PARITY[state, u])
        state = NEXT_STATE[state, u]
    assert state == 0
    return np.array(parity, dtype=np.uint8), np.array(tail_systematic + tail_parity, dtype=np.uint8)


def encode(bits, f1=None, f2=None):
    """LTE rate-1/3 turbo code: systematic, parity 1, parity 2 and 12 tail bits.

    The tail is returned as x_K..x_K+2, z_K..z_K+2 of the first encoder and
    then the same six bits of the second.
    """
    bits = np.asarray(bits, dtype=np.uint8)
    permutation = qpp(bits.size, f1, f2)
    parity1, tail1 = rsc_encode(bits)
    parity2, tail2 = rsc_encode(bits[permutation])
    return bits.copy(), parity1, parity2, np.concatenate([tail1, tail2])


# DECODER

def _gamma(value, parity_llr):
    """Branch metrics (..., state, input) from V = systematic + a priori."""
    systematic = agree_metric(value[..., None, None], np.array([0, 1])[None, :])
    parity = agree_metric(parity_llr[..., None, None], PARITY)
    return systematic + parity, parity


def tail_beta(tail_systematic, tail_parity):
    beta = np.zeros(STATES, dtype=np.int64)
    beta[0] = KNOWN_STATE_METRIC
    for step in (2, 1, 0):
        new = np.zeros(STATES, dtype=np.int64)
        for s in range(STATES):
            u = ((s >> 1) & 1) ^ (s & 1)
            metric = agree_metric(tail_systematic[step], u) + agree_metric(tail_parity[step], PARITY[s, u])
            new[s] = beta[NEXT_STATE[s, u]] + metric
        beta = np.minimum(new, METRIC_MAX)
    return beta


def scale_extrinsic(raw):
    """Extrinsic scaled by 3/4, truncated toward zero, saturated to 8 bits."""
    magnitude = (3 * np.abs(raw)) >> 2
    return np.clip(np.sign(raw) * magnitude, -LLR_MAX, LLR_MAX)


class HalfIterationState:
    """Boundary metrics saved from one half-iteration for the next."""

    def __init__(self, windows, window_length):
        self.window_alpha = np.zeros((windows, STATES), dtype=np.int64)
        sub_blocks = -(-window_length // SUB_BLOCK)
        self.sub_block_beta = np.zeros((windows, sub_blocks, STATES), dtype=np.int64)


def half_iteration(systematic, parity, a_priori, windows, state, end_beta):
    """One constituent decoder pass over all windows at once.

    Window w holds positions w L .. w L + L - 1 and runs its sub-blocks of
    64 steps in order: a forward pass that stores alpha, then a backward pass
    that emits the extrinsic values. Window starts take alpha and sub-block
    ends take beta from the previous pass of this decoder, except the
    trellis start (state 0) and the trellis end (from the tail). Windows
    8c .. 8c + 7 run in cluster c, which keeps the boundary metrics of its
    own windows only, so a boundary between two clusters is unknown (all 0)
    in every iteration.
    """
    size = systematic.size
    length = size // windows
    value = (systematic + a_priori).reshape(windows, length)
    parity = parity.reshape(windows, length)
    gamma, parity_gamma = _gamma(value, parity)  # (windows, length, state, input)

    sub_blocks = -(-length // SUB_BLOCK)
    saved = HalfIterationState(windows, length)
    extrinsic = np.zeros((windows, length), dtype=np.int64)

    # The forward run of a window spans its sub-blocks; every backward pass
    # over a sub-block is a run of its own.
    forward = Normalizer((windows,))
    backward = Normalizer((windows,))
    alpha = state.window_alpha.copy()
    alpha[0] = 0
    alpha[0, 0] = KNOWN_STATE_METRIC

    for j in range(sub_blocks):
        start = j * SUB_BLOCK
        stop = min(start + SUB_BLOCK, length)

        stored = np.zeros((windows, stop - start, STATES), dtype=np.int64)
        for k in range(start, stop):
            stored[:, k - start] = alpha
            candidates = forward.candidates(alpha, alpha[:, PREDECESSOR],
                                            gamma[:, k][:, PREDECESSOR, PREDECESSOR_INPUT])
            alpha = candidates.max(axis=2)

        if j == sub_blocks - 1:
            beta = np.roll(state.sub_block_beta[:, 0], -1, axis=0)
            beta[CLUSTER_WINDOWS - 1::CLUSTER_WINDOWS] = 0
            beta[-1] = end_beta
        else:
            beta = state.sub_block_beta[:, j + 1].copy()
        backward.reset()
        for k in range(stop - 1, start - 1, -1):
            a = stored[:, k - start]
            following = beta[:, NEXT_STATE]  # (windows, state, input)
            through = a[:, :, None] + parity_gamma[:, k] + following
            extrinsic[:, k] = through[:, :, 0].max(axis=1) - through[:, :, 1].max(axis=1)
            beta = backward.candidates(beta, following, gamma[:, k]).max(axis=2)
        saved.sub_block_beta[:, j] = beta
    saved.window_alpha = np.roll(alpha, 1, axis=0)
    saved.window_alpha[::CLUSTER_WINDOWS] = 0
    return extrinsic.reshape(-1), saved


def decode(systematic, parity1, parity2, tail, iterations, windows=None, f1=None, f2=None):
    """Max-log-MAP turbo decoding with a fixed number of iterations.

    Returns the hard decisions, taken from the a posteriori values of the
    second decoder's last pass, and the last extrinsic values.
    """
    systematic = np.asarray(systematic, dtype=np.int64)
    size = systematic.size
    parity1 = np.asarray(parity1, dtype=np.int64)
    parity2 = np.asarray(parity2, dtype=np.int64)
    tail = np.asarray(tail, dtype=np.int64)
    if windows is None:
        windows = default_windows(size)
    if size % windows:
        raise ValueError("window count does not divide the block size")
    permutation = qpp(size, f1, f2)
    length = size // windows

    end_beta1 = tail_beta(tail[0:3], tail[3:6])
    end_beta2 = tail_beta(tail[6:9], tail[9:12])
    state1 = HalfIterationState(windows, length)
    state2 = HalfIterationState(windows, length)
    a_priori1 = np.zeros(size, dtype=np.int64)
    systematic2 = systematic[permutation]

    for _ in range(iterations):
        raw1, state1 = half_iteration(systematic, parity1, a_priori1, windows, state1, end_beta1)
        extrinsic1 = scale_extrinsic(raw1)
        a_priori2 = extrinsic1[permutation]
        raw2, state2 = half_iteration(systematic2, parity2, a_priori2, windows, state2, end_beta2)
        extrinsic2 = scale_extrinsic(raw2)
        a_priori1 = np.zeros(size, dtype=np.int64)
        a_priori1[permutation] = extrinsic2

    posterior2 = systematic2 + a_priori2 + raw2
    bits = np.zeros(size, dtype=np.uint8)
    bits[permutation] = (posterior2 < 0).astype(np.uint8)
    return bits, a_priori1
