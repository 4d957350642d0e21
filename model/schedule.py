"""Schedule compiler: row order and column order for the LDPC sequencer.

Columns of a row alternate between the two macro groups, so that every read
of the row is a pair and the row takes d slots (d + 1 for odd d). Within that, a column that the next
row of the codeword reads goes early and one that the previous row wrote goes
late, and a hill climb over column swaps and row swaps then removes the
stalls that the cycle model still counts.
"""
import random

from . import ldpc_timing as timing


def _alternate(columns, keys):
    groups = {0: [], 1: []}
    for column in sorted(columns, key=lambda c: (keys[c], c)):
        groups[column % 2].append(column)
    # Rows of even degree all start in group 0, so the last result of one
    # row and the first of the next share a write slot.
    first = 0 if len(groups[0]) >= len(groups[1]) else 1
    order = []
    a, b = groups[first], groups[1 - first]
    for i in range(max(len(a), len(b))):
        if i < len(a):
            order.append(a[i])
        if i < len(b):
            order.append(b[i])
    return order


def initial_layers(code, row_order):
    rows = {r: dict(code.rows[r]) for r in range(code.row_count)}
    layers = []
    count = len(row_order)
    for i, r in enumerate(row_order):
        previous = rows[row_order[i - 1]]
        following = rows[row_order[(i + 1) % count]]
        keys = {c: (1 if c in previous else 0) - (1 if c in following else 0) for c in rows[r]}
        order = _alternate(list(rows[r]), keys)
        layers.append((r, [(c, rows[r][c]) for c in order]))
    return layers


def cost(layers, two_slots, iterations=3):
    jobs = [timing.Job(layers, 0, 0, iterations, False, two_slots) for _ in range(2 if two_slots else 1)]
    result = timing.Sequencer(jobs).run()
    last = max(issue.start + issue.slots for issue in result.issues)
    return last - result.first_issue


def _valid(layers):
    return not timing.schedule_breaks_loop(layers)


def _spread_order(code):
    """Core rows spread evenly among the other rows, which run in rising degree."""
    core = list(range(code.core_rows)) if code.core_rows < code.row_count else []
    rest = [r for r in range(code.row_count) if r not in core]
    if not core:
        return None
    order = []
    segment = -(-len(rest) // len(core))
    for i, r in enumerate(core):
        part = sorted(rest[i * segment:(i + 1) * segment], key=lambda x: len(code.rows[x]))
        order.extend(part + [r])
    return order


def _mutate(rng, layers):
    layers = [(r, list(edges)) for r, edges in layers]
    move = rng.random()
    if move < 0.1:
        i = rng.randrange(len(layers))
        edges = layers[i][1]
        if len(edges) % 2:
            return None
        layers[i] = (layers[i][0], [edges[p ^ 1] for p in range(len(edges))])
    elif move < 0.75:
        i = rng.randrange(len(layers))
        edges = layers[i][1]
        a, b = rng.sample(range(len(edges)), 2)
        edges[a], edges[b] = edges[b], edges[a]
    else:
        i, j = rng.sample(range(len(layers)), 2)
        layers[i], layers[j] = layers[j], layers[i]
    return layers if _valid(layers) else None


def compile_schedule(code, two_slots, effort=600, seed=1):
    rng = random.Random(seed)
    natural = list(range(code.row_count))
    orders = [natural, sorted(natural, key=lambda r: (len(code.rows[r]), r))]
    spread = _spread_order(code)
    if spread:
        orders.append(spread)
    best_layers = None
    best_cost = None
    for order in orders:
        layers = initial_layers(code, order)
        value = cost(layers, two_slots)
        if best_cost is None or value < best_cost:
            best_layers, best_cost = layers, value

    floor = code.edges * 3 * (2 if two_slots else 1)
    for _ in range(effort):
        if best_cost <= floor:
            break
        layers = _mutate(rng, best_layers)
        if layers is None:
            continue
        value = cost(layers, two_slots)
        if value <= best_cost:
            best_layers, best_cost = layers, value
    return best_layers, best_cost
