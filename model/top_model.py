# ============================================================================
# top_model.py : reference model of cdec_top, in link order
# ============================================================================

import copy

from engine_model import Engine, KINDS, bytes_to_words
import tables as tb

ENGINES = 6
BURST_BYTES = 64
BEAT_BYTES = 32

OP_TABLE_ROW = 1
OP_QUANT = 2
OP_TILE_START = 3
OP_END_OF_FRAME = 4
OP_BIST_START = 5

RECORD_COUNT = 1
RECORD_SPILL = 2
RECORD_TILE_ERROR = 3
RECORD_BIST = 4

TABLE_BASE = (0x100, 0x200, 0x300)
TABLE_WORDS = (4, 4, 2, 4)

# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------


def table_row_packet(mask, table, row, value):
    header = OP_TABLE_ROW << 28 | mask << 20 | table << 16 | row
    return [header] + [(value >> (32 * k)) & 0xFFFFFFFF for k in range(TABLE_WORDS[table])]


def quant_packet(mask, index, value):
    return [OP_QUANT << 28 | mask << 20 | index, value & 0xFFFF]


def tile_start_packet(engine, tag, address, bursts):
    assert address % BURST_BYTES == 0
    return [OP_TILE_START << 28 | engine << 24 | tag,
            address & 0xFFFFFFFF,
            ((address >> 32) & 0xFF) << 16 | bursts]


def end_of_frame_packet():
    return [OP_END_OF_FRAME << 28]


def bist_start_packet():
    return [OP_BIST_START << 28]


def packet_length(header):
    """Words of the packet that starts with header, the header included."""
    opcode = header >> 28
    if opcode == OP_TABLE_ROW:
        return 1 + TABLE_WORDS[(header >> 16) & 3]
    if opcode == OP_QUANT:
        return 2
    if opcode == OP_TILE_START:
        return 3
    return 1


def packet_bounds(words):
    """(first, end) word indices of each packet in a list of whole packets."""
    bounds = []
    start = 0
    while start < len(words):
        bounds.append((start, start + packet_length(words[start])))
        start = bounds[-1][1]
    assert start == len(words), "link step ends inside a packet"
    return bounds


def cut_packet_taken(words, cut, offset):
    """Whether the packet holding word cut takes effect when the reset pin
    falls offset ps after (positive) or before (negative) that word's edge."""
    end = next(end for first, end in packet_bounds(words) if first <= cut < end)
    return offset > 0 and cut == end - 1


def table_packets(tables, mask=0xFF, prob_rows=None, scan_rows=None, pareto_rows=None):
    if prob_rows is None:
        prob_rows = range(tb.PROB_ROWS)
    if scan_rows is None:
        scan_rows = range(tb.SCAN_ROWS)
    if pareto_rows is None:
        pareto_rows = range(tb.PARETO_ROWS)
    words = []
    for row in prob_rows:
        words += table_row_packet(mask, 0, row, tables.prob_rows[row])
    for row in scan_rows:
        words += table_row_packet(mask, 1, row, tables.scan_rows[row])
    for row in pareto_rows:
        words += table_row_packet(mask, 2, row, tables.pareto_rows[row])
    return words


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def top_count_record(context, sums):
    value = RECORD_COUNT << 124 | context << 96
    for kind in range(KINDS):
        value |= sums[kind] << (16 * kind)
    return value


def top_tile_error_record(engine, status, tag):
    return RECORD_TILE_ERROR << 124 | engine << 112 | status << 16 | tag


def bist_record(passed=True, fail_map=0):
    return RECORD_BIST << 124 | int(passed) << 88 | fail_map


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------


class Top:
    """Applies link packets in order; holds only move them in time."""

    def __init__(self, engines=ENGINES, memory=b""):
        self.engines = [Engine(index) for index in range(engines)]
        self.memory = memory
        self.bus_errors = set()
        self.coef = [[] for _ in range(engines)]
        self.records = []
        self.frames = []
        self.tiles = []
        self.spill_totals = [0] * (tb.CONTEXTS * KINDS)
        self.link_words = 0

    def _engines_in(self, mask):
        return [engine for engine in self.engines if mask >> engine.index & 1]

    def send(self, words):
        """Apply a list of link words that holds whole packets."""
        position = 0
        while position < len(words):
            header = words[position]
            opcode = header >> 28
            link_index = self.link_words + position
            length = packet_length(header)
            if opcode == OP_TABLE_ROW:
                if (header >> 16) & 3 < 3:
                    self._table_row(header, words[position + 1:position + length])
            elif opcode == OP_QUANT:
                mask = (header >> 20) & 0xFF
                for engine in self._engines_in(mask):
                    engine.write(0x400 + (header & 0x1F), words[position + 1])
            elif opcode == OP_TILE_START:
                self._tile_start(header, words[position + 1], words[position + 2], link_index)
            elif opcode == OP_END_OF_FRAME:
                self._end_of_frame()
            elif opcode == OP_BIST_START:
                self._bist()
            position += length
        assert position == len(words), "packet cut by the end of a link step"
        self.link_words += len(words)

    def _table_row(self, header, payload):
        mask = (header >> 20) & 0xFF
        table = (header >> 16) & 3
        row = header & 0xFF
        for engine in self._engines_in(mask):
            for k, word in enumerate(payload):
                engine.write(k, word)
            engine.write(TABLE_BASE[table] + row, 0)

    def fetch(self, address, bursts):
        """Words an engine receives for a tile, and the error status that ends them."""
        if bursts == 0:
            return [], 2
        data = b""
        for beat in range(bursts * BURST_BYTES // BEAT_BYTES):
            beat_address = address + beat * BEAT_BYTES
            if beat_address in self.bus_errors:
                return bytes_to_words(data), 1
            data += self.memory[beat_address:beat_address + BEAT_BYTES]
        assert len(data) == bursts * BURST_BYTES, "tile reads beyond the memory image"
        return bytes_to_words(data), None

    def _tile_start(self, header, address_low, address_high, link_index):
        index = (header >> 24) & 7
        if index >= len(self.engines):
            return
        tag = header & 0xFFFF
        address = ((address_high >> 16) & 0xFF) << 32 | address_low
        bursts = address_high & 0xFFFF
        engine = self.engines[index]
        words, error_status = self.fetch(address, bursts)
        result = engine.start_tile(tag, words, error_status)
        self.coef[index] += result.beats
        for record in result.records:
            kind = record >> 70
            if kind == 1:
                context = (record >> 60) & 0x3FF
                self.spill_totals[context * KINDS + ((record >> 12) & 7)] += record & 0xFFF
            else:
                self.records.append(top_tile_error_record(index, (record >> 16) & 3, tag))
        self.tiles.append((link_index, index, result))

    def _end_of_frame(self):
        sums = [[0] * KINDS for _ in range(tb.CONTEXTS)]
        for engine in self.engines:
            for context, counters in enumerate(engine.counters):
                for kind in range(KINDS):
                    sums[context][kind] += counters[kind]
            engine.dump()
        totals = list(self.spill_totals)
        for context in range(tb.CONTEXTS):
            for kind in range(KINDS):
                totals[context * KINDS + kind] += sums[context][kind]
        self.frames.append(totals)
        self.spill_totals = [0] * (tb.CONTEXTS * KINDS)
        return [top_count_record(context, sums[context]) for context in range(tb.CONTEXTS)]

    def _bist(self):
        for engine in self.engines:
            engine.prob_memory = [0] * 256
            engine.scan_memory = [0] * 256
            engine.pareto_memory = [0] * 256
            engine.reset()
        self.records.append(bist_record())

    def send_with_reset(self, words, cut, taken, resume):
        """Apply a link step in which a reset cuts word cut, then resume at word resume.

        The packets before the one holding word cut take effect, that one
        only when taken, and the words between it and resume are never sent.
        """
        base = self.link_words
        bounds = packet_bounds(words)
        first, end = next((start, end) for start, end in bounds if start <= cut < end)
        assert resume > cut and (resume == len(words) or resume in [start for start, _ in bounds])
        self.send(words[:end if taken else first])
        self.reset()
        self.link_words = base + resume
        self.send(words[resume:])

    def shadow(self):
        """A copy of the engines over the same memory image, for what-if decoding."""
        other = Top(len(self.engines), self.memory)
        other.engines = copy.deepcopy(self.engines)
        other.bus_errors = set(self.bus_errors)
        other.link_words = self.link_words
        return other

    def reset(self):
        """Core reset: counts and running totals cleared, tables and quantizers kept."""
        for engine in self.engines:
            engine.reset()
        self.spill_totals = [0] * (tb.CONTEXTS * KINDS)
