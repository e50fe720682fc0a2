# ============================================================================
# partition_encoder.py : coefficient partition writer of the front end
# ============================================================================

from bool_coder import BoolEncoder
from engine_model import Engine, NonzeroFlags, TREE_PATHS
import tables as tb

PARTITION_ALIGN = 64


def check_block(block):
    """Raise ValueError for a block the partition format cannot carry."""
    width = 1 << block.tx_size
    if block.x4 % width or block.y4 % width:
        raise ValueError("block not aligned to its size")
    if not (0 <= block.x4 < 1024 and 0 <= block.y4 < 2048 and 0 <= block.segment < 8):
        raise ValueError("header field out of range")
    count = len(block.coefficients)
    if block.skip and count:
        raise ValueError("skipped block with coefficients")
    if count > block.positions:
        raise ValueError("more coefficients than positions")
    if 0 < count < block.positions and block.coefficients[-1] == 0:
        raise ValueError("block ends in a zero token before its last position")
    for value in block.coefficients:
        if abs(value) > tb.MAX_MAGNITUDE:
            raise ValueError("magnitude beyond category 6")


class PartitionEncoder:
    """Writes transform blocks as one coefficient partition."""

    def __init__(self, tables):
        self.reader = Engine()
        self.reader.load_tables(tables)
        self.flags = NonzeroFlags()
        self.encoder = BoolEncoder()

    @property
    def decisions(self):
        return self.encoder.decisions

    def add_block(self, block):
        check_block(block)
        self.encoder.write(0, 128)
        for value, bits in block.header_fields():
            self.encoder.write_literal(value, bits)

        first_ctx = self.flags.start_block(block)
        if not block.skip:
            self._write_tokens(block, first_ctx)
        self.flags.end_block(block, len(block.coefficients))

    def _write_tokens(self, block, first_ctx):
        write = self.encoder.write
        energy = {}
        after_zero = False
        count = len(block.coefficients)
        for c in range(block.positions):
            position = self.reader.scan_position(block.tx_size, block.scan_used, c)
            if c == 0:
                ctx = first_ctx
            else:
                a, b = tb.neighbours(block.tx_size, block.scan_used, position)
                ctx = (1 + energy[a] + energy[b]) >> 1
            context = tb.context_index(block.set_number, tb.band_of(block.tx_size, c), ctx)
            probs = self.reader.node_probabilities(context)

            if not after_zero:
                write(1 if c < count else 0, probs[0])
                if c == count:
                    return

            magnitude = abs(block.coefficients[c])
            token = tb.token_of_magnitude(magnitude)
            if magnitude == 0:
                write(0, probs[1])
                energy[position] = 0
                after_zero = True
                continue
            write(1, probs[1])
            after_zero = False

            if magnitude == 1:
                write(0, probs[2])
            else:
                write(1, probs[2])
                pareto = self.reader.pareto_probabilities(probs[2])
                for node, bit in TREE_PATHS[token]:
                    write(bit, pareto[node])
                if token >= tb.CATEGORY1_TOKEN:
                    category = token - tb.CATEGORY1_TOKEN
                    extra = magnitude - tb.CATEGORY_BASE[category]
                    bits = len(tb.CATEGORY_PROBS[category])
                    for index, probability in enumerate(tb.CATEGORY_PROBS[category]):
                        write((extra >> (bits - 1 - index)) & 1, probability)

            write(1 if block.coefficients[c] < 0 else 0, 128)
            energy[position] = tb.ENERGY_CLASS[token]

    def finish(self, end_of_tile=True):
        """Close the partition and return its bytes, padded to 64 bytes."""
        if end_of_tile:
            self.encoder.write(1, 128)
        data = self.encoder.finish()
        padding = -len(data) % PARTITION_ALIGN
        return data + bytes(padding)


def encode_partition(tables, blocks, end_of_tile=True):
    """Return (partition bytes, decision count) of a list of blocks."""
    encoder = PartitionEncoder(tables)
    for block in blocks:
        encoder.add_block(block)
    data = encoder.finish(end_of_tile)
    return data, encoder.decisions
