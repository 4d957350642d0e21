import sys

import numpy as np

from . import ldpc, turbo, viterbi
from .channel import Channel, clean_llrs
from .qc_code import CODES, code_by_name


COUNTS = {"passed": 0, "failed": 0}


def check(name, condition):
    print(("pass " if condition else "FAIL ") + name)
    COUNTS["passed" if condition else "failed"] += 1
    return bool(condition)


def test_codes():
    ok = True
    for name in CODES:
        code = code_by_name(name)
        info = np.random.default_rng(1).integers(0, 2, code.info_bits)
        word = code.encode(info)
        ok &= check(f"{name} encoder meets every check", code.syndrome_ok(word))
        flipped = word.copy()
        flipped[5] ^= 1
        ok &= check(f"{name} syndrome sees one flipped bit", not code.syndrome_ok(flipped))
    return ok


def test_ldpc():
    ok = True
    code = code_by_name("ldpc_r12")
    info = np.random.default_rng(2).integers(0, 2, code.info_bits)
    word = code.encode(info)
    result = ldpc.decode(code, clean_llrs(word, 8), offset=1, max_iterations=10)
    ok &= check("ldpc clean word passes in one iteration", result.passed and result.iterations == 1)
    ok &= check("ldpc clean word decodes", (result.info_bits == info).all())

    llrs = Channel(7, 3.0, 0.5).transmit(word)
    result = ldpc.decode(code, llrs, offset=1, max_iterations=20)
    ok &= check("ldpc converges at 3 dB", result.passed and (result.info_bits == info).all())
    ok &= check("ldpc early stop agrees with the syndrome", code.syndrome_ok(result.bits))

    noise = Channel(8, -3.0, 0.5).transmit(word)
    stuck = ldpc.decode(code, noise, offset=1, max_iterations=3)
    ok &= check("ldpc stops at the iteration limit without a pass", stuck.iterations == 3 and not stuck.passed)

    # L = 127 and R_old = -20 give Q = 147, and R_new = -5 then gives 127, not 102.
    q_values = np.array([[127 + 20], [-5], [30]])
    record = ldpc.check_node(q_values, offset=0)
    new = np.clip(q_values + record.messages(), -127, 127)
    ok &= check("ldpc saturates only L_new", record.min1[0] == 5 and new[0, 0] == 127)
    return ok


def test_viterbi():
    ok = True
    for polynomials in (viterbi.RATE_HALF, viterbi.RATE_THIRD):
        bits = np.random.default_rng(3).integers(0, 2, 200)
        coded = viterbi.encode_tail_biting(bits, polynomials)
        decoded, _ = viterbi.decode_tail_biting(clean_llrs(coded, 127), polynomials, 28)
        ok &= check(f"viterbi rate 1/{len(polynomials)} decodes a clean block", (decoded == bits).all())
        llrs = Channel(4, 4.0, 1 / len(polynomials), 8).transmit(coded)
        decoded, _ = viterbi.decode_tail_biting(llrs, polynomials, 28)
        ok &= check(f"viterbi rate 1/{len(polynomials)} decodes at 4 dB", (decoded == bits).all())
    try:
        viterbi.decode_tail_biting(np.zeros(2 * 200), viterbi.RATE_HALF, 29)
        ok &= check("viterbi rejects N + 2W over 256", False)
    except ValueError:
        ok &= check("viterbi rejects N + 2W over 256", True)
    return ok


def test_normalizer():
    from .fixed import Normalizer
    normalizer = Normalizer()
    metrics = np.array([2030, 0])
    trace = []
    for _ in range(6):
        metrics = normalizer.candidates(metrics, metrics, 10)
        trace.append(int(metrics[0]))
    # m(1) = 2050 crosses, so step 3 subtracts, and step 4 does not subtract again.
    return check("normalization subtracts once, two steps after the crossing",
                 trace == [2040, 2050, 2060, 22, 32, 42])


def test_turbo():
    ok = True
    for size in (40, 512, 1056):
        bits = np.random.default_rng(size).integers(0, 2, size)
        x, p1, p2, tail = turbo.encode(bits)
        decoded, _ = turbo.decode(*(clean_llrs(v, 16) for v in (x, p1, p2, tail)), iterations=2)
        ok &= check(f"turbo K={size} decodes a clean block", (decoded == bits).all())
        channel = Channel(size, 1.5, 1 / 3, 8)
        decoded, _ = turbo.decode(*(channel.transmit(v) for v in (x, p1, p2, tail)), iterations=6)
        ok &= check(f"turbo K={size} decodes at 1.5 dB", (decoded == bits).all())
    return ok


def test_packets():
    from . import packets
    from .cases import RATE_HALF, ldpc_settings, turbo_settings
    settings = ldpc_settings("ldpc_r12")
    parsed, outcome = packets.parse_settings(packets.settings_payload(settings))
    check("ldpc settings survive their packet",
          outcome == packets.COMMITTED and [e for _, e in parsed.layers] == [e for _, e in settings.layers]
          and parsed.offset == settings.offset)
    for trellis in (turbo_settings(1056, 5), RATE_HALF):
        parsed, outcome = packets.parse_settings(packets.settings_payload(trellis))
        check(f"mode {trellis.mode} settings survive their packet", outcome == packets.COMMITTED and parsed == trellis)
    llrs = np.arange(24 * 64) % 255 - 127
    check("ldpc payload round trip", (packets.ldpc_block_llrs(packets.ldpc_block_payload(llrs, 24), 24) == llrs).all())
    size = 1056
    streams = [np.arange(size) % 200 - 100 + k for k in range(3)] + [np.arange(12) - 6]
    back = packets.turbo_block_llrs(turbo_settings(size, 5),
                                    packets.turbo_block_payload(turbo_settings(size, 5), *streams))
    check("turbo payload round trip", all((a == b).all() for a, b in zip(streams, back)))
    status = packets.Status(0x1234, packets.DROP_SIZE, 2, 17, True, True, 1, 200)
    check("status beat round trip", packets.Status.parse(status.beat()) == status)


def test_stream():
    from . import packets
    from .cases import ldpc_settings
    from .stream import CORE_RESET, TileModel
    settings = packets.settings_payload(ldpc_settings("ldpc_r12"))
    block = [0] * 96
    items = []
    items += packets.build_packet(packets.TYPE_LDPC, 1, block).beats
    items += packets.build_packet(packets.TYPE_SETTINGS, 2, settings).beats
    items += packets.build_packet(packets.TYPE_LDPC, 3, block, cut=40).beats
    items += packets.build_packet(7, 4, [1]).beats
    items += packets.build_packet(packets.TYPE_TURBO, 5, [0] * 8).beats
    items += packets.build_packet(packets.TYPE_LDPC, 6, block[:95]).beats
    items += packets.build_packet(packets.TYPE_LDPC, 7, block).beats[:10] + [CORE_RESET]
    items += packets.build_packet(packets.TYPE_LDPC, 8, block).beats
    items += packets.build_packet(packets.TYPE_LDPC, 9, block).beats
    outcomes = [(p.status.tag, p.status.outcome) for p in TileModel().run(items)]
    expected = [(1, packets.DROP_NO_SETTINGS), (2, packets.COMMITTED), (3, packets.DROP_LENGTH),
                (4, packets.DROP_TYPE), (5, packets.DROP_MODE), (6, packets.DROP_SIZE),
                (9, packets.DROP_NO_SETTINGS)]
    check("stream outcomes in header order, cut packet discarded after a core reset", outcomes == expected)


def test_timing():
    from . import ldpc_timing as timing
    edges = [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0)]
    job = timing.Job([(0, edges), (1, edges)], 0, 0, 1, False, False)
    result = timing.simulate([job])
    first, second = result.issues
    # Back to back in one slot, column 0 (pair 0) is written at R + 6 + 9 and read again at R' = R + 6.
    check("one slot waits for the write-back of the previous row", second.start > first.start + 15
          and second.start <= first.start + 18 and result.waits["hazard"] > 0)
    check("loop is D + 9 edges", result.max_loop == 9)
    paired = timing.pairs([(0, 0), (2, 0), (3, 0), (5, 0), (6, 0)])
    check("pairing in schedule order leaves bubbles", paired == [(0,), (2, 3), (5, 6)])
    check("a row of d + 4 slots is refused",
          timing.schedule_breaks_loop([(0, [(0, 0), (2, 0), (4, 0), (6, 0)])]))


def test_trellis_timing():
    from . import trellis_timing as trellis
    interface = trellis.simulate(rules=trellis.INTERFACE)
    check("trellis timing of the interface rules is the RTL's window within 10 cycles",
          abs(interface.window - trellis.MEASURED_WINDOW) <= 10)
    check("trellis losses add up to the window over the peak",
          sum(interface.losses.values()) == interface.window - interface.work // 256)
    revised = trellis.simulate(rules=trellis.REVISED)
    check("revised trellis sequencing reaches the goal of 3.6", revised.state_steps_per_lane_cycle >= 3.6)
    times, unload_end, _ = trellis.overlapped_half(100, 192, 110)
    check("overlapped half holds the last step of a sub-block for the unload",
          times[63] >= 110 + 63 and unload_end > times[-1])
    check("overlapped half keeps the steps of later sub-blocks on even edges",
          all(c % 2 == 0 for c in times[64:]))

    # turnaround against the cluster's backward steps, every K that the port takes
    def turnaround_covers(rule):
        for size in range(40, 6145, 8):
            length = size // turbo.default_windows(size)
            if length > 192:
                continue
            steps = trellis.step_commands(100, length)
            last = trellis.cluster_backward(steps, length)[-1]
            start = rule(steps[-1], length)
            if start % 2 or start < last + trellis.RESULT_DELAY:
                return False
        return True

    check("fixed turnaround: even first step after the last result write for every K",
          turnaround_covers(trellis.next_start))
    check("the turnaround check fails the earlier rule of ls + 20 cycles",
          not turnaround_covers(lambda last, length: last + trellis.last_sub_block(length) + 20))
    check("closed form of the last backward step matches the cluster's schedule for L = 65, 96, 160",
          all(trellis.last_backward(trellis.step_commands(0, n)[-1], n)
              == trellis.cluster_backward(trellis.step_commands(0, n), n)[-1] for n in (65, 96, 160)))

    # tail word inside an overlapped half
    times, _, tail = trellis.overlapped_half(100, 192, 103, tail_ready=130)
    check("tail word on an even edge with no step in the cycle before, at least four before the last step",
          tail % 2 == 0 and tail - 1 not in times and tail not in times and times[-1] >= tail + trellis.TAIL_LEAD)
    times, _, tail = trellis.overlapped_half(100, 51, 90, tail_ready=104)
    check("tail word in sub-block 0 before an even step, the last even step after it",
          sum(c < tail for c in times) % 2 == 0 and times[49] > tail)

    # survivor reuse counts only the clusters with a block
    single = trellis.simulate(rules=trellis.REVISED, group_blocks=[1, 1, 1])
    mixed = trellis.simulate(rules=trellis.REVISED, group_blocks=[4, 1, 4, 4])
    check("Viterbi groups of one block and of 4, 1, 4, 4 blocks finish",
          single.window < revised.window and "viterbi 3 status out" in mixed.events)


def main():
    for test in (test_codes, test_ldpc, test_viterbi, test_normalizer, test_turbo, test_packets, test_stream,
                 test_timing, test_trellis_timing):
        test()
    print(f"{COUNTS['passed']} passed, {COUNTS['failed']} failed")
    return 0 if COUNTS["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
