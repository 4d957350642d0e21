"""Testbench cases: input beats, expected output beats and a manifest."""
import hashlib
import json
import os
from pathlib import Path

import numpy as np

from . import ldpc_timing, schedule, turbo, viterbi
from .channel import Channel
from .packets import (
    TYPE_LDPC, TYPE_SETTINGS, TYPE_TURBO, TYPE_VITERBI, OUTCOME_NAMES, LdpcSettings, TurboSettings,
    ViterbiSettings, build_packet, ldpc_block_payload, settings_payload, turbo_block_payload,
    viterbi_block_payload,
)
from .qc_code import Z, code_by_name
from .stream import BOTH_RESET, CORE_RESET, TileModel

COMMAND = "python3 -m model generate"
BUILD = Path(os.environ.get("HASP_FEC_MODEL_BUILD", "/var/cache/hasp_fec/model"))
LDPC_SCALE = 4
TRELLIS_SCALE = 8


# SCHEDULES

def compiled_layers(name, two_slots, effort=1500):
    """Compiled schedule of a project code, kept in the build folder between runs."""
    code = code_by_name(name)
    digest = hashlib.sha1(str(code.rows).encode()).hexdigest()[:12]
    key = f"{name}-{int(two_slots)}-{effort}-{digest}"
    store = BUILD / "schedules.json"
    cache = json.loads(store.read_text()) if store.exists() else {}
    if key not in cache:
        layers, _ = schedule.compile_schedule(code, two_slots, effort=effort)
        cache[key] = [[row, [list(edge) for edge in edges]] for row, edges in layers]
        BUILD.mkdir(parents=True, exist_ok=True)
        store.write_text(json.dumps(cache))
    return [(row, [tuple(edge) for edge in edges]) for row, edges in cache[key]]


def ldpc_settings(name, two_slots=True, max_iterations=20, offset=1, early_stop=True, output_columns=None):
    code = code_by_name(name)
    fits = ldpc_timing.two_slots_fit(code.degrees())
    layers = compiled_layers(name, fits)
    return LdpcSettings(code.columns, code.row_count, output_columns or code.info_columns, layers,
                        max_iterations, offset, early_stop, two_slots)


# PACKETS

class CaseBuilder:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.items = []
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.tag = 1
        self.sent = {}
        self.events = []
        self.notes = []

    def _add(self, packet):
        self.items.extend(packet.beats)
        self.tag = (self.tag + 1) & 0xFFFF

    def beat_count(self):
        return sum(1 for item in self.items if not isinstance(item, str))

    def settings(self, settings, **kwargs):
        self._add(build_packet(TYPE_SETTINGS, self.tag, settings_payload(settings), **kwargs))

    def raw(self, packet_type, payload, **kwargs):
        self._add(build_packet(packet_type, self.tag, payload, **kwargs))

    def event(self, name):
        self.events.append(f"{name}@{self.beat_count()}")
        self.items.append(name)

    def ldpc(self, name, ebn0, llr_override=None, **kwargs):
        code = code_by_name(name)
        info = self.rng.integers(0, 2, code.info_bits)
        word = code.encode(info)
        rate = code.info_bits / (code.code_bits - code.punctured * Z)
        llrs = Channel(self.seed * 1000 + self.tag, ebn0, rate, LDPC_SCALE).transmit(word)
        llrs[:code.punctured * Z] = 0
        if llr_override is not None:
            llrs = llr_override(word, llrs)
        self.sent[self.tag] = [info]
        self._add(build_packet(TYPE_LDPC, self.tag, ldpc_block_payload(llrs, code.columns), **kwargs))

    def turbo(self, settings, ebn0, **kwargs):
        bits = self.rng.integers(0, 2, settings.size)
        streams = turbo.encode(bits, settings.f1, settings.f2)
        channel = Channel(self.seed * 1000 + self.tag, ebn0, 1 / 3, TRELLIS_SCALE)
        systematic, parity1, parity2, tail = (channel.transmit(s) for s in streams)
        self.sent[self.tag] = [bits]
        payload = turbo_block_payload(settings, systematic, parity1, parity2, tail)
        self._add(build_packet(TYPE_TURBO, self.tag, payload, **kwargs))

    def viterbi(self, settings, blocks, ebn0, **kwargs):
        rate = 3 if settings.rate_third else 2
        sent = []
        streams = []
        for j in range(blocks):
            bits = self.rng.integers(0, 2, settings.length)
            coded = viterbi.encode_tail_biting(bits, settings.used_polynomials)
            channel = Channel(self.seed * 1000 + self.tag * 4 + j, ebn0, 1 / rate, TRELLIS_SCALE)
            streams.append(channel.transmit(coded))
            sent.append(bits)
        self.sent[self.tag] = sent
        payload = viterbi_block_payload(settings, streams)
        self._add(build_packet(TYPE_VITERBI, self.tag, payload, blocks=blocks, **kwargs))

    # EXPECTED OUTPUT

    def expected(self):
        model = TileModel()
        packets = model.run(self.items)
        errors = 0
        blocks = 0
        for tag, result in model.decoded:
            if tag in self.sent:
                for sent, decided in zip(self.sent[tag], result.bits):
                    blocks += 1
                    errors += int((np.asarray(sent) != np.asarray(decided)[:len(sent)]).any())
        return packets, blocks, errors

    def write(self, folder):
        packets, blocks, errors = self.expected()
        beats_in = [item for item in self.items if not isinstance(item, str)]
        beats_out = [beat for packet in packets for beat in packet.beats()]
        outcomes = {}
        for packet in packets:
            name = OUTCOME_NAMES[packet.status.outcome]
            outcomes[name] = outcomes.get(name, 0) + 1
        banner = f"// generated by {COMMAND}; do not edit\n// case {self.name}: {self.description}\n"
        with open(folder / f"{self.name}.in.hex", "w") as handle:
            handle.write(banner + "// one beat a line: tlast, then tdata[127:0]\n")
            for data, last in beats_in:
                handle.write(f"{last:1x}{data:032x}\n")
        with open(folder / f"{self.name}.out.hex", "w") as handle:
            handle.write(banner + "// one beat a line: tlast, then tdata[63:0]\n")
            for data, last in beats_out:
                handle.write(f"{last:1x}{data:016x}\n")
        summary = " ".join(f"{k}={v}" for k, v in sorted(outcomes.items()))
        return {
            "name": self.name, "inputs": len(beats_in), "outputs": len(beats_out),
            "packets": len(packets), "events": ",".join(self.events) or "-",
            "note": f"{summary}; {blocks} blocks, {errors} with bit errors" + "".join("; " + n for n in self.notes),
        }


# CASES

def turbo_settings(size, iterations):
    f1, f2 = turbo.QPP_PARAMETERS[size]
    return TurboSettings(size, f1, f2, iterations)


RATE_HALF = ViterbiSettings(192, 32, False, (0o133, 0o171, 0))
RATE_THIRD = ViterbiSettings(40, 20, True, (0o133, 0o171, 0o165))


def case_ldpc_basic():
    case = CaseBuilder("ldpc_basic", "rate-1/2 code, two slots, early stop, blocks at 2.0 to 3.0 dB", 11)
    case.settings(ldpc_settings("ldpc_r12"))
    for ebn0 in (3.0, 2.5, 2.0, 2.5, 3.0, 2.0):
        case.ldpc("ldpc_r12", ebn0)
    return case


def case_ldpc_r23():
    case = CaseBuilder("ldpc_r23", "rate-2/3 code, two slots, early stop, 30 iterations at most", 12)
    case.settings(ldpc_settings("ldpc_r23", max_iterations=30))
    for ebn0 in (3.5, 3.0, 3.0, 2.5):
        case.ldpc("ldpc_r23", ebn0)
    return case


def case_ldpc_bg2():
    case = CaseBuilder("ldpc_bg2", "code shaped as 5G base graph 2 (own columns and rotations), "
                       "two slots, first two columns punctured", 13)
    case.settings(ldpc_settings("bg2_shaped"))
    for ebn0 in (2.0, 1.5, 1.5):
        case.ldpc("bg2_shaped", ebn0)
    return case


def case_ldpc_bg1():
    case = CaseBuilder("ldpc_bg1", "code shaped as 5G base graph 1 (own columns and rotations); "
                       "two slots requested, records do not fit, runs as one slot", 14)
    case.settings(ldpc_settings("bg1_shaped", two_slots=True))
    for ebn0 in (2.0, 1.5):
        case.ldpc("bg1_shaped", ebn0)
    return case


def case_ldpc_limits():
    case = CaseBuilder("ldpc_limits", "saturated LLRs, iteration limit without a pass, early stop off, "
                       "offsets 0 and 7, all columns returned", 15)
    case.settings(ldpc_settings("ldpc_r12", max_iterations=4))

    def saturated(word, llrs):
        # Full-scale LLRs with 40 of them wrong at full scale; Q exceeds 8 bits here.
        values = (1 - 2 * word.astype(np.int64)) * 127
        wrong = np.random.default_rng(5).choice(word.size, 40, replace=False)
        values[wrong] = -values[wrong]
        return values
    case.ldpc("ldpc_r12", 3.0, llr_override=saturated)
    case.ldpc("ldpc_r12", 0.0)
    case.settings(ldpc_settings("ldpc_r12", early_stop=False, max_iterations=7, offset=0,
                                output_columns=24))
    case.ldpc("ldpc_r12", 2.5)
    case.settings(ldpc_settings("ldpc_r12", offset=7, max_iterations=63, two_slots=False))
    case.ldpc("ldpc_r12", 3.0)
    case.ldpc("ldpc_r12", 1.0)
    return case


def case_settings_banks():
    case = CaseBuilder("settings_banks", "settings between blocks of different codes; a cut settings "
                       "packet and rejected ones leave the committed bank in use", 16)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    case.settings(ldpc_settings("ldpc_r23"))
    case.ldpc("ldpc_r23", 3.5)
    case.ldpc("ldpc_r23", 3.0)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 2.5)

    # C1 commits while a block of the other bank may be in flight, then C2 ends early.
    case.settings(ldpc_settings("ldpc_r23", max_iterations=12))
    good = settings_payload(ldpc_settings("bg2_shaped"))
    case.raw(TYPE_SETTINGS, good, length=len(good), cut=len(good) - 3)
    case.ldpc("ldpc_r23", 3.0)

    # rejected fields and schedules
    bad = list(settings_payload(ldpc_settings("ldpc_r12")))
    bad[0] &= ~(0x3F << 35)
    case.raw(TYPE_SETTINGS, bad)
    bad = list(settings_payload(ldpc_settings("ldpc_r12")))
    bad[1] ^= 1 << 14
    case.raw(TYPE_SETTINGS, bad)
    bad = list(settings_payload(ldpc_settings("ldpc_r12")))[:-1]
    case.raw(TYPE_SETTINGS, bad)
    case.raw(TYPE_SETTINGS, [0x5])
    case.raw(TYPE_SETTINGS, [])
    case.raw(TYPE_SETTINGS, settings_payload(ViterbiSettings(250, 4, False, (0o133, 0o171, 0))))
    case.raw(TYPE_SETTINGS, settings_payload(ViterbiSettings(10, 11, False, (0o133, 0o171, 0))))
    case.raw(TYPE_SETTINGS, settings_payload(RATE_HALF) + [0])
    case.raw(TYPE_SETTINGS, settings_payload(TurboSettings(3080, 263, 480, 6)))
    case.ldpc("ldpc_r23", 3.0)
    return case


def case_drops():
    case = CaseBuilder("drops", "every drop outcome, each followed by a good block; ends with a lone drop", 17)
    case.ldpc("ldpc_r12", 3.0)  # no settings yet
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    case.raw(9, [1, 2, 3])
    case.ldpc("ldpc_r12", 3.0)
    case.raw(0, [])
    case.ldpc("ldpc_r12", 3.0, cut=50)
    case.ldpc("ldpc_r12", 3.0)
    case.ldpc("ldpc_r12", 3.0, cut=-1)
    case.ldpc("ldpc_r12", 3.0)  # its TLAST ends the previous packet
    case.ldpc("ldpc_r12", 3.0)
    case.raw(TYPE_LDPC, [0] * 95)
    case.ldpc("ldpc_r12", 3.0)
    case.raw(TYPE_TURBO, [0] * 8)
    case.raw(TYPE_VITERBI, [0] * 24, blocks=1)
    case.ldpc("ldpc_r12", 3.0)
    case.raw(TYPE_LDPC, [0] * 20, length=96)
    return case


def case_turbo(size, iterations, blocks, ebn0, seed):
    case = CaseBuilder(f"turbo_k{size}", f"LTE turbo K = {size}, {iterations} iterations, "
                       f"{turbo.default_windows(size)} windows", seed)
    settings = turbo_settings(size, iterations)
    case.settings(settings)
    for _ in range(blocks):
        case.turbo(settings, ebn0)
    return case


def case_viterbi():
    case = CaseBuilder("viterbi", "tail-biting K = 7 at rate 1/2 and 1/3, groups of 1 to 4 blocks, "
                       "the longest block", 21)
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 4, 3.0)
    case.viterbi(RATE_HALF, 1, 2.0)
    case.settings(RATE_THIRD)
    case.viterbi(RATE_THIRD, 3, 2.0)
    longest = ViterbiSettings(254, 1, False, (0o133, 0o171, 0))
    case.settings(longest)
    case.viterbi(longest, 2, 4.0)
    short = ViterbiSettings(1, 1, True, (0o133, 0o171, 0o165))
    case.settings(short)
    case.viterbi(short, 1, 6.0)
    wide = ViterbiSettings(64, 64, False, (0o117, 0o155, 0))
    case.settings(wide)
    case.viterbi(wide, 4, 3.0)
    return case


def case_modes():
    case = CaseBuilder("modes", "LDPC, turbo and Viterbi blocks in turn, each after its settings", 22)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    small = turbo_settings(512, 4)
    case.settings(small)
    case.turbo(small, 2.0)
    case.ldpc("ldpc_r12", 3.0)  # mode mismatch
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 2, 3.0)
    case.settings(ldpc_settings("ldpc_r23"))
    case.ldpc("ldpc_r23", 3.0)
    case.settings(small)
    case.turbo(small, 2.0)
    return case


def case_resets():
    case = CaseBuilder("resets", "core reset cutting a block, core reset between packets, both resets "
                       "cutting a packet; the testbench applies each event after the output of every "
                       "complete packet before it", 23)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    block = build_packet(TYPE_LDPC, case.tag, [0] * 96)
    case.tag += 1
    case.items.extend(block.beats[:30])
    case.event(CORE_RESET)
    case.items.extend(block.beats[30:])  # discarded up to its TLAST
    case.ldpc("ldpc_r12", 3.0)           # no settings after the reset
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    case.event(CORE_RESET)
    case.settings(ldpc_settings("ldpc_r23"))  # first packet after an idle reset is kept
    case.ldpc("ldpc_r23", 3.5)
    settings = build_packet(TYPE_SETTINGS, case.tag, settings_payload(ldpc_settings("ldpc_r12")))
    case.tag += 1
    case.items.extend(settings.beats[:3])
    case.event(BOTH_RESET)
    case.settings(ldpc_settings("ldpc_r12"))  # taken as a header at once
    case.ldpc("ldpc_r12", 3.0)
    return case


def case_workload():
    case = CaseBuilder("workload", "sustained workload: 64 rate-1/2 LDPC blocks back to back, then 4 turbo "
                       "blocks at K = 6144 and 8 rate-1/2 Viterbi groups of 4", 31)
    settings = ldpc_settings("ldpc_r12", early_stop=False, max_iterations=8)
    case.settings(settings)
    for _ in range(64):
        case.ldpc("ldpc_r12", 2.5)
    big = turbo_settings(6144, 6)
    case.settings(big)
    for _ in range(4):
        case.turbo(big, 0.8)
    case.settings(RATE_HALF)
    for _ in range(8):
        case.viterbi(RATE_HALF, 4, 3.0)
    jobs = [ldpc_timing.Job(settings.layers, settings.columns, settings.output_columns, 8, False, True)
            for _ in range(64)]
    figure = ldpc_timing.simulate(jobs).check_updates_per_lane_cycle
    case.notes.append(f"model check_updates_per_lane_cycle {figure:.3f} for the LDPC phase")
    return case


def case_base_graph_throughput(name, base, seed):
    code = code_by_name(name)
    case = CaseBuilder(f"{base}_throughput", f"16 blocks of the code shaped as 5G {base.replace('bg', 'base graph ')}"
                       f" back to back, 10 iterations, early stop off", seed)
    settings = ldpc_settings(name, early_stop=False, max_iterations=10)
    case.settings(settings)
    for _ in range(16):
        case.ldpc(name, 2.0)
    jobs = [ldpc_timing.Job(settings.layers, settings.columns, settings.output_columns, 10, False,
                            settings.two_slots) for _ in range(16)]
    figure = ldpc_timing.simulate(jobs).check_updates_per_lane_cycle
    case.notes.append(f"model check_updates_per_lane_cycle {figure:.3f}")
    return case


CASES = [
    case_ldpc_basic, case_ldpc_r23, case_ldpc_bg2, case_ldpc_bg1, case_ldpc_limits, case_settings_banks,
    case_drops, lambda: case_turbo(40, 4, 3, 3.0, 41), lambda: case_turbo(512, 6, 2, 1.6, 42),
    lambda: case_turbo(1056, 5, 2, 1.0, 43), lambda: case_turbo(6144, 6, 1, 0.8, 44), case_viterbi,
    case_modes, case_resets, case_workload,
    lambda: case_base_graph_throughput("bg1_shaped", "bg1", 51),
    lambda: case_base_graph_throughput("bg2_shaped", "bg2", 52),
]


def generate(folder, only=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for make in CASES:
        case = make()
        if only and case.name not in only:
            continue
        rows.append(case.write(folder))
        print(f"{case.name}: {rows[-1]['inputs']} beats in, {rows[-1]['outputs']} out; {rows[-1]['note']}")
    if only:
        return rows
    with open(folder / "cases.txt", "w") as handle:
        handle.write(f"// generated by {COMMAND}; do not edit\n")
        handle.write("// name input_beats output_beats packets reset_events (event@n: before input beat n)\n")
        for row in rows:
            handle.write(f"// {row['name']}: {row['note']}\n")
        for row in rows:
            handle.write(f"{row['name']} {row['inputs']} {row['outputs']} {row['packets']} {row['events']}\n")
    return rows
