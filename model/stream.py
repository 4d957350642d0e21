"""Packet-level model of the tile: s_llr beats in, m_bits beats out.

Everything is taken from the input beats themselves, so the expected output
depends on nothing but the stimulus. Output packets follow header order,
which the tile keeps whatever the decoding order, so no timing enters here.

A reset event stands between two input beats. The model assumes that the
testbench has received the output of every packet whose TLAST came before
it. The event drops a packet that it cuts without a status beat, and a core
reset alone then discards the beats up to and including the next TLAST.
"""
from dataclasses import dataclass

import numpy as np

from . import ldpc, turbo, viterbi
from .packets import (
    COMMITTED, DECODED, DROP_LENGTH, DROP_MODE, DROP_NO_SETTINGS, DROP_SIZE, DROP_TYPE, MODE_OF_TYPE,
    TYPE_LDPC, TYPE_SETTINGS, TYPE_TURBO, TYPE_VITERBI, Header, OutputPacket, Status, bits_to_beats,
    ldpc_block_llrs, parse_settings, turbo_block_llrs, viterbi_block_llrs,
)
from .qc_code import Z

CORE_RESET = "core_reset"
LINK_RESET = "link_reset"
BOTH_RESET = "both_reset"


@dataclass(frozen=True)
class Idle:
    """Link cycles in which the master presents no beat. Timing only, so the model passes over it."""
    cycles: int


@dataclass
class Decoded:
    bits: list          # per block, the decided bits in natural order
    iterations: int = 0
    parity: bool = False


class TileModel:
    def __init__(self):
        self.banks = [None, None]
        self.committed = None
        self.decoded = []   # (tag, Decoded) of every decoded block, for checks against the sent bits

    def core_reset(self):
        self.banks = [None, None]
        self.committed = None

    def run(self, items):
        """items: (tdata, tlast) beats and reset event names, in stream order."""
        output = []
        packet = []
        discarding = False
        for item in items:
            if isinstance(item, Idle):
                continue
            if isinstance(item, str):
                cut = bool(packet)
                packet = []
                if item == CORE_RESET:
                    self.core_reset()
                    discarding = discarding or cut
                elif item == BOTH_RESET:
                    self.core_reset()
                    discarding = False
                continue
            data, last = item
            if discarding:
                if last:
                    discarding = False
                continue
            packet.append(data)
            if last:
                output.append(self.packet(packet))
                packet = []
        return output

    def packet(self, beats):
        head = Header.parse(beats[0])
        payload = beats[1:]
        status = Status(head.tag, DECODED, head.packet_type)

        if head.packet_type not in (TYPE_SETTINGS, TYPE_LDPC, TYPE_TURBO, TYPE_VITERBI):
            return self._drop(status, DROP_TYPE)
        if head.packet_type == TYPE_SETTINGS:
            if len(payload) != head.length:
                return self._drop(status, DROP_LENGTH)
            bank = 0 if self.committed is None else 1 - self.committed
            settings, outcome = parse_settings(payload)
            status.outcome = outcome
            status.bank = bank
            self.banks[bank] = settings
            if outcome == COMMITTED:
                self.committed = bank
            return OutputPacket([], status)

        if self.committed is None:
            return self._drop(status, DROP_NO_SETTINGS)
        settings = self.banks[self.committed]
        if MODE_OF_TYPE[head.packet_type] != settings.mode:
            return self._drop(status, DROP_MODE)
        if head.packet_type == TYPE_VITERBI:
            expected = settings.block_length(head.blocks)
        else:
            expected = settings.block_length()
        if head.length != expected:
            return self._drop(status, DROP_SIZE)
        if len(payload) != head.length:
            return self._drop(status, DROP_LENGTH)

        status.bank = self.committed
        if head.packet_type == TYPE_LDPC:
            data, result = self._ldpc(settings, payload, status)
        elif head.packet_type == TYPE_TURBO:
            data, result = self._turbo(settings, payload, status)
        else:
            data, result = self._viterbi(settings, payload, head.blocks, status)
        status.data_beats = len(data)
        self.decoded.append((head.tag, result))
        return OutputPacket(data, status)

    @staticmethod
    def _drop(status, outcome):
        status.outcome = outcome
        return OutputPacket([], status)

    def _ldpc(self, settings, payload, status):
        llrs = ldpc_block_llrs(payload, settings.columns)
        result = ldpc.decode_layers(settings.columns, settings.output_columns, settings.layers, llrs,
                                    settings.offset, settings.max_iterations, settings.early_stop)
        status.iterations = result.iterations
        status.parity = result.passed
        status.two_slots = settings.two_slots
        words = result.bits.reshape(settings.columns, Z)
        data = []
        for b in range(settings.output_columns):
            data.extend(bits_to_beats(words[b]))
        return data, Decoded([result.info_bits], result.iterations, result.passed)

    def _turbo(self, settings, payload, status):
        systematic, parity1, parity2, tail = turbo_block_llrs(settings, payload)
        bits, _ = turbo.decode(systematic, parity1, parity2, tail, settings.iterations,
                               settings.windows, settings.f1, settings.f2)
        status.iterations = settings.iterations
        windows = settings.windows
        length = settings.window_length
        sequence = np.zeros(settings.size, dtype=np.uint8)
        for t in range(length):
            for w in range(windows):
                sequence[t * windows + w] = bits[w * length + t]
        return bits_to_beats(sequence), Decoded([bits], settings.iterations)

    def _viterbi(self, settings, payload, blocks, status):
        data = []
        decided = []
        for llrs in viterbi_block_llrs(settings, payload, blocks):
            bits, _ = viterbi.decode_tail_biting(llrs, settings.used_polynomials, settings.wrap)
            decided.append(bits)
            data.extend(bits_to_beats(bits))
        return data, Decoded(decided)
