import numpy as np

from .fixed import Normalizer, offset_metric

CONSTRAINT = 7
STATES = 64
SURVIVOR_STEPS = 256

# Generator polynomials in octal, bit 6 tapping the current input.
RATE_HALF = (0o133, 0o171)
RATE_THIRD = (0o133, 0o171, 0o165)


def _parity(value):
    return bin(value).count("1") & 1


def branch_outputs(polynomials):
    """Coded bits of the branch that leaves state s with input u.

    A state holds the last six inputs, the newest in bit 5. The register
    seen by the polynomials is (u << 6) | s, and the next state is
    (u << 5) | (s >> 1).
    """
    table = np.zeros((STATES, 2, len(polynomials)), dtype=np.uint8)
    for s in range(STATES):
        for u in range(2):
            register = (u << 6) | s
            for j, g in enumerate(polynomials):
                table[s, u, j] = _parity(register & g)
    return table


def encode_tail_biting(bits, polynomials):
    bits = [int(b) for b in bits]
    n = len(bits)
    state = 0
    for i in range(6):
        state |= bits[(n - 1 - i) % n] << (5 - i)
    out = []
    for u in bits:
        register = (u << 6) | state
        out.extend(_parity(register & g) for g in polynomials)
        state = (u << 5) | (state >> 1)
    return np.array(out, dtype=np.uint8)


def wrap_steps(length, wrap):
    return list(range(length - wrap, length)) + list(range(length)) + list(range(wrap))


def decode_tail_biting(llrs, polynomials, wrap):
    """Wrap-around Viterbi decoding with 12-bit saturating metrics.

    The trellis runs over steps N-W..N-1, 0..N-1, 0..W-1 from equal metrics,
    traces back from the best final state (the lowest index on a tie) and
    returns the decisions of the middle N steps. Candidates are clamped
    before they are compared, so a tie after clamping selects predecessor 0.
    """
    rate = len(polynomials)
    llrs = np.asarray(llrs, dtype=np.int64).reshape(-1, rate)
    length = llrs.shape[0]
    if length + 2 * wrap > SURVIVOR_STEPS or wrap > length or wrap < 1:
        raise ValueError("block and wrap do not fit the survivor memory")
    outputs = branch_outputs(polynomials)

    states = np.arange(STATES)
    inputs = states >> 5
    predecessors = np.stack([((states & 31) << 1) | b for b in (0, 1)])  # (2, 64)

    metrics = np.zeros(STATES, dtype=np.int64)
    normalizer = Normalizer()
    decisions = []
    for step in wrap_steps(length, wrap):
        branch = offset_metric(llrs[step][None, None, :], outputs).sum(axis=2)  # (64, 2)
        candidates = normalizer.candidates(metrics, metrics[predecessors], branch[predecessors, inputs[None, :]])
        choice = (candidates[1] > candidates[0]).astype(np.uint8)
        metrics = np.where(choice == 1, candidates[1], candidates[0])
        decisions.append(choice)

    state = int(np.argmax(metrics))
    bits = []
    for choice in reversed(decisions):
        bits.append(state >> 5)
        state = ((state << 1) & 63) | int(choice[state])
    bits.reverse()
    return np.array(bits[wrap:wrap + length], dtype=np.uint8), metrics
