# ============================================================================
# tables.py : probability, scan and Pareto tables of the engine
# ============================================================================

import heapq
import random

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TX_SIZES = 4
SETS = 16
BANDS = 6
CONTEXTS_PER_BAND = 6
CONTEXTS = SETS * BANDS * CONTEXTS_PER_BAND
NODES = 3

PROB_ROWS = 192
SCAN_ROWS = 176
PARETO_ROWS = 255
SCAN_ENTRIES_PER_ROW = 12

DEFAULT_SCAN = 0
COLUMN_SCAN = 1
ROW_SCAN = 2

# First scan-table row of each order, by (tx_size, scan type)
SCAN_BASE_ROW = {
    (0, DEFAULT_SCAN): 0,
    (0, COLUMN_SCAN): 2,
    (0, ROW_SCAN): 4,
    (1, DEFAULT_SCAN): 6,
    (1, COLUMN_SCAN): 12,
    (1, ROW_SCAN): 18,
    (2, DEFAULT_SCAN): 24,
    (2, COLUMN_SCAN): 46,
    (2, ROW_SCAN): 68,
    (3, DEFAULT_SCAN): 90,
}

# Extra-bit probabilities of categories 1 to 6 for 8-bit video, most
# significant bit first, as given in the VP9 Bitstream & Decoding Process
# Specification, decoding process for coefficient tokens (read_coef).
CATEGORY_PROBS = (
    (159,),
    (165, 145),
    (173, 148, 140),
    (176, 155, 140, 135),
    (180, 157, 141, 134, 130),
    (254, 254, 254, 252, 249, 243, 230, 196, 177, 153, 140, 133, 130, 129),
)
CATEGORY_BASE = (5, 7, 11, 19, 35, 67)

# Token numbers
ZERO_TOKEN = 0
ONE_TOKEN = 1
TWO_TOKEN = 2
THREE_TOKEN = 3
FOUR_TOKEN = 4
CATEGORY1_TOKEN = 5
CATEGORY6_TOKEN = 10

ENERGY_CLASS = (0, 1, 2, 3, 3, 4, 4, 5, 5, 5, 5)

BAND_4X4 = (0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 5)


def context_set(tx_size, plane_type, ref):
    return tx_size * 4 + plane_type * 2 + ref


def context_index(set_number, band, ctx):
    return set_number * 36 + band * 6 + ctx


def band_of(tx_size, c):
    if tx_size == 0:
        return BAND_4X4[c]
    if c == 0:
        return 0
    if c <= 2:
        return 1
    if c <= 5:
        return 2
    if c <= 9:
        return 3
    if c <= 21:
        return 4
    return 5


def token_of_magnitude(magnitude):
    if magnitude <= 4:
        return magnitude
    for category in range(5, -1, -1):
        if magnitude >= CATEGORY_BASE[category]:
            return CATEGORY1_TOKEN + category
    raise ValueError(magnitude)


MAX_MAGNITUDE = CATEGORY_BASE[5] + (1 << len(CATEGORY_PROBS[5])) - 1

# ----------------------------------------------------------------------------
# Node probabilities
# ----------------------------------------------------------------------------


def _clamp(value, low=1, high=255):
    return max(low, min(high, int(round(value))))


def make_probabilities(seed=1):
    """Return probs[context] = (node 0, node 1, node 2)."""
    generator = random.Random(seed)
    probs = []
    for set_number in range(SETS):
        tx_size = set_number // 4
        plane_type = (set_number >> 1) & 1
        ref = set_number & 1
        for band in range(BANDS):
            for ctx in range(CONTEXTS_PER_BAND):
                more = 235 - 22 * band + 6 * ctx - 8 * tx_size - 6 * plane_type
                zero = 70 + 24 * band - 22 * ctx + 6 * tx_size + 10 * ref
                one = 185 - 14 * ctx + 6 * band - 8 * plane_type
                probs.append((
                    _clamp(more + generator.uniform(-12, 12), 8, 252),
                    _clamp(zero + generator.uniform(-15, 15), 4, 250),
                    _clamp(one + generator.uniform(-10, 10), 60, 252),
                ))
    return probs


def probability_rows(probs):
    rows = []
    for row in range(PROB_ROWS):
        value = 0
        for field in range(3):
            node0, node1, node2 = probs[row * 3 + field]
            value |= (node0 | node1 << 8 | node2 << 16) << (24 * field)
        rows.append(value)
    return rows


# ----------------------------------------------------------------------------
# Scan orders
# ----------------------------------------------------------------------------


def neighbours(tx_size, scan, position):
    """Raster neighbours (a, b) of a position, for c > 0."""
    size = 4 << tx_size
    row = position // size
    column = position % size
    if tx_size == 3:
        scan = DEFAULT_SCAN
    above = position - size
    left = position - 1
    if row > 0 and column > 0:
        if scan == COLUMN_SCAN:
            return above, above
        if scan == ROW_SCAN:
            return left, left
        return above, left
    if row > 0:
        return above, above
    return left, left


def _scan_key(scan, row, column):
    if scan == COLUMN_SCAN:
        return row + 2 * column
    if scan == ROW_SCAN:
        return 2 * row + column
    return row + column


def make_scan(tx_size, scan, seed):
    """One order, built greedily so that each position follows its neighbours."""
    generator = random.Random(seed * 1009 + tx_size * 17 + scan)
    size = 4 << tx_size
    count = size * size
    dependents = [[] for _ in range(count)]
    for position in range(1, count):
        for neighbour in set(neighbours(tx_size, scan, position)):
            dependents[neighbour].append(position)
    waiting = [len(set(neighbours(tx_size, scan, p))) if p else 0 for p in range(count)]
    ready = [(0.0, 0)]
    order = []
    while ready:
        _, position = heapq.heappop(ready)
        order.append(position)
        for dependent in dependents[position]:
            waiting[dependent] -= 1
            if waiting[dependent] == 0:
                key = _scan_key(scan, dependent // size, dependent % size)
                heapq.heappush(ready, (key + generator.uniform(0.0, 1.5), dependent))
    return order


def check_scan(tx_size, scan, order):
    """Raise AssertionError unless the order is a permutation placing neighbours first."""
    count = 16 << (2 * tx_size)
    assert sorted(order) == list(range(count)), "scan is not a permutation"
    assert order[0] == 0, "scan does not start at position 0"
    seen = {0}
    for c in range(1, count):
        position = order[c]
        a, b = neighbours(tx_size, scan, position)
        assert a in seen and b in seen, \
            f"tx {tx_size} scan {scan}: position {position} at c={c} before its neighbours"
        seen.add(position)


def make_scans(seed=1):
    scans = {}
    for (tx_size, scan) in SCAN_BASE_ROW:
        order = make_scan(tx_size, scan, seed)
        check_scan(tx_size, scan, order)
        scans[(tx_size, scan)] = order
    return scans


def scan_rows(scans):
    entries = [0] * (SCAN_ROWS * SCAN_ENTRIES_PER_ROW)
    for (tx_size, scan), order in scans.items():
        base = SCAN_BASE_ROW[(tx_size, scan)] * SCAN_ENTRIES_PER_ROW
        for c, position in enumerate(order):
            entries[base + c] = position
    rows = []
    for row in range(SCAN_ROWS):
        value = 0
        for field in range(SCAN_ENTRIES_PER_ROW):
            value |= entries[row * SCAN_ENTRIES_PER_ROW + field] << (10 * field)
        rows.append(value)
    return rows


def scans_from_rows(rows):
    entries = []
    for value in rows:
        for field in range(SCAN_ENTRIES_PER_ROW):
            entries.append((value >> (10 * field)) & 0x3FF)
    return entries


# ----------------------------------------------------------------------------
# Pareto table
# ----------------------------------------------------------------------------

# The magnitude of a token of two or more is taken as a discrete Pareto
# variable, P(M >= x | M >= 2) = (x / 2) ** -alpha, whose exponent grows with
# node 2's probability. Each node probability is the chance of its 0 branch.


def _pareto_row(p2):
    alpha = 0.35 + 5.0 * (p2 / 256.0) ** 1.6

    def survive(x):
        return (x / 2.0) ** -alpha

    branches = (
        (1 - survive(5), 1),
        (1 - survive(3), 1 - survive(5)),
        (survive(3) - survive(4), survive(3) - survive(5)),
        (survive(5) - survive(11), survive(5)),
        (survive(5) - survive(7), survive(5) - survive(11)),
        (survive(11) - survive(35), survive(11)),
        (survive(11) - survive(19), survive(11) - survive(35)),
        (survive(35) - survive(67), survive(35)),
    )
    return [_clamp(256.0 * low / whole) for low, whole in branches]


def make_pareto():
    """Return pareto[p2 - 1] = eight probabilities of nodes 3 to 10."""
    table = [_pareto_row(p2) for p2 in range(1, PARETO_ROWS + 1)]
    for node in range(8):
        for row in range(1, PARETO_ROWS):
            assert table[row][node] >= table[row - 1][node], "Pareto column not monotone"
    return table


def pareto_rows(table):
    rows = []
    for probabilities in table:
        value = 0
        for node, probability in enumerate(probabilities):
            value |= probability << (8 * node)
        rows.append(value)
    return rows


# ----------------------------------------------------------------------------
# Table set
# ----------------------------------------------------------------------------


class Tables:
    """Rows of the three engine memories, as the configuration loads them."""

    def __init__(self, probability_seed=1, scan_seed=1):
        self.probs = make_probabilities(probability_seed)
        self.scans = make_scans(scan_seed)
        self.pareto = make_pareto()
        self.prob_rows = probability_rows(self.probs)
        self.scan_rows = scan_rows(self.scans)
        self.pareto_rows = pareto_rows(self.pareto)

    def copy(self):
        other = Tables.__new__(Tables)
        other.probs = list(self.probs)
        other.scans = dict(self.scans)
        other.pareto = [list(row) for row in self.pareto]
        other.prob_rows = list(self.prob_rows)
        other.scan_rows = list(self.scan_rows)
        other.pareto_rows = list(self.pareto_rows)
        return other

    def set_probability(self, context, probabilities):
        self.probs[context] = tuple(probabilities)
        self.prob_rows = probability_rows(self.probs)
