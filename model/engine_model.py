# ============================================================================
# engine_model.py : reference model of one decoding engine
# ============================================================================

from dataclasses import dataclass, field

from bool_coder import BoolDecoder, DataRanOut
import tables as tb

# ----------------------------------------------------------------------------
# Beat and record formats
# ----------------------------------------------------------------------------

MASK32 = (1 << 32) - 1

STATUS_DONE = 0
STATUS_BUS_ERROR = 1
STATUS_EMPTY = 2
STATUS_RAN_OUT = 3

KIND_ZERO = 0
KIND_ONE = 1
KIND_MORE = 2
KIND_END_OF_BLOCK = 3
KIND_CHECK = 4
KINDS = 5

COUNTER_LIMIT = 4095


def coef_beat(position, value):
    return (position & 0x3FF) << 48 | (value & MASK32)


def block_beat(plane, tx_size, ref, scan, segment, skip, x4, y4, end_of_block):
    return (1 << 62 | plane << 60 | tx_size << 58 | ref << 57 | scan << 55
            | segment << 52 | skip << 51 | x4 << 41 | y4 << 30 | end_of_block)


def tile_end_beat(status, tag):
    return 2 << 62 | status << 16 | tag


def count_record(context, counters):
    value = context << 60
    for kind in range(KINDS):
        value |= counters[kind] << (12 * kind)
    return value


def spill_record(context, kind, value):
    return 1 << 70 | context << 60 | kind << 12 | value


def tile_error_record(status, tag):
    return 2 << 70 | status << 16 | tag


def beat_type(beat):
    return beat >> 62


# ----------------------------------------------------------------------------
# Token tree of nodes 3 to 10
# ----------------------------------------------------------------------------

# VP9 layout: a pair at index i is taken with the Pareto probability i >> 1,
# a value of 0 or less is a token and a positive value the next pair.
PARETO_TREE = (
    2, 6,
    -tb.TWO_TOKEN, 4,
    -tb.THREE_TOKEN, -tb.FOUR_TOKEN,
    8, 10,
    -5, -6,
    12, 14,
    -7, -8,
    -9, -10,
)


def _tree_paths():
    paths = {}

    def walk(index, path):
        for bit in (0, 1):
            target = PARETO_TREE[index + bit]
            step = path + [(index >> 1, bit)]
            if target <= 0:
                paths[-target] = step
            else:
                walk(target, step)

    walk(0, [])
    return paths


TREE_PATHS = _tree_paths()


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------


@dataclass
class Block:
    """A transform block with its header fields as coded."""

    plane: int = 0
    tx_size: int = 0
    ref: int = 0
    scan: int = 0
    segment: int = 0
    x4: int = 0
    y4: int = 0
    skip: int = 0
    coefficients: list = field(default_factory=list)

    @property
    def plane_used(self):
        return 2 if self.plane == 3 else self.plane

    @property
    def scan_used(self):
        if self.tx_size == 3 or self.scan == 3:
            return tb.DEFAULT_SCAN
        return self.scan

    @property
    def plane_type(self):
        return 0 if self.plane == 0 else 1

    @property
    def set_number(self):
        return tb.context_set(self.tx_size, self.plane_type, self.ref)

    @property
    def positions(self):
        return 16 << (2 * self.tx_size)

    def header_fields(self):
        return (
            (self.plane, 2), (self.tx_size, 2), (self.ref, 1), (self.scan, 2),
            (self.segment, 3), (self.x4, 10), (self.y4, 11), (self.skip, 1),
        )


# ----------------------------------------------------------------------------
# Above and left nonzero flags
# ----------------------------------------------------------------------------


class NonzeroFlags:

    def __init__(self):
        self.clear_tile()

    def clear_tile(self):
        self.above = [[0] * 1024 for _ in range(3)]
        self.left = [[0] * 16 for _ in range(3)]
        self.luma_row = 0

    def start_block(self, block):
        """Superblock-row clear, then the context of c = 0."""
        if block.plane_used == 0:
            if block.y4 >> 4 != self.luma_row:
                self.left = [[0] * 16 for _ in range(3)]
            self.luma_row = block.y4 >> 4
        width = 1 << block.tx_size
        plane = block.plane_used
        above = any(self.above[plane][(block.x4 + i) % 1024] for i in range(width))
        left = any(self.left[plane][(block.y4 + i) % 16] for i in range(width))
        return int(above) + int(left)

    def end_block(self, block, end_of_block):
        width = 1 << block.tx_size
        plane = block.plane_used
        flag = 1 if end_of_block > 0 else 0
        for i in range(width):
            self.above[plane][(block.x4 + i) % 1024] = flag
            self.left[plane][(block.y4 + i) % 16] = flag


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------


@dataclass
class TileResult:
    tag: int
    status: int
    decisions: int
    beats: list
    records: list
    blocks: list


def words_to_bytes(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def bytes_to_words(data):
    assert len(data) % 8 == 0
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


class Engine:
    """One cdec_engine, driven through its configuration addresses."""

    def __init__(self, index=0):
        self.index = index
        self.staging = 0
        self.prob_memory = [0] * 256
        self.scan_memory = [0] * 256
        self.pareto_memory = [0] * 256
        self.quant_next = [0] * 32
        self.quant_active = [0] * 32
        self.counters = [[0] * KINDS for _ in range(tb.CONTEXTS)]
        self.flags = NonzeroFlags()
        self.records = []

    # Configuration writes

    def write(self, address, data):
        if address <= 0x003:
            shift = 32 * address
            self.staging = (self.staging & ~(MASK32 << shift)) | (data & MASK32) << shift
        elif 0x100 <= address <= 0x1BF:
            self.prob_memory[address & 0xFF] = self.staging
        elif 0x200 <= address <= 0x2FF:
            self.scan_memory[address & 0xFF] = self.staging
        elif 0x300 <= address <= 0x3FE:
            self.pareto_memory[address & 0xFF] = self.staging & ((1 << 64) - 1)
        elif 0x400 <= address <= 0x41F:
            self.quant_next[address & 0x1F] = data & 0xFFFF
        elif address in (0x500, 0x501):
            raise ValueError("tile start and dump go through start_tile and dump")

    def load_tables(self, tables):
        """Direct load, with the result of the writes from table_writes()."""
        for row, value in enumerate(tables.prob_rows):
            self.prob_memory[row] = value
        for row, value in enumerate(tables.scan_rows):
            self.scan_memory[row] = value
        for row, value in enumerate(tables.pareto_rows):
            self.pareto_memory[row] = value

    def reset(self):
        """Core reset: counts cleared, memories and quantizers kept."""
        self.counters = [[0] * KINDS for _ in range(tb.CONTEXTS)]
        self.records = []
        self.flags = NonzeroFlags()

    # Memory reads

    def node_probabilities(self, context):
        row = self.prob_memory[context // 3] >> (24 * (context % 3))
        return (row & 0xFF, (row >> 8) & 0xFF, (row >> 16) & 0xFF)

    def pareto_probabilities(self, p2):
        row = self.pareto_memory[p2 - 1]
        return [(row >> (8 * node)) & 0xFF for node in range(8)]

    def scan_position(self, tx_size, scan, c):
        entry = tb.SCAN_BASE_ROW[(tx_size, scan)] * tb.SCAN_ENTRIES_PER_ROW + c
        row = self.scan_memory[entry // tb.SCAN_ENTRIES_PER_ROW]
        return (row >> (10 * (entry % tb.SCAN_ENTRIES_PER_ROW))) & 0x3FF

    # Counts

    def count(self, context, kind):
        counters = self.counters[context]
        counters[kind] += 1
        if counters[kind] == COUNTER_LIMIT:
            self.records.append(spill_record(context, kind, COUNTER_LIMIT))
            counters[kind] = 0

    def dump(self):
        records = [count_record(context, self.counters[context]) for context in range(tb.CONTEXTS)]
        self.counters = [[0] * KINDS for _ in range(tb.CONTEXTS)]
        return records

    # Tile decoding

    def start_tile(self, tag, words, error_status=None):
        """Decode one tile.

        words are the fetched data words. With error_status None the last of
        them carries the last flag; otherwise an error word of that status
        follows them.
        """
        self.quant_active = list(self.quant_next)
        self.flags.clear_tile()
        self.records = []
        decoder = BoolDecoder(words_to_bytes(words), 64 * len(words))
        beats = []
        blocks = []
        try:
            while True:
                if decoder.read_literal(1):
                    status = STATUS_DONE
                    break
                self._decode_block(decoder, beats, blocks)
        except DataRanOut:
            if error_status is None:
                status = STATUS_RAN_OUT
            else:
                status = error_status
        beats.append(tile_end_beat(status, tag))
        if status != STATUS_DONE:
            self.records.append(tile_error_record(status, tag))
        return TileResult(tag, status, decoder.decisions, beats, self.records, blocks)

    def _decode_block(self, decoder, beats, blocks):
        block = Block()
        block.plane = decoder.read_literal(2)
        block.tx_size = decoder.read_literal(2)
        block.ref = decoder.read_literal(1)
        block.scan = decoder.read_literal(2)
        block.segment = decoder.read_literal(3)
        block.x4 = decoder.read_literal(10)
        block.y4 = decoder.read_literal(11)
        block.skip = decoder.read_literal(1)

        first_ctx = self.flags.start_block(block)
        blocks.append(block)
        if not block.skip:
            self._decode_tokens(decoder, block, first_ctx, beats)
        end_of_block = len(block.coefficients)

        self.flags.end_block(block, end_of_block)
        beats.append(block_beat(block.plane_used, block.tx_size, block.ref, block.scan_used,
                                block.segment, block.skip, block.x4, block.y4, end_of_block))

    def _decode_tokens(self, decoder, block, first_ctx, beats):
        energy = {}
        after_zero = False
        set_number = block.set_number
        quant_base = block.segment * 4 + block.plane_type * 2
        for c in range(block.positions):
            position = self.scan_position(block.tx_size, block.scan_used, c)
            if c == 0:
                ctx = first_ctx
            else:
                a, b = tb.neighbours(block.tx_size, block.scan_used, position)
                ctx = (1 + energy[a] + energy[b]) >> 1
            context = tb.context_index(set_number, tb.band_of(block.tx_size, c), ctx)
            probs = self.node_probabilities(context)

            if not after_zero:
                more = decoder.read(probs[0])
                self.count(context, KIND_CHECK)
                if not more:
                    self.count(context, KIND_END_OF_BLOCK)
                    return

            if not decoder.read(probs[1]):
                self.count(context, KIND_ZERO)
                energy[position] = 0
                block.coefficients.append(0)
                after_zero = True
                continue
            after_zero = False

            if not decoder.read(probs[2]):
                self.count(context, KIND_ONE)
                token = tb.ONE_TOKEN
                magnitude = 1
            else:
                self.count(context, KIND_MORE)
                token = self._read_tree(decoder, probs[2])
                magnitude = self._read_magnitude(decoder, token)

            sign = decoder.read(128)
            quantizer = self.quant_active[quant_base + (0 if c == 0 else 1)]
            value = (magnitude * quantizer) >> (1 if block.tx_size == 3 else 0)
            if sign:
                value = -value
            beats.append(coef_beat(position, value))
            energy[position] = tb.ENERGY_CLASS[token]
            block.coefficients.append(-magnitude if sign else magnitude)

    def _read_tree(self, decoder, p2):
        pareto = self.pareto_probabilities(p2)
        index = 0
        while True:
            index = PARETO_TREE[index + decoder.read(pareto[index >> 1])]
            if index <= 0:
                return -index

    @staticmethod
    def _read_magnitude(decoder, token):
        if token <= tb.FOUR_TOKEN:
            return token
        category = token - tb.CATEGORY1_TOKEN
        extra = 0
        for probability in tb.CATEGORY_PROBS[category]:
            extra = extra << 1 | decoder.read(probability)
        return tb.CATEGORY_BASE[category] + extra


# ----------------------------------------------------------------------------
# Configuration write sequences
# ----------------------------------------------------------------------------


def row_writes(base_address, row, value, words):
    writes = [(k, (value >> (32 * k)) & MASK32) for k in range(words)]
    writes.append((base_address + row, 0))
    return writes


def table_writes(tables, prob_rows=None, scan_rows=None, pareto_rows=None):
    """Engine configuration writes (address, data) that load the given rows."""
    if prob_rows is None:
        prob_rows = range(tb.PROB_ROWS)
    if scan_rows is None:
        scan_rows = range(tb.SCAN_ROWS)
    if pareto_rows is None:
        pareto_rows = range(tb.PARETO_ROWS)
    writes = []
    for row in prob_rows:
        writes += row_writes(0x100, row, tables.prob_rows[row], 4)
    for row in scan_rows:
        writes += row_writes(0x200, row, tables.scan_rows[row], 4)
    for row in pareto_rows:
        writes += row_writes(0x300, row, tables.pareto_rows[row], 2)
    return writes


def quant_writes(quantizers):
    """quantizers maps index (segment x 4 + kind) to its value."""
    return [(0x400 + index, value) for index, value in sorted(quantizers.items())]
