"""Bit-exact, cycle-exact reference of a cluster's LDPC lanes, writing stimulus and expected port values."""
import random
import sys

LANES = 16


def sat(value, limit):
    return max(-limit, min(limit, value))


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else "ldpc_vectors.txt"
    rng = random.Random(seed)
    rows = []
    edge = 10
    previous = None
    for r in range(40):
        d = rng.choice([2, 3, 5, 6, 7, 8, 12, 19, 20]) if r > 3 else [6, 8, 19, 7][r]
        # pairs: each pair has a first valid edge and a valid or bubble second slot
        slots = []
        left = d
        while left > 0:
            if left >= 2 and rng.random() < 0.8:
                slots += [1, 1]
                left -= 2
            else:
                slots += [1, 0]
                left -= 1
        big = len(slots)
        start = edge
        if previous is not None:
            p_start, p_big = previous
            start = max(start, p_start + p_big, p_start + 2 * p_big - big)
            # record bytes of this row must fit between the two starts
            start = max(start, p_start + (16 + d + 7) // 8)
            # the new records of two rows must not meet on the return bus
            start = max(start, p_start + p_big + (16 + rows[-1][1] + 7) // 8 - big)
        if r == 0:
            start = max(start, (16 + d + 7) // 8 + 2)
        if rng.random() < 0.2:
            start += rng.randint(1, 5)
        rows.append((start, d, slots))
        previous = (start, big)
        edge = start
    horizon = rows[-1][0] + 2 * len(rows[-1][2]) + 20
    stim = [dict(valid=0, first=0, last=0, info=0, llr=[0] * LANES, rvalid=0, rfirst=0, rlast=0,
                 rdata=[0] * LANES) for _ in range(horizon)]
    expect = [dict(valid=0, first=0, last=0, llr=[0] * LANES, rvalid=0, rfirst=0, rlast=0, rdata=[0] * LANES,
                   row_valid=0, row_pass=0) for _ in range(horizon)]
    byte_edge = 3
    for index, (start, d, slots) in enumerate(rows):
        offset = rng.randint(0, 7)
        big = len(slots)
        # old record per lane
        old = []
        for lane in range(LANES):
            m1 = rng.randint(0, 31)
            m2 = rng.randint(m1, 31)
            pos = rng.randint(0, d - 1)
            product = rng.randint(0, 1)
            signs = [rng.randint(0, 1) for _ in range(d)]
            if index % 7 == 0:
                m1 = m2 = pos = product = 0
                signs = [0] * d
            old.append((m1, m2, pos, product, signs))
        nbytes = (16 + d + 7) // 8
        first_byte = byte_edge if index == 0 else rows[index - 1][0] + 3
        for j in range(nbytes):
            e = first_byte + j
            stim[e]["rvalid"] = 1
            stim[e]["rfirst"] = int(j == 0)
            stim[e]["rlast"] = int(j == nbytes - 1)
            for lane in range(LANES):
                m1, m2, pos, product, signs = old[lane]
                value = m1 | (m2 << 5) | (pos << 10) | (product << 15)
                for k, s in enumerate(signs):
                    value |= s << (16 + k)
                stim[e]["rdata"][lane] = (value >> (8 * j)) & 0xff
        # edges
        llrs = [[rng.choice([-127, 127, 0, rng.randint(-127, 127), rng.randint(-20, 20)]) for _ in range(LANES)]
                for _ in range(d)]
        if index % 7 == 0:
            llrs = [[rng.randint(40, 127) for _ in range(LANES)] for _ in range(d)]
        k_edge = 0
        for k, valid in enumerate(slots):
            e = start + k + 3
            stim[e].update(valid=valid, first=int(k == 0), last=int(k == big - 1), info=offset if k == 0 else 0)
            if valid:
                stim[e]["llr"] = [v & 0xff for v in llrs[k_edge]]
                k_edge += 1
        # reference arithmetic
        new_records = []
        outputs = [[0] * LANES for _ in range(d)]
        passes = True
        for lane in range(LANES):
            m1, m2, pos, product, signs = old[lane]
            q = []
            for k in range(d):
                magnitude = m2 if k == pos else m1
                r_old = -magnitude if (product ^ signs[k]) else magnitude
                q.append(llrs[k][lane] - r_old)
            sizes = [min(abs(v), 31) for v in q]
            p = min(range(d), key=lambda k: (sizes[k], k))
            n1 = sizes[p]
            n2 = min([sizes[k] for k in range(d) if k != p] + [31])
            qsigns = [int(v < 0) for v in q]
            sp = 0
            for s in qsigns:
                sp ^= s
            n1 = max(n1 - offset, 0)
            n2 = max(n2 - offset, 0)
            parity = 0
            changed = False
            for k in range(d):
                magnitude = n2 if k == p else n1
                r_new = -magnitude if (sp ^ qsigns[k]) else magnitude
                value = sat(q[k] + r_new, 127)
                outputs[k][lane] = value & 0xff
                parity ^= int(value < 0)
                if int(value < 0) != int(llrs[k][lane] < 0):
                    changed = True
            if parity or changed:
                passes = False
            record = n1 | (n2 << 5) | (p << 10) | (sp << 15)
            for k, s in enumerate(qsigns):
                record |= s << (16 + k)
            new_records.append(record)
        k_edge = 0
        for k, valid in enumerate(slots):
            e = start + big + k + 5
            expect[e].update(valid=valid, first=int(k == 0), last=int(k == big - 1))
            if valid:
                expect[e]["llr"] = outputs[k_edge]
                k_edge += 1
        expect[start + 2 * big + 4]["row_valid"] = 1
        expect[start + 2 * big + 4]["row_pass"] = int(passes)
        for j in range(nbytes):
            e = start + big + 5 + j
            expect[e].update(rvalid=1, rfirst=int(j == 0), rlast=int(j == nbytes - 1))
            expect[e]["rdata"] = [(new_records[lane] >> (8 * j)) & 0xff for lane in range(LANES)]
    with open(out, "w") as handle:
        handle.write("%d\n" % horizon)
        for n in range(horizon):
            s = stim[n]
            x = expect[n]
            handle.write("%x %x %x %x %s %x %x %x %s %x %x %x %s %x %x %x %s %x %x\n" % (
                s["valid"], s["first"], s["last"], s["info"], "".join("%02x" % v for v in reversed(s["llr"])),
                s["rvalid"], s["rfirst"], s["rlast"], "".join("%02x" % v for v in reversed(s["rdata"])),
                x["valid"], x["first"], x["last"], "".join("%02x" % v for v in reversed(x["llr"])),
                x["rvalid"], x["rfirst"], x["rlast"], "".join("%02x" % v for v in reversed(x["rdata"])),
                x["row_valid"], x["row_pass"]))
    print("rows %d, cycles %d, rows passing %d" % (len(rows), horizon,
                                                   sum(1 for n in range(horizon) if expect[n]["row_pass"])))


if __name__ == "__main__":
    main()
