"""Testbench cases: input beats, expected output beats and a manifest."""
import hashlib
import json
import os
from pathlib import Path

import numpy as np

from . import ldpc_timing, schedule, turbo, viterbi
from .channel import Channel
from .fixed import METRIC_MAX, Normalizer, offset_metric
from .packets import (
    TYPE_LDPC, TYPE_SETTINGS, TYPE_TURBO, TYPE_VITERBI, OUTCOME_NAMES, LdpcSettings, TurboSettings,
    ViterbiSettings, build_packet, ldpc_block_payload, settings_payload, turbo_block_payload,
    viterbi_block_payload,
)
from .qc_code import Z, code_by_name
from .stream import Idle, TileModel

COMMAND = "python3 -m model generate"
BUILD = Path(os.environ.get("HASP_FEC_MODEL_BUILD", "/var/cache/hasp_fec/model"))
LDPC_SCALE = 4
TRELLIS_SCALE = 8


# SCHEDULES

def compiled_layers(name, two_slots, effort=1500):
    """Compiled schedule of a project code, kept in the build folder between runs."""
    code = code_by_name(name)
    # The key covers the code and the compiler's own sources, so a change of either recompiles.
    sources = "".join((Path(__file__).parent / f).read_text() for f in ("schedule.py", "ldpc_timing.py"))
    digest = hashlib.sha1((str(code.rows) + sources).encode()).hexdigest()[:12]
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
        self.notes = []
        self.figure = None
        self.bursts = None     # (chance in percent, shortest, longest) of an idle burst before a beat

    def _add(self, packet):
        for beat in packet.beats:
            if self.bursts and self.rng.integers(0, 100) < self.bursts[0]:
                self.idle(int(self.rng.integers(self.bursts[1], self.bursts[2] + 1)))
            self.items.append(beat)
        if not packet.extra.get("fixed_tag"):
            self.tag = (self.tag + 1) & 0xFFFF

    def _tag(self, kwargs):
        return kwargs.pop("tag") if "tag" in kwargs else self.tag

    def idle(self, cycles):
        self.items.append(Idle(cycles))

    def beat_count(self):
        return sum(1 for item in self.items if isinstance(item, tuple))

    def settings(self, settings, **kwargs):
        self._add(build_packet(TYPE_SETTINGS, self._tag(kwargs), settings_payload(settings), **kwargs))

    def raw(self, packet_type, payload, **kwargs):
        fixed = "tag" in kwargs
        packet = build_packet(packet_type, self._tag(kwargs), payload, **kwargs)
        packet.extra["fixed_tag"] = fixed
        self._add(packet)

    def ldpc(self, name, ebn0, llr_override=None, **kwargs):
        self._tag(kwargs)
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

    def turbo(self, settings, ebn0, erased=0, tail_scale=None, levels=None, **kwargs):
        self._tag(kwargs)
        bits = self.rng.integers(0, 2, settings.size)
        streams = turbo.encode(bits, settings.f1, settings.f2)
        channel = Channel(self.seed * 1000 + self.tag, ebn0, 1 / 3, TRELLIS_SCALE)
        if levels is not None:
            channel = level_channel(self.seed * 1000 + self.tag, *levels)
        systematic, parity1, parity2, tail = (channel.transmit(s) for s in streams)
        if tail_scale is not None:
            tail = Channel(self.seed * 1000 + self.tag + 7, ebn0, 1 / 3, tail_scale).transmit(streams[3])

        # Erased last steps of both decoders leave their decisions to the tail metrics alone.
        interleaver = turbo.qpp(settings.size, settings.f1, settings.f2)
        for k in range(settings.size - erased, settings.size):
            systematic[k] = systematic[interleaver[k]] = parity1[k] = parity2[k] = 0
        self.sent[self.tag] = [bits]
        payload = turbo_block_payload(settings, systematic, parity1, parity2, tail)
        self._add(build_packet(TYPE_TURBO, self.tag, payload, **kwargs))

    def viterbi(self, settings, blocks, ebn0, end_states=None, scale=TRELLIS_SCALE, pattern=None, levels=None,
                **kwargs):
        self._tag(kwargs)
        rate = 3 if settings.rate_third else 2
        sent = []
        streams = []
        for j in range(blocks):
            bits = self.rng.integers(0, 2, settings.length)
            if pattern is not None:
                shift = int(self.rng.integers(0, len(pattern)))
                bits = np.resize(np.roll(pattern, shift), settings.length)
            if end_states is not None:
                # The run ends after step W - 1, in the state of the last six inputs up to it.
                for k in range(6):
                    bits[(settings.wrap - 1 - k) % settings.length] = (end_states[j] >> (5 - k)) & 1
            coded = viterbi.encode_tail_biting(bits, settings.used_polynomials)
            channel = Channel(self.seed * 1000 + self.tag * 4 + j, ebn0, 1 / rate, scale)
            if levels is not None:
                channel = level_channel(self.seed * 1000 + self.tag * 4 + j, *levels)
            streams.append(channel.transmit(coded))
            sent.append(bits)
        self.sent[self.tag] = sent
        payload = viterbi_block_payload(settings, streams)
        self._add(build_packet(TYPE_VITERBI, self.tag, payload, blocks=blocks, **kwargs))

    def viterbi_llrs(self, settings, bits, streams, **kwargs):
        self._tag(kwargs)
        self.sent[self.tag] = bits
        payload = viterbi_block_payload(settings, streams)
        self._add(build_packet(TYPE_VITERBI, self.tag, payload, blocks=len(streams), **kwargs))

    def turbo_llrs(self, settings, bits, systematic, parity1, parity2, tail, **kwargs):
        self._tag(kwargs)
        self.sent[self.tag] = [bits]
        payload = turbo_block_payload(settings, systematic, parity1, parity2, tail)
        self._add(build_packet(TYPE_TURBO, self.tag, payload, **kwargs))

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
        beats_in = [item for item in self.items if isinstance(item, tuple)]
        beats_out = [beat for packet in packets for beat in packet.beats()]
        outcomes = {}
        for packet in packets:
            name = OUTCOME_NAMES[packet.status.outcome]
            outcomes[name] = outcomes.get(name, 0) + 1
        banner = f"// generated by {COMMAND}; do not edit\n// case {self.name}: {self.description}\n"
        folder = folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "input.hex", "w") as handle:
            gaps = ""
            if any(isinstance(item, Idle) for item in self.items):
                gaps = "; a line that starts with 2 holds idle link cycles"
            handle.write(banner + f"// one beat a line: tlast, then tdata[127:0]{gaps}\n")
            for item in self.items:
                if isinstance(item, Idle):
                    handle.write(f"2{item.cycles:032x}\n")
                elif isinstance(item, tuple):
                    data, last = item
                    handle.write(f"{last:1x}{data:032x}\n")
        with open(folder / "output.hex", "w") as handle:
            handle.write(banner + "// one beat a line: tlast, then tdata[63:0]\n")
            for data, last in beats_out:
                handle.write(f"{last:1x}{data:016x}\n")
        if self.figure is not None:
            with open(folder / "figure.txt", "w") as handle:
                handle.write(banner + "// check_updates_per_lane_cycle of the cycle model over the port window\n")
                handle.write(f"{self.figure:.4f}\n")
        summary = " ".join(f"{k}={v}" for k, v in sorted(outcomes.items()))
        idle = [item.cycles for item in self.items if isinstance(item, Idle)]
        if idle:
            self.notes.append(f"{len(idle)} idle gaps of {sum(idle)} link cycles")
        return {
            "name": self.name, "inputs": len(beats_in) + len(idle), "outputs": len(beats_out),
            "packets": len(packets),
            "note": f"{summary}; {blocks} blocks, {errors} with bit errors" + "".join("; " + n for n in self.notes),
        }


def level_channel(seed, magnitude, noise):
    """LLRs of the given magnitude with Gaussian noise of the given deviation, in LLR units."""
    channel = Channel(seed, 0.0, 1.0, magnitude)
    channel.sigma = noise / magnitude
    return channel


# CASES

def turbo_settings(size, iterations):
    f1, f2 = turbo.QPP_PARAMETERS[size]
    return TurboSettings(size, f1, f2, iterations)


def viterbi_settings(length, wrap, rate_third=False):
    return ViterbiSettings(length, wrap, rate_third, (0o133, 0o171, 0o165 if rate_third else 0))


RATE_HALF = viterbi_settings(192, 32)


def ldpc_figure(case, phases):
    """Cycle model figure of an LDPC phase: [(settings, iterations, blocks), ...]. Returns the port window's."""
    jobs = []
    for settings, iterations, blocks in phases:
        jobs += [ldpc_timing.Job(settings.layers, settings.columns, settings.output_columns, iterations,
                                 settings.early_stop, settings.two_slots) for _ in range(blocks)]
    result = ldpc_timing.simulate(jobs)
    case.notes.append(f"model check_updates_per_lane_cycle {result.check_updates_per_lane_cycle:.3f} "
                      f"(issue to retire), {result.port_figure:.3f} (port window)")
    return result.port_figure


# CLAMP AND BOUNDARY STIMULUS

REPETITION = (0o100, 0o100, 0o100)
CLAMP_STATE = 53   # newest input in bit 5; the ACS array holds it as state 43, newest input in bit 0


def clamp_steps(llrs, settings, state):
    """Run steps of a Viterbi block at which both candidates into `state` reach the clamp in a normalized
    step and the candidate of predecessor 1 is the larger (the tie rule's own region)."""
    polynomials = settings.used_polynomials
    llrs = np.asarray(llrs, dtype=np.int64).reshape(-1, len(polynomials))
    outputs = viterbi.branch_outputs(polynomials)
    states = np.arange(viterbi.STATES)
    inputs = states >> 5
    predecessors = np.stack([((states & 31) << 1) | b for b in (0, 1)])
    metrics = np.zeros(viterbi.STATES, dtype=np.int64)
    normalizer = Normalizer()
    found = []
    for index, step in enumerate(viterbi.wrap_steps(settings.length, settings.wrap)):
        branch = offset_metric(llrs[step][None, None, :], outputs).sum(axis=2)[predecessors, inputs[None, :]]
        sums = metrics[predecessors] + branch
        if normalizer.flag and sums[0, state] >= METRIC_MAX and sums[1, state] > sums[0, state]:
            found.append(index)
        candidates = normalizer.candidates(metrics, metrics[predecessors], branch)
        metrics = np.maximum(candidates[0], candidates[1])
    return found


def clamp_block(rng, settings, state, weak=1):
    """Bits and full-scale LLRs of a repetition-coded block that reaches `state` from predecessor 1 in as
    many normalized steps as it can. Each visit is prepared by a weak step six steps earlier, where the
    oldest bit of the state is decided by a few units, so that both candidates stay within the clamp's
    reach of each other while the other steps keep the metrics growing at full rate."""
    length = settings.length
    # Inputs u(n-6) .. u(n) into the state with the newest bit in bit 5, from predecessor 1.
    pattern = [1] + [(state >> k) & 1 for k in range(6)]
    bits = rng.integers(0, 2, length)
    weak_steps = []

    def llrs_of(candidate_bits, steps):
        coded = viterbi.encode_tail_biting(candidate_bits, settings.used_polynomials).astype(np.int64)
        values = (1 - 2 * coded) * 127
        rate = len(settings.used_polynomials)
        for p in steps:
            values[rate * p:rate * p + rate] = (1 - 2 * coded[rate * p:rate * p + rate]) * weak
        return values

    hits = 0
    p = 0
    while p + 7 <= length:
        trial = bits.copy()
        trial[p:p + 7] = pattern
        found = clamp_steps(llrs_of(trial, weak_steps + [p]), settings, state)
        if len(found) > hits:
            bits = trial
            weak_steps.append(p)
            hits = len(found)
            p += 8
        else:
            p += 1
    return bits, llrs_of(bits, weak_steps), hits


def boundary_turbo_block(rng, settings, weak=3, flip=0.2):
    """Bits and LLRs of a turbo block in which the forward metrics of every window but the first reach half
    range exactly at the last step of the window's first sub-block, in the first natural half. The two
    steps after it carry no information, and the rest of the block is weak and noisy, so the metrics that
    the normalization at the sub-block boundary leaves decide the decisions that follow it."""
    size = settings.size
    length = settings.window_length
    bits = rng.integers(0, 2, size)
    systematic, parity1, parity2, tail = turbo.encode(bits, settings.f1, settings.f2)
    sign = lambda values: 1 - 2 * values.astype(np.int64)
    magnitude_s = rng.integers(0, weak + 1, size)
    magnitude_1 = rng.integers(0, weak + 1, size)
    magnitude_2 = rng.integers(0, weak + 1, size)
    wrong_s = rng.random(size) < flip
    wrong_1 = rng.random(size) < flip
    wrong_2 = rng.random(size) < flip
    climbing = np.zeros(size, dtype=bool)
    last = turbo.SUB_BLOCK - 1
    for w in range(1, settings.windows):
        base = w * length
        # 126 LLRs of 16 or 17 that sum to half range plus a few, the last step's pair at 16, so that the
        # metric read by step 63 is the first at or above half range.
        values = np.full(2 * last, 16)
        values[rng.choice(2 * last - 2, 2048 + int(rng.integers(0, 6)) - 16 * 2 * last, replace=False)] += 1
        magnitude_s[base:base + last] = values[0::2]
        magnitude_1[base:base + last] = values[1::2]
        magnitude_s[base + last:base + last + 2] = 0
        magnitude_1[base + last:base + last + 2] = 0
        climbing[base:base + last] = True
    llr_s = sign(systematic) * magnitude_s * np.where(wrong_s & ~climbing, -1, 1)
    llr_1 = sign(parity1) * magnitude_1 * np.where(wrong_1 & ~climbing, -1, 1)
    llr_2 = sign(parity2) * magnitude_2 * np.where(wrong_2, -1, 1)
    return bits, llr_s, llr_1, llr_2, sign(tail) * 20


def weak_turbo_block(rng, settings, weak=2, flip=0.3):
    """Bits and LLRs of a turbo block whose LLRs are all within a few steps of zero, so that competing
    paths often differ by exactly one metric step and decisions rest on the smallest margins."""
    size = settings.size
    bits = rng.integers(0, 2, size)
    streams = turbo.encode(bits, settings.f1, settings.f2)
    llrs = []
    for stream in streams:
        magnitude = rng.integers(0, weak + 1, stream.size)
        wrong = rng.random(stream.size) < flip
        llrs.append((1 - 2 * stream.astype(np.int64)) * magnitude * np.where(wrong, -1, 1))
    return (bits, *llrs)


def case_workload_ldpc():
    case = CaseBuilder("workload_ldpc", "LDPC phase of the workload: 16 blocks of ldpc_r12, then settings and "
                       "16 blocks of ldpc_r23, two slots, 6 iterations, early stop off", 31)
    phases = []
    for name, ebn0 in (("ldpc_r12", 2.5), ("ldpc_r23", 3.0)):
        settings = ldpc_settings(name, early_stop=False, max_iterations=6)
        case.settings(settings)
        for _ in range(16):
            case.ldpc(name, ebn0)
        phases.append((settings, 6, 16))
    ldpc_figure(case, phases)
    return case


def case_workload_base_graph(name, base, blocks, two_slots, seed):
    case = CaseBuilder(f"workload_{base}", f"{blocks} blocks of the code shaped as 5G "
                       f"{base.replace('bg', 'base graph ')} (own columns and rotations), "
                       f"two slots {'requested' if two_slots else 'not requested'}, 3 iterations, "
                       f"early stop off", seed)
    settings = ldpc_settings(name, early_stop=False, max_iterations=3, two_slots=two_slots)
    case.settings(settings)
    for _ in range(blocks):
        case.ldpc(name, 2.5)
    ldpc_figure(case, [(settings, 3, blocks)])
    return case


def case_workload_trellis():
    case = CaseBuilder("workload_trellis", "trellis phase of the workload: 2 turbo blocks at K = 6144, "
                       "4 iterations, then 4 rate-1/2 Viterbi groups of 4 blocks (N = 192, W = 32)", 32)
    big = turbo_settings(6144, 4)
    case.settings(big)
    for _ in range(2):
        case.turbo(big, 0.8)
    case.settings(RATE_HALF)
    for _ in range(4):
        case.viterbi(RATE_HALF, 4, 3.0)
    return case


def case_turbo_sizes():
    case = CaseBuilder("turbo_sizes", "turbo K = 512, 40 (8 windows of 5 steps) and 1056 (w^2 term of the "
                       "window map), 3 iterations, noisy; K = 40 blocks whose last step is erased and "
                       "whose tails are weak, one iteration; two K = 6144 blocks whose forward metrics reach half "
                       "range at the first sub-block boundary of every window", 41)
    for size, ebn0 in ((512, 1.4), (40, 2.5), (1056, 1.2)):
        settings = turbo_settings(size, 3)
        case.settings(settings)
        case.turbo(settings, ebn0)
    short = turbo_settings(40, 1)
    case.settings(short)
    for _ in range(24):
        case.turbo(short, 1.0, erased=1, tail_scale=4)
    wide = turbo_settings(512, 2)
    case.settings(wide)
    for ebn0 in (0.6, 0.8, 1.0, 1.2):
        case.turbo(wide, ebn0)

    # Forward metrics at half range on a sub-block boundary, where a window's parked normalization flag
    # decides the metrics that weak steps then turn into decisions. Only K > 2048 has that boundary.
    boundary = turbo_settings(6144, 1)
    case.settings(boundary)
    for seed in (4, 6):
        case.turbo_llrs(boundary, *boundary_turbo_block(np.random.default_rng(seed), boundary))

    # Weak LLRs: backward branch differences that are off by one step change decisions here.
    weak = turbo_settings(512, 3)
    case.settings(weak)
    for seed in (7, 8):
        case.turbo_llrs(weak, *weak_turbo_block(np.random.default_rng(seed), weak))
    return case


def case_ldpc_cases():
    case = CaseBuilder("ldpc_cases", "two-slot request that does not fit, settings between blocks of two codes, "
                       "saturated LLRs, a cut and a rejected settings packet beside blocks in flight", 14)
    case.settings(ldpc_settings("bg1_shaped", two_slots=True))
    case.ldpc("bg1_shaped", 2.0)

    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    case.settings(ldpc_settings("bg2_shaped"))
    case.ldpc("bg2_shaped", 2.0)

    def saturated(word, llrs):
        # Full-scale LLRs with 40 of them wrong at full scale, so L = +-127 meets R of the other sign.
        values = (1 - 2 * word.astype(np.int64)) * 127
        wrong = np.random.default_rng(5).choice(word.size, 40, replace=False)
        values[wrong] = -values[wrong]
        return values
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0, llr_override=saturated)

    case.ldpc("ldpc_r12", 1.8)  # block A, a long decode
    case.settings(ldpc_settings("ldpc_r23", max_iterations=12))
    good = settings_payload(ldpc_settings("bg2_shaped"))
    case.raw(TYPE_SETTINGS, good, length=len(good), cut=len(good) - 3)
    case.ldpc("ldpc_r23", 3.0)
    bad = list(settings_payload(ldpc_settings("ldpc_r12")))
    bad[1] ^= 1 << 14
    case.raw(TYPE_SETTINGS, bad)
    case.ldpc("ldpc_r23", 3.0)
    return case


def case_viterbi_cases():
    case = CaseBuilder("viterbi_cases", "longest block, wide wrap, rejected settings keep the committed ones, "
                       "rate 1/3, a one-step block, other generators, chosen end states, full-scale LLRs, a repetition "
                       "code whose candidates pass the clamp together", 21)
    longest = viterbi_settings(254, 1)
    case.settings(longest)
    case.viterbi(longest, 4, 4.0)
    wide = viterbi_settings(128, 64)
    case.settings(wide)
    case.viterbi(wide, 2, 3.0)
    case.settings(viterbi_settings(255, 1))
    case.viterbi(wide, 2, 3.0)
    case.settings(ViterbiSettings(10, 11, False, (0o133, 0o171, 0)))
    third = viterbi_settings(100, 20, rate_third=True)
    case.settings(third)
    case.viterbi(third, 3, 2.0)
    single = viterbi_settings(1, 1)
    case.settings(single)
    case.viterbi(single, 1, 6.0)

    # Generators other than LTE's, runs ending in chosen states with almost no wrap, so that the best
    # state decides the last decisions, and full-scale LLRs at rate 1/3, which drive the metrics to
    # their clamp.
    other = ViterbiSettings(96, 6, False, (0o172, 0o056, 0))
    case.settings(other)
    case.viterbi(other, 4, 1.0)
    for wrap in (1, 2):
        ending = viterbi_settings(64, wrap)
        case.settings(ending)
        case.viterbi(ending, 4, 3.0, end_states=(3, 23, 3, 23))
    loud = viterbi_settings(120, 16, rate_third=True)
    case.settings(loud)
    case.viterbi(loud, 4, 2.0, scale=96)
    case.viterbi(loud, 4, 6.0, scale=127)

    # A periodic input keeps the best path in six states while its metric crosses the clamp.
    for _ in range(16):
        case.viterbi(loud, 1, 4.0, scale=127, pattern=np.array([0, 1, 1, 0, 0, 0]))

    # A repetition code at full scale, where both candidates into state 43 (lane 10, position 3) pass the
    # clamp in normalized steps and differ by a few units, in every cluster.
    repeated = ViterbiSettings(120, 8, True, REPETITION)
    case.settings(repeated)
    blocks = [clamp_block(np.random.default_rng(seed), repeated, CLAMP_STATE) for seed in range(1, 5)]
    case.viterbi_llrs(repeated, [bits for bits, _, _ in blocks], [llrs for _, llrs, _ in blocks])
    return case


def case_ldpc_rate():
    case = CaseBuilder("ldpc_rate", "rows of degree 6 in two slots, where the check store has no edge to spare: "
                       "8 blocks of ldpc_r13, 6 iterations, early stop off", 13)
    settings = ldpc_settings("ldpc_r13", early_stop=False, max_iterations=6)
    case.settings(settings)
    for _ in range(8):
        case.ldpc("ldpc_r13", 2.0)
    case.figure = ldpc_figure(case, [(settings, 6, 8)])
    return case


def case_packets():
    case = CaseBuilder("packets", "every drop and reject outcome, each followed by a good group", 17)
    case.tag = 16
    small = viterbi_settings(40, 16)
    case.ldpc("ldpc_r12", 3.0)
    case.settings(small)
    case.viterbi(small, 1, 3.0)
    length = small.block_length(1)
    filler = [0] * length
    case.raw(TYPE_VITERBI, filler, blocks=1, cut=length - 2)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_VITERBI, filler + [0], blocks=1, length=length)
    case.viterbi(small, 1, 3.0)
    for unknown in (0, 5, 15):
        case.raw(unknown, [1, 2])
        case.viterbi(small, 1, 3.0)
    case.ldpc("ldpc_r12", 3.0)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_VITERBI, filler + [0], blocks=1)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_VITERBI, [], blocks=1)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_SETTINGS, [])
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_SETTINGS, settings_payload(small) + [0])
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_SETTINGS, settings_payload(ViterbiSettings(0, 1, False, (0o133, 0o171, 0))))
    case.viterbi(small, 1, 3.0)
    case.raw(7, [], tag=5)
    case.raw(8, [], tag=6)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_TURBO, [0] * 8)
    case.viterbi(small, 1, 3.0)
    case.raw(TYPE_VITERBI, [0, 0], blocks=1, length=0)
    case.viterbi(small, 1, 3.0)
    return case


def case_reset_traffic():
    case = CaseBuilder("reset_traffic", "short mixed traffic for resets in mid-traffic", 23)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.5)
    short = viterbi_settings(64, 16)
    case.settings(short)
    case.viterbi(short, 2, 4.0)
    case.viterbi(short, 1, 4.0)
    return case


def case_recovery():
    case = CaseBuilder("recovery", "first packets after a reset", 24)
    tiny = viterbi_settings(32, 8)
    case.settings(tiny)
    case.viterbi(tiny, 1, 4.0)
    return case


def case_ldpc_decode():
    case = CaseBuilder("ldpc_decode", "decoding over a range of noise with early stop, the iteration limit, "
                       "offsets 0, 2 and 7, all columns returned, one slot", 11)
    case.settings(ldpc_settings("ldpc_r12"))
    for ebn0 in (3.0, 2.5, 2.0, 2.5):
        case.ldpc("ldpc_r12", ebn0)
    case.settings(ldpc_settings("ldpc_r23", max_iterations=30))
    for ebn0 in (3.5, 3.0, 2.5):
        case.ldpc("ldpc_r23", ebn0)
    case.settings(ldpc_settings("bg2_shaped", offset=2))
    for ebn0 in (2.0, 1.5):
        case.ldpc("bg2_shaped", ebn0)
    case.settings(ldpc_settings("ldpc_r12", max_iterations=4))
    case.ldpc("ldpc_r12", 0.0)
    case.settings(ldpc_settings("ldpc_r12", early_stop=False, max_iterations=7, offset=0, output_columns=24))
    case.ldpc("ldpc_r12", 2.5)
    case.settings(ldpc_settings("ldpc_r12", offset=7, max_iterations=63, two_slots=False))
    case.ldpc("ldpc_r12", 3.0)
    case.ldpc("ldpc_r12", 1.0)
    return case


def case_modes():
    case = CaseBuilder("modes", "LDPC, turbo and Viterbi blocks in turn, each after its settings", 22)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    small = turbo_settings(512, 4)
    case.settings(small)
    case.turbo(small, 2.0)
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 2, 3.0)
    case.settings(ldpc_settings("ldpc_r23"))
    case.ldpc("ldpc_r23", 3.0)
    case.settings(small)
    case.turbo(small, 2.0)
    return case


# REVISED TRELLIS SEQUENCING

def turbo_wrong_end(case, settings, ebn0, late, gap=0):
    """A turbo block whose TLAST comes one beat early, or one beat late behind an extra beat. With a gap, the
    master is idle for that many link cycles before the last beat, so that the block starts before its drop."""
    bits = case.rng.integers(0, 2, settings.size)
    streams = turbo.encode(bits, settings.f1, settings.f2)
    channel = Channel(case.seed * 1000 + case.tag, ebn0, 1 / 3, TRELLIS_SCALE)
    payload = turbo_block_payload(settings, *(channel.transmit(s) for s in streams))
    if late:
        case.raw(TYPE_TURBO, payload + [0], length=len(payload))
    else:
        case.raw(TYPE_TURBO, payload, cut=len(payload) - 1)
    if gap:
        last = case.items.pop()
        case.idle(gap)
        case.items.append(last)


def case_trellis_overlap():
    case = CaseBuilder("trellis_overlap", "K = 6144 blocks back to back (2 iterations), a settings packet of one "
                       "iteration in the overlap, a one-iteration block behind a two-iteration block, then Viterbi "
                       "settings behind it that find both banks in use, and a Viterbi group", 61)
    two = turbo_settings(6144, 2)
    case.settings(two)
    case.turbo(two, 0.8)
    case.turbo(two, 0.8)
    one = turbo_settings(6144, 1)
    case.settings(one)
    case.turbo(one, 1.2)
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 4, 3.0)
    return case


def case_trellis_modes():
    case = CaseBuilder("trellis_modes", "a K = 6144 block followed by one of K = 40 (other W), by a Viterbi "
                       "group and by an LDPC block, each behind its settings", 62)
    big = turbo_settings(6144, 1)
    small = turbo_settings(40, 3)
    case.settings(big)
    case.turbo(big, 1.2)
    case.settings(small)
    case.turbo(small, 2.0)
    case.settings(big)
    case.turbo(big, 1.2)
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 4, 3.0)
    case.settings(big)
    case.turbo(big, 1.2)
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    return case


def case_trellis_drop():
    case = CaseBuilder("trellis_drop", "K = 6144 blocks, 2 iterations: a block whose TLAST comes one beat early "
                       "and one whose TLAST comes one beat late, each behind a block in flight and followed by "
                       "a good block", 63)
    two = turbo_settings(6144, 2)
    case.settings(two)
    case.turbo(two, 0.8)
    turbo_wrong_end(case, two, 0.8, late=False)
    case.turbo(two, 0.8)
    turbo_wrong_end(case, two, 0.8, late=True)
    case.turbo(two, 0.8)
    return case


def case_trellis_survivor():
    case = CaseBuilder("trellis_survivor", "four rate-1/2 Viterbi groups of 4 blocks (N = 192, W = 32) back to "
                       "back", 64)
    case.settings(RATE_HALF)
    for _ in range(4):
        case.viterbi(RATE_HALF, 4, 3.0)
    return case


def case_trellis_reset():
    case = CaseBuilder("trellis_reset", "two K = 6144 blocks of one iteration back to back, for resets in "
                       "their overlap", 65)
    one = turbo_settings(6144, 1)
    case.settings(one)
    case.turbo(one, 1.2)
    case.turbo(one, 1.2)
    return case


def case_trellis_recovery():
    case = CaseBuilder("trellis_recovery", "a short turbo block after a reset", 66)
    short = turbo_settings(512, 1)
    case.settings(short)
    case.turbo(short, 2.0)
    return case


# LTE interleaver parameters of sizes that only these cases use (f1, f2), and K = 1000, which the port takes
# although it is no LTE size.
QPP_MORE = {2048: (31, 64), 3072: (47, 96), 5120: (39, 80), 1000: (3, 10)}


def more_turbo_settings(size, iterations):
    f1, f2 = QPP_MORE[size]
    return TurboSettings(size, f1, f2, iterations)


def case_trellis_sizes():
    case = CaseBuilder("trellis_sizes", "turbo K = 3072 (L = 96, a last sub-block of 32), K = 5120 (L = 160) and "
                       "K = 1000 (f1 = 3, f2 = 10, L = 125, an odd last sub-block), two or three iterations", 67)
    for size, iterations, ebn0 in ((3072, 2, 0.9), (5120, 2, 0.8), (1000, 3, 1.2)):
        settings = more_turbo_settings(size, iterations)
        case.settings(settings)
        case.turbo(settings, ebn0)
    return case


def case_trellis_unequal():
    case = CaseBuilder("trellis_unequal", "blocks of one W and unequal L beside an unload: K = 2048 then "
                       "K = 6144; then K = 6144 whose unload stalls from row 64, followed by two one-iteration "
                       "K = 2048 blocks", 68)
    short = more_turbo_settings(2048, 2)
    long = turbo_settings(6144, 2)
    case.settings(short)
    case.turbo(short, 1.0)
    case.settings(long)
    case.turbo(long, 0.8)
    case.settings(turbo_settings(6144, 1))
    case.turbo(turbo_settings(6144, 1), 1.2)
    quick = more_turbo_settings(2048, 1)
    case.settings(quick)
    case.turbo(quick, 1.4)
    case.turbo(quick, 1.4)
    return case


# The last beat of each dropped block waits 400 link cycles (about 600 clk cycles). The K = 6144 block then
# passes the hold of its sub-block 0, which the earlier block's held unload keeps for about 360 cycles, and
# writes results beside that unload before its drop. The K = 1056 block starts beside its predecessor's
# unload and is dropped inside sub-block 0.
DROP_GAP = 400


def case_trellis_drop_modes():
    case = CaseBuilder("trellis_drop_modes", "a K = 6144 block dropped at its TLAST behind a block in flight and "
                       "followed by a Viterbi group, then a K = 1056 block dropped behind a K = 1056 block of one "
                       "iteration and followed by a good one; each dropped block's last beat comes after an idle "
                       "gap", 69)
    two = turbo_settings(6144, 2)
    case.settings(two)
    case.turbo(two, 0.8)
    turbo_wrong_end(case, two, 0.8, late=False, gap=DROP_GAP)
    case.settings(RATE_HALF)
    case.viterbi(RATE_HALF, 4, 3.0)
    small = turbo_settings(1056, 1)
    case.settings(small)
    case.turbo(small, 1.4)
    turbo_wrong_end(case, small, 1.4, late=False, gap=DROP_GAP)
    case.turbo(small, 1.4)
    return case


def case_trellis_groups():
    case = CaseBuilder("trellis_groups", "rate-1/2 Viterbi groups (N = 192, W = 32) of one block three times, then "
                       "of 4, 1, 4 and 4 blocks", 70)
    case.settings(RATE_HALF)
    for blocks in (1, 1, 1, 4, 1, 4, 4):
        case.viterbi(RATE_HALF, blocks, 3.0)
    return case


# VITERBI WORD SPACING
# Payload words of one or two steps, and runs whose first segment ends on the last step of a word, as the
# sequencer spaces the words of a run by their steps.

CLEAN = (50, 10)    # LLR magnitude and noise deviation


def case_viterbi_n10_w1():
    case = CaseBuilder("viterbi_n10_w1", "one block of N = 10, W = 1 at rate 1/2, whose run holds words of one, "
                       "eight, two and one steps", 81)
    settings = viterbi_settings(10, 1)
    case.settings(settings)
    case.viterbi(settings, 1, 0.0, levels=CLEAN)
    return case


def case_viterbi_n137_w42():
    case = CaseBuilder("viterbi_n137_w42", "one block of N = 137, W = 42 at rate 1/2, whose last payload word "
                       "holds one step", 82)
    settings = viterbi_settings(137, 42)
    case.settings(settings)
    case.viterbi(settings, 1, 0.0, levels=CLEAN)
    return case


def case_viterbi_n66_w2_third():
    case = CaseBuilder("viterbi_n66_w2_third", "four blocks of N = 66, W = 2 at rate 1/3, whose last payload word "
                       "holds one step", 83)
    settings = viterbi_settings(66, 2, rate_third=True)
    case.settings(settings)
    case.viterbi(settings, 4, 0.0, levels=CLEAN)
    return case


def case_viterbi_short_words():
    case = CaseBuilder("viterbi_short_words", "groups whose last payload word holds one or two steps with a short "
                       "wrap: N = 17, 25, 50 and 106 at rate 1/2, N = 11, 32 and 61 at rate 1/3", 84)
    for length, wrap, third in ((17, 1, False), (25, 2, False), (50, 3, False), (106, 3, False),
                                (11, 1, True), (32, 3, True), (61, 3, True)):
        settings = viterbi_settings(length, wrap, rate_third=third)
        case.settings(settings)
        case.viterbi(settings, 2, 0.0, levels=CLEAN)
    return case


def case_viterbi_same_settings():
    case = CaseBuilder("viterbi_same_settings", "groups right behind a group of the same settings, where N - W is "
                       "the last step of a payload word and N + 2W is odd: N = 47, W = 8 and N = 63, W = 16 at "
                       "rate 1/2, N = 39, W = 10 at rate 1/3", 85)
    for length, wrap, third in ((47, 8, False), (63, 16, False), (39, 10, True)):
        settings = viterbi_settings(length, wrap, rate_third=third)
        case.settings(settings)
        for blocks in (4, 4, 1):
            case.viterbi(settings, blocks, 0.0, levels=CLEAN)
    return case


# TURBO TAIL WORD AND UNLOAD
# LTE interleaver parameters of K = 48, 408 and 3200.
QPP_FAULTS = {48: (7, 12), 408: (155, 102), 3200: (111, 240)}
STRONG = (30, 10)


def fault_turbo_settings(size, iterations):
    if size in QPP_FAULTS:
        return TurboSettings(size, *QPP_FAULTS[size], iterations)
    if size in QPP_MORE:
        return more_turbo_settings(size, iterations)
    return turbo_settings(size, iterations)


def case_turbo_tail_weak():
    case = CaseBuilder("turbo_tail_weak", "two K = 408 blocks (L = 51, 2 iterations) back to back with weak LLRs, "
                       "the second one's tail word loaded after it started beside the first one's unload, then "
                       "the second block again on an idle tile", 86)
    settings = fault_turbo_settings(408, 2)
    case.settings(settings)
    case.turbo(settings, 0.0, levels=(6, 30))
    start = len(case.items)
    case.turbo(settings, 0.0, levels=(6, 30))
    repeat = [item for item in case.items[start:] if isinstance(item, tuple)]
    case.idle(4000)
    case.sent[case.tag] = case.sent[case.tag - 1]
    case.raw(TYPE_TURBO, [data for data, _ in repeat[1:]])
    return case


def case_turbo_tail_bursts():
    case = CaseBuilder("turbo_tail_bursts", "20 K = 48 blocks of one iteration back to back with strong LLRs, the "
                       "master idle in bursts, so that tail words load after their blocks started beside an "
                       "unload", 87)
    settings = fault_turbo_settings(48, 1)
    case.settings(settings)
    case.bursts = (4, 8, 40)
    for _ in range(20):
        case.turbo(settings, 0.0, levels=STRONG)
    return case


def case_turbo_unload_short():
    case = CaseBuilder("turbo_unload_short", "a K = 1000 block (L = 125) then two K = 40 blocks (L = 5), one "
                       "iteration, whose results meet the K = 1000 block's unload", 88)
    for size, blocks in ((1000, 1), (40, 2)):
        settings = fault_turbo_settings(size, 1)
        case.settings(settings)
        for _ in range(blocks):
            case.turbo(settings, 0.0, levels=STRONG)
    return case


def case_turbo_unload_long():
    case = CaseBuilder("turbo_unload_long", "a K = 6144 block (L = 192) then a K = 3200 block (L = 100), one "
                       "iteration, whose interleaved half meets the K = 6144 block's unload", 89)
    for size in (6144, 3200):
        settings = fault_turbo_settings(size, 1)
        case.settings(settings)
        case.turbo(settings, 0.0, levels=STRONG)
    return case


# CHECK RECORD SIZE

def case_ldpc_records():
    case = CaseBuilder("ldpc_records", "a one-slot code of 40 columns and 100 rows of degree 2, whose check records "
                       "take 300 bytes a lane, followed by two blocks, then a code that fits and a block", 90)
    rng = np.random.default_rng(90)
    layers = [(r, [(2 * (r % 20), int(rng.integers(0, Z))), (2 * ((7 * r + 3) % 20) + 1, int(rng.integers(0, Z)))])
              for r in range(100)]
    too_large = LdpcSettings(40, 100, 20, layers, 2, 1, False, False)
    case.settings(too_large)
    for _ in range(2):
        llrs = level_channel(int(rng.integers(0, 1 << 30)), *STRONG).transmit(rng.integers(0, 2, 40 * Z))
        case.raw(TYPE_LDPC, ldpc_block_payload(llrs, 40))
    case.settings(ldpc_settings("ldpc_r12"))
    case.ldpc("ldpc_r12", 3.0)
    return case


# BANK RELEASE AFTER A DROP
# Four LDPC blocks, an idle gap of g link cycles, a fifth block cut after k payload beats, then turbo settings
# into the other bank and Viterbi settings that need the LDPC blocks' bank again. The pairs (g, k) put the cut
# block's drop in the cycle in which an earlier block retires.
DROP_RETIRE = [(18, 36), (26, 28), (34, 20), (42, 12), (50, 4)]


def case_drop_retire(gap, beats):
    case = CaseBuilder(f"drop_retire_{gap}_{beats}", f"four blocks of an 11-column LDPC code, {gap} idle link "
                       f"cycles, a fifth block cut after {beats} payload beats, then turbo settings and Viterbi "
                       "settings that need the LDPC bank again, and a Viterbi group", 91)
    case.settings(ldpc_settings("ldpc_small", two_slots=False, max_iterations=1))
    for _ in range(4):
        case.ldpc("ldpc_small", 8.0)
    case.idle(gap)
    case.ldpc("ldpc_small", 8.0, cut=beats)
    case.settings(turbo_settings(40, 1))
    again = viterbi_settings(16, 8)
    case.settings(again)
    case.viterbi(again, 1, 0.0, levels=CLEAN)
    return case


CASES = [
    case_workload_ldpc,
    lambda: case_workload_base_graph("bg1_shaped", "bg1", 4, False, 51),
    lambda: case_workload_base_graph("bg2_shaped", "bg2", 4, True, 52),
    case_workload_trellis, case_turbo_sizes, case_ldpc_cases, case_ldpc_rate, case_viterbi_cases, case_packets,
    case_reset_traffic, case_recovery, case_ldpc_decode, case_modes, case_trellis_overlap, case_trellis_modes,
    case_trellis_drop, case_trellis_survivor, case_trellis_reset, case_trellis_recovery, case_trellis_sizes,
    case_trellis_unequal, case_trellis_drop_modes, case_trellis_groups,
    case_viterbi_n10_w1, case_viterbi_n137_w42, case_viterbi_n66_w2_third, case_viterbi_short_words,
    case_viterbi_same_settings, case_turbo_tail_weak, case_turbo_tail_bursts, case_turbo_unload_short,
    case_turbo_unload_long, case_ldpc_records,
] + [lambda gap=gap, beats=beats: case_drop_retire(gap, beats) for gap, beats in DROP_RETIRE]
INPUT_LIMIT = 8192
OUTPUT_LIMIT = 4096


def generate(folder, only=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for make in CASES:
        case = make()
        if only and case.name not in only:
            continue
        row = case.write(folder)
        if row["inputs"] > INPUT_LIMIT or row["outputs"] > OUTPUT_LIMIT:
            raise ValueError(f"{case.name} exceeds the testbench's beat limits")
        rows.append(row)
        print(f"{case.name}: {row['inputs']} beats in, {row['outputs']} out; {row['note']}")
    if only:
        return rows
    with open(folder / "cases.txt", "w") as handle:
        handle.write(f"// generated by {COMMAND}; do not edit\n")
        handle.write("// name, input beats, output beats, packets; each case starts after both resets\n")
        for row in rows:
            handle.write(f"// {row['name']}: {row['note']}\n")
        for row in rows:
            handle.write(f"{row['name']} {row['inputs']} {row['outputs']} {row['packets']}\n")
    return rows
