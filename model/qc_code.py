import random

import numpy as np

Z = 64

# Row degrees patterned on the two 5G NR base graphs (3GPP TS 38.212,
# "Multiplexing and channel coding", section 5.3.2): 46 x 68 with 316 edges
# and 42 x 52 with 197 edges. Only the degrees are used. Column positions
# and rotations come from the generator below.
BG1_ROW_DEGREES = [
    19, 19, 19, 19, 3, 8, 9, 7, 10, 9, 7, 8, 7, 6, 7, 7, 6, 6, 6, 6, 6, 6, 5,
    5, 6, 5, 5, 4, 5, 5, 5, 5, 5, 5, 5, 5, 5, 4, 5, 5, 4, 5, 4, 5, 5, 4,
]
BG2_ROW_DEGREES = [
    8, 10, 8, 10, 4, 6, 6, 6, 4, 5, 5, 5, 4, 5, 5, 4, 5, 5, 4, 4, 4, 4, 3, 4,
    4, 3, 5, 3, 4, 3, 5, 3, 4, 4, 4, 4, 4, 3, 4, 4, 4, 4,
]


def rotate(word, shift):
    """Forward rotation: element i of the result is element (i + shift) mod Z."""
    return np.roll(word, -shift, axis=-1)


def unrotate(word, shift):
    return np.roll(word, shift, axis=-1)


class QcCode:
    """Quasi-cyclic LDPC code at Z = 64.

    `rows[r]` lists the edges (block column, rotation) of block row r. The
    last m block columns carry parity: the first `core_rows` of them form an
    invertible core, and each further row r has its own parity column
    k + r of weight one, so encoding is one small solve and a sweep.
    """

    def __init__(self, name, columns, rows, core_rows, punctured=0):
        self.name = name
        self.columns = columns
        self.rows = [sorted(row) for row in rows]
        self.core_rows = core_rows
        self.punctured = punctured
        self.z = Z
        self._core_inverse = None
        self._check()

    @property
    def row_count(self):
        return len(self.rows)

    @property
    def info_columns(self):
        return self.columns - self.row_count

    @property
    def edges(self):
        return sum(len(row) for row in self.rows)

    @property
    def info_bits(self):
        return self.info_columns * Z

    @property
    def code_bits(self):
        return self.columns * Z

    def degrees(self):
        return [len(row) for row in self.rows]

    def _check(self):
        k = self.info_columns
        for r, row in enumerate(self.rows):
            columns = [c for c, _ in row]
            assert len(set(columns)) == len(columns), (self.name, r)
            assert all(0 <= c < self.columns and 0 <= s < Z for c, s in row)
            if r >= self.core_rows:
                assert k + r in columns, (self.name, r)
        for r in range(self.row_count):
            for c, _ in self.rows[r]:
                if c >= k + self.core_rows:
                    assert c == k + r, (self.name, r, c)

    def syndrome_ok(self, bits):
        word = np.asarray(bits, dtype=np.uint8).reshape(self.columns, Z)
        for row in self.rows:
            total = np.zeros(Z, dtype=np.uint8)
            for c, s in row:
                total ^= rotate(word[c], s)
            if total.any():
                return False
        return True

    def _core_matrix(self):
        k = self.info_columns
        size = self.core_rows * Z
        matrix = np.zeros((size, size), dtype=np.uint8)
        eye = np.eye(Z, dtype=np.uint8)
        for r in range(self.core_rows):
            for c, s in self.rows[r]:
                if k <= c < k + self.core_rows:
                    j = c - k
                    matrix[r * Z:(r + 1) * Z, j * Z:(j + 1) * Z] ^= np.roll(eye, s, axis=1)
        return matrix

    def core_inverse(self):
        if self._core_inverse is None:
            self._core_inverse = gf2_inverse(self._core_matrix())
        return self._core_inverse

    def encode(self, info):
        k = self.info_columns
        info = np.asarray(info, dtype=np.uint8).reshape(k, Z)
        word = np.zeros((self.columns, Z), dtype=np.uint8)
        word[:k] = info

        core_syndrome = np.zeros((self.core_rows, Z), dtype=np.uint8)
        for r in range(self.core_rows):
            for c, s in self.rows[r]:
                if c < k:
                    core_syndrome[r] ^= rotate(word[c], s)
        core = (self.core_inverse().astype(np.int64) @ core_syndrome.reshape(-1)) & 1
        word[k:k + self.core_rows] = core.reshape(self.core_rows, Z)

        for r in range(self.core_rows, self.row_count):
            total = np.zeros(Z, dtype=np.uint8)
            own_shift = 0
            for c, s in self.rows[r]:
                if c == k + r:
                    own_shift = s
                else:
                    total ^= rotate(word[c], s)
            word[k + r] = unrotate(total, own_shift)
        return word.reshape(-1)


def gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.copy(), np.eye(size, dtype=np.uint8)], axis=1)
    for col in range(size):
        pivots = np.nonzero(work[col:, col])[0]
        if pivots.size == 0:
            raise ValueError("singular parity core")
        pivot = col + pivots[0]
        if pivot != col:
            work[[col, pivot]] = work[[pivot, col]]
        hits = np.nonzero(work[:, col])[0]
        hits = hits[hits != col]
        work[hits] ^= work[col]
    return work[:, size:]


# CODE GENERATOR

def _dual_diagonal_core(k, core_rows, weight3_shift):
    """Parity core in the usual dual-diagonal form.

    Column k has weight three (rows 0, 1 and core_rows - 1, rotations a, 0,
    a), columns k + 1 .. k + core_rows - 1 form the dual diagonal with
    rotation 0. The sum of all core rows leaves column k alone, so the core
    is invertible for every a.
    """
    rows = [[] for _ in range(core_rows)]
    middle = 1 if core_rows == 4 else core_rows // 2
    rows[0].append((k, weight3_shift))
    rows[middle].append((k, 0))
    rows[core_rows - 1].append((k, weight3_shift))
    for j in range(1, core_rows):
        rows[j - 1].append((k + j, 0))
        rows[j].append((k + j, 0))
    return rows


def _balanced_pick(rng, candidates, count, fixed, avoid=()):
    """Pick `count` columns so that the row has as many even as odd columns.

    The home group of block column b is b mod 2, and a row whose groups
    alternate reads and writes both groups in every posterior slot.
    """
    row_columns = list(fixed)
    need = len(row_columns) + count
    target_even = (need + rng.randrange(2)) // 2
    pool = [c for c in candidates if c not in row_columns]
    preferred = [c for c in pool if c not in avoid]
    rng.shuffle(preferred)
    others = [c for c in pool if c in avoid]
    rng.shuffle(others)
    ordered = preferred + others
    chosen = []
    for parity_wanted in (0, 1):
        have = sum(1 for c in row_columns if c % 2 == parity_wanted)
        want = target_even if parity_wanted == 0 else need - target_even
        for c in ordered:
            if have >= want:
                break
            if c % 2 == parity_wanted and c not in chosen:
                chosen.append(c)
                have += 1
    for c in ordered:
        if len(chosen) >= count:
            break
        if c not in chosen:
            chosen.append(c)
    return chosen[:count]


def _assign_shifts(rng, skeleton, fixed_shifts, attempts=200):
    """Draw rotations for the free edges, avoiding 4-cycles where possible."""
    rows = [dict() for _ in skeleton]
    for r, row in enumerate(skeleton):
        for c in row:
            if (r, c) in fixed_shifts:
                rows[r][c] = fixed_shifts[(r, c)]
    for r, row in enumerate(skeleton):
        for c in row:
            if c in rows[r]:
                continue
            best = None
            for _ in range(attempts):
                s = rng.randrange(Z)
                if not _makes_four_cycle(rows, r, c, s):
                    best = s
                    break
            rows[r][c] = best if best is not None else rng.randrange(Z)
    return [sorted(row.items()) for row in rows]


def _makes_four_cycle(rows, r, c, s):
    for r2, other in enumerate(rows):
        if r2 == r or c not in other:
            continue
        for c2, s2 in other.items():
            if c2 == c or c2 not in rows[r]:
                continue
            if (s - rows[r][c2] + s2 - other[c]) % Z == 0:
                return True
    return False


def generate_dual_diagonal_code(name, seed, info_columns, row_degrees, shared=1):
    """Code whose whole parity part is the dual-diagonal core.

    Neighbouring rows, the last and the first included, share at most
    `shared` information columns, and column degrees are kept level, so that
    a layered schedule can read every column well after the previous row
    wrote it.
    """
    rng = random.Random(seed)
    m = len(row_degrees)
    k = info_columns
    core = _dual_diagonal_core(k, m, 1 + rng.randrange(Z - 1))
    fixed_shifts = {(r, c): s for r, row in enumerate(core) for c, s in row}
    for _ in range(1000):
        degree = [0] * k
        skeleton = []
        for r in range(m):
            fixed = [c for c, _ in core[r]]
            count = row_degrees[r] - len(fixed)
            previous = set(skeleton[-1]) if skeleton else set()
            following = set(skeleton[0]) if r == m - 1 else set()
            chosen = _level_pick(rng, k, count, fixed, previous | following, shared, degree)
            if chosen is None:
                break
            for c in chosen:
                degree[c] += 1
            skeleton.append(fixed + chosen)
        else:
            if min(degree) >= 2:
                break
    else:
        raise RuntimeError(f"{name}: no layered skeleton found")
    rows = _assign_shifts(rng, skeleton, fixed_shifts)
    return QcCode(name, k + m, rows, core_rows=m)


def _level_pick(rng, k, count, fixed, neighbours, shared, degree):
    """Information columns for one row: balanced groups, lowest degrees first."""
    need = len(fixed) + count
    for _ in range(200):
        target_even = (need + rng.randrange(2)) // 2 if need % 2 else need // 2
        want = {0: target_even - sum(1 for c in fixed if c % 2 == 0),
                1: need - target_even - sum(1 for c in fixed if c % 2 == 1)}
        if want[0] < 0 or want[1] < 0:
            continue
        chosen = []
        overlap = 0
        for group in (0, 1):
            pool = [c for c in range(k) if c % 2 == group]
            rng.shuffle(pool)
            pool.sort(key=lambda c: degree[c])
            for c in pool:
                if len([x for x in chosen if x % 2 == group]) >= want[group]:
                    break
                if c in neighbours:
                    if overlap >= shared:
                        continue
                    overlap += 1
                chosen.append(c)
        if len(chosen) == count:
            return chosen
    return None


def generate_base_graph_shaped(name, seed, info_columns, row_degrees, punctured=2):
    """Code with a four-row core and one weight-one parity column per further row.

    Consecutive extension rows avoid each other's columns where the row
    degrees allow it, which keeps layered updates of neighbouring rows apart.
    """
    rng = random.Random(seed)
    m = len(row_degrees)
    k = info_columns
    core = _dual_diagonal_core(k, 4, 1 + rng.randrange(Z - 1))
    fixed_shifts = {(r, c): s for r, row in enumerate(core) for c, s in row}
    skeleton = []
    for r in range(4):
        fixed = [c for c, _ in core[r]]
        pick = _balanced_pick(rng, range(k), row_degrees[r] - len(fixed), fixed)
        skeleton.append(fixed + pick)
    previous = set()
    for r in range(4, m):
        fixed = [k + r]
        fixed_shifts[(r, k + r)] = 0
        # Most extension rows see a punctured column, so those bits recover.
        forced = [rng.randrange(punctured)] if punctured and rng.random() < 0.8 else []
        forced = [c for c in forced if c not in previous] or []
        pick = _balanced_pick(rng, range(k + 4), row_degrees[r] - 1 - len(forced),
                              fixed + forced, avoid=previous)
        columns = fixed + forced + pick
        skeleton.append(columns)
        previous = set(columns)
    rows = _assign_shifts(rng, skeleton, fixed_shifts)
    return QcCode(name, k + m, rows, core_rows=4, punctured=punctured)


# PROJECT CODES

def workload_rate_half():
    return generate_dual_diagonal_code("ldpc_r12", 1201, 12, [8] * 12)


def workload_rate_two_thirds():
    return generate_dual_diagonal_code("ldpc_r23", 2301, 16, [12] * 8, shared=16)


def rate_third_degree_six():
    return generate_dual_diagonal_code("ldpc_r13", 1301, 8, [6] * 16)


def base_graph1_shaped():
    return generate_base_graph_shaped("bg1_shaped", 4601, 22, BG1_ROW_DEGREES)


def base_graph2_shaped():
    return generate_base_graph_shaped("bg2_shaped", 4202, 10, BG2_ROW_DEGREES)


def small_three_rows():
    """8 information and 3 parity columns in 3 rows, every information column in two of them."""
    rng = random.Random(805)
    core = _dual_diagonal_core(8, 3, 1 + rng.randrange(Z - 1))
    information = [[0, 1, 2, 3, 4, 5], [2, 3, 4, 6, 7], [0, 1, 5, 6, 7]]
    rows = [[(c, rng.randrange(Z)) for c in information[r]] + core[r] for r in range(3)]
    return QcCode("ldpc_small", 11, rows, core_rows=3)


CODES = {
    "ldpc_small": small_three_rows,
    "ldpc_r12": workload_rate_half,
    "ldpc_r23": workload_rate_two_thirds,
    "ldpc_r13": rate_third_degree_six,
    "bg1_shaped": base_graph1_shaped,
    "bg2_shaped": base_graph2_shaped,
}

_cache = {}


def code_by_name(name):
    if name not in _cache:
        _cache[name] = CODES[name]()
    return _cache[name]
