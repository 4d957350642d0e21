"""Packet and beat formats of the s_llr and m_bits streams."""
from dataclasses import dataclass, field

import numpy as np

from .qc_code import Z

# PACKET TYPES AND OUTCOMES

TYPE_SETTINGS = 1
TYPE_LDPC = 2
TYPE_TURBO = 3
TYPE_VITERBI = 4

MODE_LDPC = 1
MODE_TURBO = 2
MODE_VITERBI = 3
MODE_OF_TYPE = {TYPE_LDPC: MODE_LDPC, TYPE_TURBO: MODE_TURBO, TYPE_VITERBI: MODE_VITERBI}

DECODED = 0
COMMITTED = 1
DROP_LENGTH = 2
DROP_TYPE = 3
DROP_NO_SETTINGS = 4
DROP_MODE = 5
DROP_SIZE = 6
REJECT_FIELD = 7
REJECT_SCHEDULE = 8

OUTCOME_NAMES = {
    DECODED: "DECODED", COMMITTED: "COMMITTED", DROP_LENGTH: "DROP_LENGTH",
    DROP_TYPE: "DROP_TYPE", DROP_NO_SETTINGS: "DROP_NO_SETTINGS", DROP_MODE: "DROP_MODE",
    DROP_SIZE: "DROP_SIZE", REJECT_FIELD: "REJECT_FIELD", REJECT_SCHEDULE: "REJECT_SCHEDULE",
}

MAX_ROW_DEGREE = 20
MAX_WINDOW = 192
MIN_ROW_DEGREE = 2


def field_get(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def field_put(msb, lsb, content):
    width = msb - lsb + 1
    if content < 0 or content >= (1 << width):
        raise ValueError(f"field [{msb}:{lsb}] cannot hold {content}")
    return content << lsb


def header(packet_type, tag, length, blocks=1):
    return (field_put(3, 0, packet_type) | field_put(23, 8, tag) | field_put(39, 24, length)
            | field_put(41, 40, blocks - 1))


@dataclass
class Header:
    packet_type: int
    tag: int
    length: int
    blocks: int

    @classmethod
    def parse(cls, beat):
        return cls(field_get(beat, 3, 0), field_get(beat, 23, 8), field_get(beat, 39, 24),
                   field_get(beat, 41, 40) + 1)


def pack_llrs(values):
    """Sixteen 8-bit LLRs into one beat, LLR k in bits [8k + 7:8k]."""
    beat = 0
    for k, value in enumerate(values):
        beat |= (int(value) & 0xFF) << (8 * k)
    return beat


def unpack_llrs(beat, count=16):
    values = []
    for k in range(count):
        byte = (beat >> (8 * k)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


# SETTINGS

@dataclass
class LdpcSettings:
    columns: int
    rows: int
    output_columns: int
    layers: list               # [(row, [(column, rotation), ...]), ...] in processing order
    max_iterations: int
    offset: int
    early_stop: bool
    two_slots_requested: bool
    mode: int = MODE_LDPC

    @property
    def edges(self):
        return sum(len(edges) for _, edges in self.layers)

    @property
    def degrees(self):
        return [len(edges) for _, edges in self.layers]

    @property
    def two_slots(self):
        from .ldpc_timing import two_slots_fit
        return self.two_slots_requested and two_slots_fit(self.degrees)

    def block_length(self):
        return 4 * self.columns

    def output_beats(self, blocks=1):
        return self.output_columns


@dataclass
class TurboSettings:
    size: int
    f1: int
    f2: int
    iterations: int
    mode: int = MODE_TURBO

    @property
    def windows(self):
        from .turbo import default_windows
        return default_windows(self.size)

    @property
    def window_length(self):
        return self.size // self.windows

    def block_length(self):
        length = self.window_length
        return 4 * (length + -(-length // 2) + 1)

    def output_beats(self, blocks=1):
        return -(-self.size // 64)


@dataclass
class ViterbiSettings:
    length: int
    wrap: int
    rate_third: bool
    polynomials: tuple
    mode: int = MODE_VITERBI

    @property
    def steps_per_beat(self):
        return 5 if self.rate_third else 8

    @property
    def used_polynomials(self):
        return self.polynomials[:3] if self.rate_third else self.polynomials[:2]

    def block_length(self, blocks=1):
        return blocks * -(-self.length // self.steps_per_beat)

    def output_beats(self, blocks=1):
        return blocks * -(-self.length // 64)


def ldpc_settings_payload(settings):
    parameter = (field_put(3, 0, MODE_LDPC) | field_put(10, 4, settings.columns)
                 | field_put(17, 11, settings.rows) | field_put(24, 18, settings.output_columns)
                 | field_put(34, 25, settings.edges) | field_put(40, 35, settings.max_iterations)
                 | field_put(43, 41, settings.offset) | field_put(44, 44, int(settings.early_stop))
                 | field_put(45, 45, int(settings.two_slots_requested)))
    edges = []
    for _, row_edges in settings.layers:
        for i, (column, rotation) in enumerate(row_edges):
            last = int(i == len(row_edges) - 1)
            edges.append(field_put(6, 0, column) | field_put(12, 7, rotation) | field_put(13, 13, last)
                         | field_put(14, 14, column % 2))
    return [parameter] + schedule_beats(edges)


def schedule_beats(edges):
    entries = []
    for i in range(0, len(edges), 4):
        entry = 0
        for j, edge in enumerate(edges[i:i + 4]):
            entry |= edge << (16 * j)
        entries.append(entry)
    beats = []
    for i in range(0, len(entries), 2):
        beat = entries[i]
        if i + 1 < len(entries):
            beat |= entries[i + 1] << 64
        beats.append(beat)
    return beats


def turbo_settings_payload(settings):
    return [field_put(3, 0, MODE_TURBO) | field_put(16, 4, settings.size) | field_put(29, 17, settings.f1)
            | field_put(42, 30, settings.f2) | field_put(46, 43, settings.iterations)]


def viterbi_settings_payload(settings):
    g = list(settings.polynomials) + [0] * (3 - len(settings.polynomials))
    return [field_put(3, 0, MODE_VITERBI) | field_put(12, 4, settings.length) | field_put(20, 13, settings.wrap)
            | field_put(21, 21, int(settings.rate_third)) | field_put(28, 22, g[0])
            | field_put(35, 29, g[1]) | field_put(42, 36, g[2])]


def settings_payload(settings):
    return {MODE_LDPC: ldpc_settings_payload, MODE_TURBO: turbo_settings_payload,
            MODE_VITERBI: viterbi_settings_payload}[settings.mode](settings)


# SETTINGS PARSING

def parse_settings(payload):
    """Settings from a settings packet's payload, or the rejecting outcome."""
    if not payload:
        return None, REJECT_FIELD
    parameter = payload[0]
    mode = field_get(parameter, 3, 0)
    if mode == MODE_LDPC:
        return _parse_ldpc(parameter, payload)
    if mode in (MODE_TURBO, MODE_VITERBI) and len(payload) != 1:
        return None, REJECT_FIELD
    if mode == MODE_TURBO:
        size = field_get(parameter, 16, 4)
        f1 = field_get(parameter, 29, 17)
        f2 = field_get(parameter, 42, 30)
        iterations = field_get(parameter, 46, 43)
        if not (40 <= size <= 6144 and size % 8 == 0 and 1 <= f1 < size and 1 <= f2 < size
                and 1 <= iterations <= 15):
            return None, REJECT_FIELD
        settings = TurboSettings(size, f1, f2, iterations)
        if settings.window_length > MAX_WINDOW:
            return None, REJECT_FIELD
        return settings, COMMITTED
    if mode == MODE_VITERBI:
        length = field_get(parameter, 12, 4)
        wrap = field_get(parameter, 20, 13)
        rate_third = bool(field_get(parameter, 21, 21))
        polynomials = (field_get(parameter, 28, 22), field_get(parameter, 35, 29), field_get(parameter, 42, 36))
        if not (1 <= length <= 256 and 1 <= wrap <= length and length + 2 * wrap <= 256):
            return None, REJECT_FIELD
        return ViterbiSettings(length, wrap, rate_third, polynomials), COMMITTED
    return None, REJECT_FIELD


def _parse_ldpc(parameter, payload):
    columns = field_get(parameter, 10, 4)
    rows = field_get(parameter, 17, 11)
    output_columns = field_get(parameter, 24, 18)
    edge_count = field_get(parameter, 34, 25)
    max_iterations = field_get(parameter, 40, 35)
    offset = field_get(parameter, 43, 41)
    early_stop = bool(field_get(parameter, 44, 44))
    two_slots = bool(field_get(parameter, 45, 45))
    if not (2 <= columns <= 127 and 1 <= rows <= 127 and 1 <= output_columns <= columns
            and 2 <= edge_count <= 512 and 1 <= max_iterations <= 63):
        return None, REJECT_FIELD

    entries = -(-edge_count // 4)
    if len(payload) != 1 + -(-entries // 2):
        return None, REJECT_SCHEDULE
    edges = []
    for e in range(edge_count):
        entry = e // 4
        beat = payload[1 + entry // 2]
        word = (beat >> (64 * (entry % 2))) & ((1 << 64) - 1)
        edges.append((word >> (16 * (e % 4))) & 0xFFFF)

    layers = []
    current = []
    for edge in edges:
        column = field_get(edge, 6, 0)
        if column >= columns or field_get(edge, 14, 14) != column % 2:
            return None, REJECT_SCHEDULE
        current.append((column, field_get(edge, 12, 7)))
        if field_get(edge, 13, 13):
            layers.append((len(layers), current))
            current = []
    if current or len(layers) != rows:
        return None, REJECT_SCHEDULE
    if any(not MIN_ROW_DEGREE <= len(row) <= MAX_ROW_DEGREE for _, row in layers):
        return None, REJECT_SCHEDULE
    from .ldpc_timing import records_fit, schedule_breaks_loop
    if not records_fit([len(row) for _, row in layers]):
        return None, REJECT_SCHEDULE
    if schedule_breaks_loop(layers):
        return None, REJECT_SCHEDULE
    settings = LdpcSettings(columns, rows, output_columns, layers, max_iterations, offset,
                            early_stop, two_slots)
    return settings, COMMITTED


# BLOCK PAYLOADS

def ldpc_block_payload(llrs, columns):
    llrs = np.asarray(llrs).reshape(columns, Z)
    return [pack_llrs(llrs[b, 16 * j:16 * j + 16]) for b in range(columns) for j in range(4)]


def ldpc_block_llrs(payload, columns):
    values = []
    for beat in payload[:4 * columns]:
        values.extend(unpack_llrs(beat))
    return np.array(values, dtype=np.int64)


def turbo_block_payload(settings, systematic, parity1, parity2, tail):
    windows = settings.windows
    length = settings.window_length
    beats = []
    for t in range(length):
        for c in range(4):
            values = [0] * 16
            for k in range(8):
                w = 8 * c + k
                if w < windows:
                    values[k] = systematic[w * length + t]
                    values[8 + k] = parity1[w * length + t]
            beats.append(pack_llrs(values))
    for m in range(-(-length // 2)):
        for c in range(4):
            values = [0] * 16
            for k in range(8):
                w = 8 * c + k
                if w < windows:
                    values[k] = parity2[w * length + 2 * m]
                    if 2 * m + 1 < length:
                        values[8 + k] = parity2[w * length + 2 * m + 1]
            beats.append(pack_llrs(values))
    beats.append(pack_llrs(list(tail) + [0] * 4))
    beats.extend([0, 0, 0])
    return beats


def turbo_block_llrs(settings, payload):
    windows = settings.windows
    length = settings.window_length
    size = settings.size
    systematic = np.zeros(size, dtype=np.int64)
    parity1 = np.zeros(size, dtype=np.int64)
    parity2 = np.zeros(size, dtype=np.int64)
    for t in range(length):
        for c in range(4):
            values = unpack_llrs(payload[4 * t + c])
            for k in range(8):
                w = 8 * c + k
                if w < windows:
                    systematic[w * length + t] = values[k]
                    parity1[w * length + t] = values[8 + k]
    base = 4 * length
    for m in range(-(-length // 2)):
        for c in range(4):
            values = unpack_llrs(payload[base + 4 * m + c])
            for k in range(8):
                w = 8 * c + k
                if w < windows:
                    parity2[w * length + 2 * m] = values[k]
                    if 2 * m + 1 < length:
                        parity2[w * length + 2 * m + 1] = values[8 + k]
    tail_beat = payload[base + 4 * -(-length // 2)]
    tail = np.array(unpack_llrs(tail_beat, 12), dtype=np.int64)
    return systematic, parity1, parity2, tail


def viterbi_block_payload(settings, blocks_llrs):
    """blocks_llrs: one array of N x rate LLRs per block (code bit j of step n at n rate + j)."""
    rate = 3 if settings.rate_third else 2
    steps = settings.steps_per_beat
    width = 24 if settings.rate_third else 16
    words = -(-settings.length // steps)
    beats = []
    for m in range(words):
        for llrs in blocks_llrs:
            llrs = np.asarray(llrs).reshape(-1, rate)
            beat = 0
            for k in range(steps):
                n = m * steps + k
                if n >= settings.length:
                    break
                for j in range(rate):
                    beat |= (int(llrs[n, j]) & 0xFF) << (width * k + 8 * j)
            beats.append(beat)
    return beats


def viterbi_block_llrs(settings, payload, blocks):
    rate = 3 if settings.rate_third else 2
    steps = settings.steps_per_beat
    width = 24 if settings.rate_third else 16
    result = [np.zeros((settings.length, rate), dtype=np.int64) for _ in range(blocks)]
    for i, beat in enumerate(payload):
        m, j = divmod(i, blocks)
        for k in range(steps):
            n = m * steps + k
            if n >= settings.length:
                break
            for bit in range(rate):
                byte = (beat >> (width * k + 8 * bit)) & 0xFF
                result[j][n, bit] = byte - 256 if byte & 0x80 else byte
    return [r.reshape(-1) for r in result]


# OUTPUT

def bits_to_beats(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    beats = []
    for start in range(0, bits.size, 64):
        beat = 0
        for i, bit in enumerate(bits[start:start + 64]):
            beat |= int(bit) << i
        beats.append(beat)
    return beats


@dataclass
class Status:
    tag: int
    outcome: int
    packet_type: int
    iterations: int = 0
    parity: bool = False
    two_slots: bool = False
    bank: int = 0
    data_beats: int = 0

    def beat(self):
        return (field_put(15, 0, self.tag) | field_put(19, 16, self.outcome) | field_put(23, 20, self.packet_type)
                | field_put(29, 24, self.iterations) | field_put(30, 30, int(self.parity))
                | field_put(31, 31, int(self.two_slots)) | field_put(32, 32, self.bank)
                | field_put(55, 48, self.data_beats))

    @classmethod
    def parse(cls, beat):
        return cls(field_get(beat, 15, 0), field_get(beat, 19, 16), field_get(beat, 23, 20),
                   field_get(beat, 29, 24), bool(field_get(beat, 30, 30)), bool(field_get(beat, 31, 31)),
                   field_get(beat, 32, 32), field_get(beat, 55, 48))


@dataclass
class OutputPacket:
    data: list
    status: Status
    note: str = ""

    def beats(self):
        return [(beat, 0) for beat in self.data] + [(self.status.beat(), 1)]


@dataclass
class InputPacket:
    beats: list              # [(tdata, tlast), ...]
    note: str = ""
    extra: dict = field(default_factory=dict)


def build_packet(packet_type, tag, payload, length=None, blocks=1, cut=None, note=""):
    """Header and payload beats with TLAST on the last one.

    `length` overrides the header's length field, and `cut` ends the packet
    early with TLAST on that beat, or sends it without TLAST when -1, for drop
    tests.
    """
    beats = [header(packet_type, tag, len(payload) if length is None else length, blocks)] + list(payload)
    last = len(beats) - 1 if cut is None else cut
    if last >= 0:
        beats = beats[:last + 1]
    return InputPacket([(beat, int(i == last)) for i, beat in enumerate(beats)], note)
