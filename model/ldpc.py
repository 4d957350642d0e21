from dataclasses import dataclass, field

import numpy as np

from .fixed import CHECK_MAG_MAX, LLR_MAX, saturate_llr
from .qc_code import Z, rotate, unrotate


@dataclass
class CheckRecord:
    """Compressed check messages of one row, one entry per lane.

    The minima are kept after the offset, so a message is rebuilt by a
    select and a sign.
    """
    min1: np.ndarray
    min2: np.ndarray
    position: np.ndarray
    sign_product: np.ndarray
    signs: np.ndarray  # (degree, Z)

    def messages(self):
        degree = self.signs.shape[0]
        index = np.arange(degree)[:, None]
        magnitude = np.where(index == self.position[None, :], self.min2[None, :], self.min1[None, :])
        negative = self.signs ^ self.sign_product[None, :]
        return np.where(negative == 1, -magnitude, magnitude)


@dataclass
class LdpcResult:
    bits: np.ndarray  # hard decisions of every code bit
    info_bits: np.ndarray
    iterations: int
    passed: bool
    posterior: np.ndarray  # (columns, Z) 8-bit LLRs
    iteration_passes: list = field(default_factory=list)


def default_layers(code):
    return [(r, list(code.rows[r])) for r in range(code.row_count)]


def load_llrs(llrs):
    return saturate_llr(np.asarray(llrs, dtype=np.int64))


def check_node(q_values, offset):
    """Offset min-sum over one row: q_values is (degree, Z) of 9-bit Q."""
    magnitude = np.minimum(np.abs(q_values), CHECK_MAG_MAX)
    signs = (q_values < 0).astype(np.uint8)
    position = np.argmin(magnitude, axis=0)
    lanes = np.arange(q_values.shape[1])
    min1 = magnitude[position, lanes]
    rest = magnitude.copy()
    rest[position, lanes] = CHECK_MAG_MAX
    min2 = rest.min(axis=0) if q_values.shape[0] > 1 else np.full_like(min1, CHECK_MAG_MAX)
    sign_product = np.bitwise_xor.reduce(signs, axis=0)
    return CheckRecord(
        min1=np.maximum(min1 - offset, 0),
        min2=np.maximum(min2 - offset, 0),
        position=position,
        sign_product=sign_product,
        signs=signs,
    )


def decode(code, llrs, offset, max_iterations, early_stop=True, layers=None):
    if layers is None:
        layers = default_layers(code)
    return decode_layers(code.columns, code.info_columns, layers, llrs, offset, max_iterations, early_stop)


def decode_layers(columns, info_columns, layers, llrs, offset, max_iterations, early_stop=True):
    """Layered offset min-sum decoding, bit-exact with the lanes.

    `layers` is the schedule: block rows in processing order, each with its
    edges (block column, rotation) in read order.
    """
    posterior = load_llrs(llrs).reshape(columns, Z).copy()
    records = {}
    passes = []
    iterations = 0
    passed = False

    for iteration in range(max_iterations):
        iteration_ok = True
        for row, edges in layers:
            read = np.stack([rotate(posterior[c], s) for c, s in edges])
            if row in records:
                old = records[row].messages()
            else:
                old = np.zeros_like(read)
            q_values = read - old
            record = check_node(q_values, offset)
            new = np.clip(q_values + record.messages(), -LLR_MAX, LLR_MAX)
            records[row] = record

            new_signs = (new < 0).astype(np.uint8)
            if np.bitwise_xor.reduce(new_signs, axis=0).any():
                iteration_ok = False
            if (new_signs != (read < 0)).any():
                iteration_ok = False

            for (c, s), value in zip(edges, new):
                posterior[c] = unrotate(value, s)
        iterations = iteration + 1
        passes.append(iteration_ok)
        passed = iteration_ok
        if early_stop and iteration_ok:
            break

    bits = (posterior.reshape(-1) < 0).astype(np.uint8)
    return LdpcResult(
        bits=bits,
        info_bits=bits[:info_columns * Z],
        iterations=iterations,
        passed=passed,
        posterior=posterior,
        iteration_passes=passes,
    )
