"""Bit-exact reference of a cluster's Viterbi run, writing the testbench's stimulus and expected beats."""
import random
import sys


def parity(value):
    return bin(value).count("1") & 1


def encode(bits, generators):
    n = len(bits)
    state = 0
    for i in range(6):
        state |= bits[n - 1 - i] << (5 - i)
    out = []
    for u in bits:
        register = (u << 6) | state
        out.append([parity(register & g) for g in generators])
        state = (u << 5) | (state >> 1)
    return out


def clamp(value):
    return max(0, min(4095, value))


def decode(llrs, generators, wrap):
    length = len(llrs)
    steps = list(range(length - wrap, length)) + list(range(length)) + list(range(wrap))
    metrics = [0] * 64
    flag = False
    previous_high = False
    decisions = []
    for count, step in enumerate(steps):
        if count == 0:
            flag = False
        offset = 2048 if flag else 0
        high = any(m >= 2048 for m in metrics)
        new = [0] * 64
        choice = [0] * 64
        for s in range(64):
            u = s >> 5
            candidates = []
            for b in (0, 1):
                p = ((s & 31) << 1) | b
                register = (u << 6) | p
                branch = 0
                for j, g in enumerate(generators):
                    expected = parity(register & g)
                    branch += 127 - llrs[step][j] if expected else 127 + llrs[step][j]
                candidates.append(clamp(metrics[p] + branch - offset))
            choice[s] = 1 if candidates[1] > candidates[0] else 0
            new[s] = max(candidates)
        flag = (not flag) and high and count > 0
        metrics = new
        decisions.append(choice)
    state = max(range(64), key=lambda s: (metrics[s], -s))
    bits = []
    for choice in reversed(decisions):
        bits.append(state >> 5)
        state = ((state << 1) & 63) | choice[state]
    bits.reverse()
    return bits[wrap:wrap + length]


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    out = sys.argv[2] if len(sys.argv) > 2 else "viterbi_vectors.hex"
    rng = random.Random(seed)
    runs = [(200, 24, 0, (0o133, 0o171)), (61, 20, 1, (0o133, 0o171, 0o165)), (40, 40, 0, (0o117, 0o155)),
            (256 - 32, 16, 1, (0o133, 0o171, 0o165))]
    lines = []
    for length, wrap, rate_third, generators in runs:
        bits = [rng.randint(0, 1) for _ in range(length)]
        coded = encode(bits, generators)
        noise = 60 if rate_third else 45
        llrs = [[max(-127, min(127, (127 if c == 0 else -127) // 2 + rng.randint(-noise, noise))) for c in step]
                for step in coded]
        decoded = decode(llrs, generators, wrap)
        per_word = 5 if rate_third else 8
        order = list(range(length - wrap, length)) + list(range(length)) + list(range(wrap))
        words = []
        position = 0
        while position < len(order):
            first = order[position]
            word_index = first // per_word
            start = first % per_word
            count = 0
            while (position + count < len(order) and count + start < per_word
                   and order[position + count] == first + count):
                count += 1
            words.append((word_index, start, count))
            position += count
        g = 0
        for j, gen in enumerate(generators):
            g |= gen << (7 * j)
        lines.append("R %03x %02x %x %06x %x" % (length, wrap, rate_third, g, len(words)))
        for index, (word_index, start, count) in enumerate(words):
            value = 0
            for k in range(per_word):
                step = word_index * per_word + k
                if step >= length:
                    continue
                for j in range(len(generators)):
                    value |= (llrs[step][j] & 0xff) << (8 * (k * len(generators) + j))
            lines.append("W %032x %x %x %x %x" % (value, start, count, int(index == 0), int(index == len(words) - 1)))
        beats = (length + 63) // 64
        for k in range(beats):
            value = 0
            for n in range(64 * k, min(length, 64 * k + 64)):
                value |= decoded[n] << (n - 64 * k)
            lines.append("B %016x" % value)
        errors = sum(a != b for a, b in zip(bits, decoded))
        print("run N=%d W=%d rate_third=%d words=%d bit errors against the source %d" % (length, wrap, rate_third,
                                                                                          len(words), errors))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
