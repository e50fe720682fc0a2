#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the reference model and the cases
# ============================================================================

import contextlib
import filecmp
import io
import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bool_coder import BoolDecoder, BoolEncoder
from engine_model import (Block, Engine, KINDS, NonzeroFlags, bytes_to_words,
                          table_writes)
from partition_encoder import encode_partition
from top_model import (Top, bist_start_packet, cut_packet_taken, end_of_frame_packet,
                       quant_packet, table_row_packet, tile_start_packet)
import gen_cases
import tables as tb

TABLES = tb.Tables()
CASES = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def loaded_engine(tables=TABLES, quantizers=None):
    engine = Engine()
    for address, data in table_writes(tables):
        engine.write(address, data)
    for index in range(32):
        value = quantizers.get(index, 0) if quantizers else 10 + index
        engine.write(0x400 + index, value)
    return engine


def decode(blocks, engine=None, end_of_tile=True, cut=None, error_status=None):
    engine = engine or loaded_engine()
    data, decisions = encode_partition(TABLES, blocks, end_of_tile)
    words = bytes_to_words(data)
    if cut is not None:
        words = words[:cut]
    return engine.start_tile(0x55, words, error_status), decisions


def random_block(rng):
    tx_size = rng.randrange(4)
    width = 1 << tx_size
    block = Block(plane=rng.randrange(4), tx_size=tx_size, ref=rng.randrange(2),
                  scan=rng.randrange(4), segment=rng.randrange(8),
                  x4=rng.randrange(0, 1024, width), y4=rng.randrange(0, 2048, width),
                  skip=int(rng.random() < 0.1))
    if not block.skip:
        count = rng.randrange(min(block.positions, 80) + 1)
        if tx_size < 2 and rng.random() < 0.3:
            count = block.positions
        values = [rng.choice((0, 0, 1, -1, 2, -3, 4, 6, -9, 15, 30, -60, 100, -16450))
                  for _ in range(count)]
        if 0 < count < block.positions and values[-1] == 0:
            values[-1] = 1
        block.coefficients = values
    return block


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split()
            words += [int(token, 16) for token in text]
    return words


# ----------------------------------------------------------------------------
# Boolean coder and round trip
# ----------------------------------------------------------------------------


def test_bool_coder_round_trip():
    rng = random.Random(1)
    decisions = [(rng.randrange(2), rng.randint(1, 255)) for _ in range(5000)]
    encoder = BoolEncoder()
    for bit, probability in decisions:
        encoder.write(bit, probability)
    data = encoder.finish()
    decoder = BoolDecoder(data)
    for bit, probability in decisions:
        assert decoder.read(probability) == bit
    assert decoder.decisions == encoder.decisions == len(decisions)


def test_round_trip_random_blocks():
    for seed in range(6):
        rng = random.Random(seed)
        blocks = [random_block(rng) for _ in range(40)]
        result, decisions = decode(blocks)
        assert result.status == 0
        assert result.blocks == blocks
        assert result.decisions == decisions


def test_flipped_bit_changes_decoding():
    rng = random.Random(9)
    blocks = [random_block(rng) for _ in range(20)]
    data, _ = encode_partition(TABLES, blocks)
    corrupt = bytearray(data)
    corrupt[len(data) // 4] ^= 0x10
    result = loaded_engine().start_tile(1, bytes_to_words(bytes(corrupt)))
    assert result.blocks != blocks


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def test_scan_neighbour_rule():
    for seed in (1, 2, 3):
        for (tx_size, scan), order in tb.make_scans(seed).items():
            tb.check_scan(tx_size, scan, order)


def test_scan_check_rejects_bad_order():
    order = list(TABLES.scans[(1, 0)])
    order[1], order[20] = order[20], order[1]
    try:
        tb.check_scan(1, 0, order)
    except AssertionError:
        return
    raise AssertionError("a scan with a position ahead of its neighbours passed")


def test_scan_rows_round_trip():
    entries = tb.scans_from_rows(TABLES.scan_rows)
    for (tx_size, scan), order in TABLES.scans.items():
        base = tb.SCAN_BASE_ROW[(tx_size, scan)] * 12
        assert entries[base:base + len(order)] == order
    assert tb.SCAN_BASE_ROW[(3, 0)] * 12 + 1024 <= tb.SCAN_ROWS * 12


def test_pareto_table():
    assert len(TABLES.pareto) == 255
    for node in range(8):
        column = [row[node] for row in TABLES.pareto]
        assert column == sorted(column)
        assert all(1 <= value <= 255 for value in column)


# ----------------------------------------------------------------------------
# Datasheet tables, one directed test each
# ----------------------------------------------------------------------------


def test_transform_block_header():
    encoder = BoolEncoder()
    fields = ((0, 1), (3, 2), (2, 2), (1, 1), (3, 2), (6, 3), (1000, 10), (1536, 11), (1, 1),
              (1, 1))
    for value, bits in fields:
        encoder.write_literal(value, bits)
    data = encoder.finish()
    data += bytes(-len(data) % 64)
    result = loaded_engine().start_tile(0x1234, bytes_to_words(data))
    block = result.blocks[0]
    assert (block.plane_used, block.tx_size, block.ref, block.scan_used) == (2, 2, 1, 0)
    assert (block.segment, block.x4, block.y4, block.skip) == (6, 1000, 1536, 1)
    assert result.decisions == 34
    assert result.beats[0] == (1 << 62 | 2 << 60 | 2 << 58 | 1 << 57 | 0 << 55 | 6 << 52
                               | 1 << 51 | 1000 << 41 | 1536 << 30)


def test_coefficient_beat_formats():
    block = Block(plane=1, tx_size=1, ref=1, scan=2, segment=3, x4=8, y4=24,
                  coefficients=[2, 0, -1])
    result, _ = decode([block])
    position = TABLES.scans[(1, 2)]
    dc = 10 + 3 * 4 + 2
    ac = 10 + 3 * 4 + 3
    assert result.beats[0] == position[0] << 48 | 2 * dc
    assert result.beats[1] == position[2] << 48 | ((-ac) & 0xFFFFFFFF)
    assert result.beats[2] == (1 << 62 | 1 << 60 | 1 << 58 | 1 << 57 | 2 << 55 | 3 << 52
                               | 8 << 41 | 24 << 30 | 3)
    assert result.beats[3] == 2 << 62 | 0 << 16 | 0x55
    assert len(result.beats) == 4


def test_dequantization():
    quantizers = {1: 112, 5: 67, 4: 52, 0: 90}
    blocks = [Block(tx_size=1, segment=1, x4=0, y4=0, coefficients=[3, 1, -1]),
              Block(tx_size=1, segment=0, x4=2, y4=0, coefficients=[1, 1]),
              Block(tx_size=3, segment=1, x4=8, y4=0, coefficients=[1, -5])]
    result, _ = decode(blocks, loaded_engine(quantizers=quantizers))
    values = [beat & 0xFFFFFFFF for beat in result.beats if beat >> 62 == 0]
    signed = [value - (1 << 32) if value >> 31 else value for value in values]
    assert signed == [156, 67, -67, 90, 112, 26, -167]


def test_engine_count_record_formats():
    engine = loaded_engine()
    context = tb.context_index(12, 5, 0)
    tile = [Block(tx_size=3, x4=8 * index, y4=0, coefficients=[0] * 1024) for index in range(5)]
    result, _ = decode(tile, engine)
    spills = [record for record in result.records if record >> 70 == 1]
    assert spills == [1 << 70 | context << 60 | 0 << 12 | 4095]
    records = engine.dump()
    assert len(records) == 576
    assert records[context] == context << 60 | (5 * 1002 - 4095)
    first = tb.context_index(12, 0, 0)
    assert records[first] == first << 60 | 1 | 1 << 48
    assert all(value == 0 for counters in engine.counters for value in counters)

    result, _ = decode(tile[:2], loaded_engine(), end_of_tile=False, cut=8)
    assert result.status == 3
    assert result.records[-1] == 2 << 70 | 3 << 16 | 0x55


def test_ran_out_rule():
    rng = random.Random(4)
    blocks = [random_block(rng) for _ in range(30)]
    full, _ = decode(blocks)
    assert len(encode_partition(TABLES, blocks)[0]) > 8 * 24
    for cut, status in ((16, 3), (24, 1)):
        result, _ = decode(blocks, end_of_tile=False, cut=cut,
                           error_status=None if status == 3 else status)
        assert result.status == status
        assert result.decisions < full.decisions
        prefix = result.beats[:-1]
        assert prefix == full.beats[:len(prefix)]
        assert result.beats[-1] == 2 << 62 | status << 16 | 0x55
    empty = loaded_engine().start_tile(7, [], 2)
    assert empty.status == 2 and empty.decisions == 0
    assert empty.beats == [2 << 62 | 2 << 16 | 7]
    data, _ = encode_partition(TABLES, blocks)
    trailing = loaded_engine().start_tile(8, bytes_to_words(data), 1)
    assert trailing.status == 0 and trailing.records == []


def test_nonzero_flags_and_superblock_row():
    flags = NonzeroFlags()
    chroma = Block(plane=1, tx_size=1, x4=2, y4=4)
    flags.end_block(chroma, 3)
    assert flags.above[1][2:4] == [1, 1] and flags.left[1][4:6] == [1, 1]
    assert flags.start_block(Block(plane=2, tx_size=1, x4=2, y4=4)) == 0
    assert flags.start_block(Block(plane=3, tx_size=2, x4=0, y4=4)) == 0
    assert flags.start_block(Block(plane=1, tx_size=0, x4=3, y4=5)) == 2
    assert flags.start_block(Block(plane=0, tx_size=0, x4=0, y4=12)) == 0
    assert flags.left[1][4] == 1
    assert flags.start_block(Block(plane=0, tx_size=0, x4=0, y4=16)) == 0
    assert flags.left[1] == [0] * 16 and flags.luma_row == 1
    assert flags.start_block(Block(plane=1, tx_size=2, x4=0, y4=4)) == 1
    flags.end_block(Block(plane=1, tx_size=0, x4=2, y4=5), 0)
    assert flags.above[1][2] == 0
    flags.clear_tile()
    assert flags.luma_row == 0 and flags.above[1][3] == 0


def test_count_record_formats():
    top = Top(engines=2, memory=b"")
    top.engines[0].counters[5] = [1, 2, 3, 4, 5]
    top.engines[1].counters[5] = [4095 - 1, 0, 0, 0, 1]
    top.spill_totals[5 * KINDS] = 4095
    records = top._end_of_frame()
    assert records[5] == 1 << 124 | 5 << 96 | 4095 | 2 << 16 | 3 << 32 | 4 << 48 | 6 << 64
    assert top.frames[0][5 * KINDS:5 * KINDS + 5] == [4095 + 4095, 2, 3, 4, 6]
    top.send(bist_start_packet())
    assert top.records[-1] == 4 << 124 | 1 << 88
    top.send(tile_start_packet(1, 0x77, 0, 0))
    assert top.records[-1] == 3 << 124 | 1 << 112 | 2 << 16 | 0x77


def test_configuration_packets():
    memory = bytearray(256)
    blocks = [Block(x4=0, y4=0, coefficients=[1, 1])]
    data, _ = encode_partition(TABLES, blocks)
    memory += data
    top = Top(engines=3, memory=bytes(memory))
    for row in range(tb.PROB_ROWS):
        top.send(table_row_packet(0b101, 0, row, TABLES.prob_rows[row]))
    for row in range(tb.SCAN_ROWS):
        top.send(table_row_packet(0b111, 1, row, TABLES.scan_rows[row]))
    for row in range(tb.PARETO_ROWS):
        top.send(table_row_packet(0b111, 2, row, TABLES.pareto_rows[row]))
    assert top.engines[1].prob_memory[0] == 0
    assert top.engines[2].prob_memory == TABLES.prob_rows + [0] * 64
    assert top.engines[0].pareto_memory[:255] == TABLES.pareto_rows

    top.send(quant_packet(0b100, 1, 300) + [0x9 << 28] + [1 << 28 | 3 << 16, 1, 2, 3, 4])
    assert top.engines[2].quant_next[1] == 300 and top.engines[0].quant_next[1] == 0
    top.send(tile_start_packet(2, 0xABC, 256, len(data) // 64) + quant_packet(0b100, 1, 500))
    beats = top.coef[2]
    assert beats[0] == 0 and beats[1] == TABLES.scans[(0, 0)][1] << 48 | 300
    assert beats[-1] == 2 << 62 | 0xABC
    assert top.engines[2].quant_active[1] == 300 and top.engines[2].quant_next[1] == 500
    assert tile_start_packet(3, 9, 0x12_3456_7840, 5)[1:] == [0x34567840, 0x12 << 16 | 5]

    top.send(tile_start_packet(5, 0xDEF, 256, len(data) // 64))
    assert len(top.tiles) == 1 and top.records == [] and top.coef[0] == []
    assert end_of_frame_packet() == [4 << 28]


def test_engine_configuration_addresses():
    engine = Engine()
    for k in range(4):
        engine.write(k, 0x11111111 * (k + 1))
    engine.write(0x1BF, 0)
    engine.write(0x2FF, 0)
    engine.write(0x3FE, 0)
    engine.write(0x3FF, 0)
    engine.write(0x1C0, 0)
    engine.write(0x41F, 0xFFFF1234)
    staging = 0x44444444_33333333_22222222_11111111
    assert engine.prob_memory[0xBF] == staging
    assert engine.scan_memory[0xFF] == staging
    assert engine.pareto_memory[0xFE] == staging & ((1 << 64) - 1)
    assert engine.pareto_memory[0xFF] == 0 and engine.prob_memory[0xC0] == 0
    assert engine.quant_next[31] == 0x1234 and engine.quant_active[31] == 0


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def replay_engine_case(folder):
    program = read_hex(os.path.join(folder, "program.hex"))
    tiles = read_hex(os.path.join(folder, "tiles.hex"))
    totals = read_hex(os.path.join(folder, "totals.hex"))
    engine = Engine()
    beats = []
    errors = []
    spill = [0] * (tb.CONTEXTS * KINDS)
    for start in range(0, len(program), 5):
        op, a, b, c, d = program[start:start + 5]
        if op == gen_cases.OP_CONFIG:
            engine.write(a, b)
        elif op in (gen_cases.OP_TILE, gen_cases.OP_BUSERROR):
            if op == gen_cases.OP_BUSERROR:
                status = 1
            else:
                status = None if c else 2
            result = engine.start_tile(a, tiles[b:b + c], status)
            assert result.decisions == d, f"{folder}: tile {a:#x} decision count"
            beats += result.beats
            for record in result.records:
                if record >> 70 == 1:
                    spill[((record >> 60) & 0x3FF) * KINDS + ((record >> 12) & 7)] += 4095
                else:
                    errors.append(record)
        elif op == gen_cases.OP_DUMP:
            frame = [spill[i] + engine.counters[i // KINDS][i % KINDS] for i in range(len(spill))]
            engine.dump()
            spill = [0] * len(spill)
            assert frame == totals[2880 * a:2880 * (a + 1)], f"{folder}: frame {a} totals"
        elif op == gen_cases.OP_RESET:
            engine.reset()
            spill = [0] * len(spill)
        elif op == gen_cases.OP_END:
            break
    assert beats == read_hex(os.path.join(folder, "coef.hex")), f"{folder}: beats"
    assert errors == read_hex(os.path.join(folder, "errors.hex")), f"{folder}: records"


def replay_top_case(folder):
    program = read_hex(os.path.join(folder, "program.hex"))
    packets = read_hex(os.path.join(folder, "packets.hex"))
    memory = b"".join(word.to_bytes(32, "little")
                      for word in read_hex(os.path.join(folder, "memory.hex")))
    totals = read_hex(os.path.join(folder, "totals.hex"))
    engines = len([name for name in os.listdir(folder) if name.startswith("coef_")])
    top = Top(engines, memory)
    decisions = {}

    # Link resets, keyed by the word they cut: signed offset and resume word
    cuts = {}
    for start in range(0, len(program), 5):
        op, a, b, c, d = program[start:start + 5]
        if op == gen_cases.OP_LINK_RESET:
            cuts[a] = (b - (1 << 32) if b & (1 << 31) else b, d)

    for start in range(0, len(program), 5):
        op, a, b, c, d = program[start:start + 5]
        if op == gen_cases.OP_CONFIG:
            words = packets[a:a + b]
            cut = next((word for word in cuts if a <= word < a + b), None)
            if cut is None:
                top.send(words)
            else:
                offset, resume = cuts[cut]
                taken = cut_packet_taken(words, cut - a, offset)
                top.send_with_reset(words, cut - a, taken, resume - a)
        elif op == gen_cases.OP_TILE:
            decisions[a] = d
        elif op == gen_cases.OP_BUSERROR:
            top.bus_errors.add(a)
        elif op == gen_cases.OP_DUMP:
            assert top.frames[a] == totals[2880 * a:2880 * (a + 1)], f"{folder}: frame {a}"
        elif op == gen_cases.OP_RESET:
            top.reset()
        elif op == gen_cases.OP_END:
            break
    assert {link: result.decisions for link, _, result in top.tiles} == decisions
    for index in range(engines):
        expected = read_hex(os.path.join(folder, f"coef_{index}.hex"))
        assert top.coef[index] == expected, f"{folder}: engine {index} beats"
    assert top.records == read_hex(os.path.join(folder, "records.hex")), f"{folder}: records"


def test_case_files_replay():
    for level, replay in (("engine", replay_engine_case), ("top", replay_top_case)):
        names = sorted(os.listdir(os.path.join(CASES, level)))
        assert names, f"no {level} cases"
        for name in names:
            replay(os.path.join(CASES, level, name))


def test_case_files_current():
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main(["--output", scratch])
        for level in ("engine", "top"):
            compare = filecmp.dircmp(os.path.join(CASES, level), os.path.join(scratch, level))
            stack = [compare]
            while stack:
                node = stack.pop()
                assert not (node.left_only or node.right_only), f"case folders differ: {node.left}"
                _, mismatch, errors = filecmp.cmpfiles(node.left, node.right, node.common_files,
                                                       shallow=False)
                assert not (mismatch or errors), f"stale case files in {node.left}: {mismatch}"
                stack += node.subdirs.values()


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
