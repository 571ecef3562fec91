import dataclasses
import pathlib

import pytest

from mvref_model import (COST_MAX, COST_NONE, INVALID_ENTRY, Block, Config, EncoderError, Entry,
                         Mvref, Record, build_stack, candidate_lists, clamp, cost_list, decode_beat,
                         decode_list, encode_descriptor, encode_list, encode_load, encode_superblock,
                         encode_writeback, lower_precision, project, project_component,
                         reference_code, reference_pair)

LAST, GOLDEN, ALTREF = 1, 4, 7

# FIXTURES
RATE_TABLE = tuple(1000 + i for i in range(34)) + tuple(10 * k + 5 for k in range(16))


def make_config(**changes):
    base = Config(allow_high_precision=True, force_integer=False, use_temporal=False,
                  tile_cols=16, tile_col_start=0, frame_cols=64, frame_rows=32, lambda_=4096,
                  distance=(1, 2, 3, 4, -1, -2, -3), sign_bias=(False,) * 4 + (True,) * 3,
                  rate=RATE_TABLE)
    return dataclasses.replace(base, **changes)


INTRA = Record(0, False, (0, 0), (0, 0), 1, 1)


def single(reference, mv, width=1, height=1, newmv=False):
    return Record(reference, newmv, mv, (0, 0), width, height)


def make_grid(*placed):
    grid = {(r, c): INTRA for r in range(16) for c in range(16)}
    for record, y, x in placed:
        for r in range(y, y + record.height):
            for c in range(x, x + record.width):
                grid[(r, c)] = record
    return grid


def stack_of(config, block, grid, entries=None, reference=LAST):
    entries = entries or {}
    return build_stack(config, block, reference, lambda r, c: grid[(r, c)],
                       lambda r, c: entries.get((r, c), INVALID_ENTRY))


# PROJECTION
@pytest.mark.parametrize("value, offset, distance, expected", [
    (37, 1, 1, 37), (-37, 1, 1, -37), (37, 1, -1, -37), (-37, 1, -1, 37),
    (37, 1, 31, 1147), (-37, 1, 31, -1147), (37, 1, -31, -1147),
    (600, 1, 31, 16383), (-600, 1, 31, -16383), (4095, 1, -31, -16383),
    (31, 31, 1, 1), (-31, 31, 1, -1), (46, 31, 1, 1), (47, 31, 1, 2), (-47, 31, 1, -2),
    (512, 31, 1, 17), (-512, 31, 1, -17), (-512, 31, -1, 17),
    (4095, 31, 31, 4091), (-4095, 31, 31, -4091), (4095, 31, -31, -4091),
    (512, 31, 31, 512), (-512, 31, 31, -512), (-511, 31, 31, -511),
])
def test_projection_offsets_1_and_31(value, offset, distance, expected):
    assert project_component(value, offset, distance) == expected


def test_projection_rounds_negative_halves_away_from_zero():
    assert project((-1, 1), 2, 1) == (-1, 1)
    assert project((-3, 3), 2, 1) == (-2, 2)
    assert project((-5, 5), 2, -1) == (3, -3)


# PRECISION
def test_lowering_with_high_precision_off():
    config = make_config(allow_high_precision=False)
    assert lower_precision((9, -9), config) == (8, -8)
    assert lower_precision((-3, 1), config) == (-2, 0)
    assert lower_precision((8, -1), config) == (8, 0)


def test_lowering_with_integer_mvs_forced():
    config = make_config(allow_high_precision=False, force_integer=True)
    assert lower_precision((13, 12), config) == (16, 8)
    assert lower_precision((4, 5), config) == (0, 8)
    assert lower_precision((-4, -5), config) == (0, -8)
    assert lower_precision((-11, -13), config) == (-8, -16)
    assert lower_precision((9600, 3), config) == (9600, 0)


def test_no_lowering_with_high_precision_on():
    assert lower_precision((9, -3), make_config()) == (9, -3)


# MERGE AND FULL STACK
def test_merge_with_duplicates():
    grid = make_grid((single(LAST, (4, 4)), 1, 2), (single(LAST, (4, 4)), 2, 1),
                     (single(LAST, (8, 8)), 1, 1), (single(LAST, (4, 4)), 0, 2),
                     (single(LAST, (8, 8)), 2, 0))
    stack = stack_of(make_config(), Block(2, 2, 1, 1), grid)
    assert stack.mvs == [(4, 4), (8, 8)]
    assert stack.weights == [652, 8]
    assert stack.num_nearest == 1


def test_full_stack_drops_ninth_candidate_but_merges_duplicates():
    grid = make_grid((single(LAST, (2, 0)), 3, 4), (single(LAST, (4, 0)), 3, 5),
                     (single(LAST, (6, 0)), 4, 3), (single(LAST, (2, 0)), 5, 3),
                     (single(LAST, (8, 0)), 3, 6), (single(LAST, (20, 0)), 3, 3),
                     (single(LAST, (12, 0), width=2), 2, 4))
    entries = {(4, 4): Entry((10, 0), 1), (4, 5): Entry((2, 0), 1), (5, 4): Entry((12, 0), 1),
               (5, 5): Entry((14, 0), 1), (6, 3): Entry((16, 0), 1), (6, 6): Entry((18, 0), 1),
               (5, 6): Entry((10, 0), 1)}
    config = make_config(use_temporal=True)
    stack = stack_of(config, Block(4, 4, 2, 2, top_right=True), grid, entries)
    assert stack.mvs == [(2, 0), (4, 0), (6, 0), (8, 0), (12, 0), (10, 0), (14, 0), (16, 0)]
    assert stack.weights == [650, 644, 644, 644, 10, 4, 2, 2]
    assert stack.num_nearest == 4
    assert (stack.close_matches, stack.total_matches, stack.zero_context) == (2, 2, 0)


def test_wide_block_steps_by_four_units():
    grid = {}
    for i in range(8):
        grid[(7, 8 + i)] = single(LAST, (2 * i, 2))
        grid[(8 + i, 7)] = single(LAST, (2 * i, 4))
    for r in range(4, 8):
        for c in range(4, 16):
            grid.setdefault((r, c), INTRA)
    for r in range(8, 16):
        for c in range(4, 8):
            grid.setdefault((r, c), INTRA)
    stack = stack_of(make_config(tile_cols=24), Block(8, 8, 8, 8), grid)
    assert stack.mvs == [(0, 2), (4, 2), (8, 2), (12, 2), (0, 4), (4, 4), (8, 4), (12, 4)]
    assert stack.weights == [648] * 8


# SORT
def test_sort_is_stable_within_each_section():
    grid = make_grid((single(LAST, (2, 0)), 1, 2), (single(LAST, (4, 0)), 2, 1),
                     (single(LAST, (4, 0)), 1, 3), (single(LAST, (6, 0)), 1, 1),
                     (single(LAST, (10, 0)), 0, 2), (single(LAST, (10, 0)), 2, 0))
    entries = {(2, 2): Entry((20, 0), 1), (3, 1): Entry((22, 0), 1), (3, 3): Entry((20, 0), 1),
               (2, 3): Entry((24, 0), 1)}
    stack = stack_of(make_config(use_temporal=True), Block(2, 2, 1, 1, top_right=True), grid, entries)
    assert stack.mvs == [(4, 0), (2, 0), (10, 0), (20, 0), (6, 0), (22, 0), (24, 0)]
    assert stack.weights == [648, 644, 8, 4, 4, 2, 2]


# EXTRA SEARCH
def test_extra_search_compound_neighbor_gives_three_with_sign_bias():
    compound = Record(reference_code(GOLDEN, ALTREF), False, (10, 20), (6, -4), 1, 1)
    grid = make_grid((compound, 1, 2), (single(LAST, (2, 2)), 2, 1))
    block = Block(2, 2, 1, 1)
    last = stack_of(make_config(), block, grid, reference=LAST)
    assert last.mvs == [(2, 2), (10, 20), (-6, 4)]
    assert last.weights == [644, 2, 2]
    assert [last.drl_context(k) for k in range(2)] == [1, 2]
    altref = stack_of(make_config(), block, grid, reference=ALTREF)
    assert altref.mvs == [(6, -4), (-10, -20)]
    golden = stack_of(make_config(), block, grid, reference=GOLDEN)
    assert golden.mvs == [(10, 20), (-6, 4)]


def test_extra_search_stops_at_tile_edge():
    stack = stack_of(make_config(), Block(0, 0, 1, 1), make_grid())
    assert stack.mvs == []


# MODE CONTEXTS
def contexts(stack):
    return stack.close_matches, stack.new_context(), stack.ref_context()


def test_context_no_close_match():
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), make_grid())) == (0, 0, 0)
    grid = make_grid((single(LAST, (6, 0)), 1, 1))
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), grid)) == (0, 1, 1)


def test_context_one_close_match():
    grid = make_grid((single(LAST, (2, 0), newmv=True), 1, 2), (single(LAST, (6, 0)), 2, 0))
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), grid)) == (1, 2, 4)
    grid = make_grid((single(LAST, (2, 0)), 1, 2), (single(LAST, (6, 0), newmv=True), 1, 1))
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), grid)) == (1, 3, 3)


def test_context_two_close_matches():
    grid = make_grid((single(LAST, (2, 0)), 1, 2), (single(LAST, (4, 0)), 2, 1))
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), grid)) == (2, 5, 5)
    grid = make_grid((single(LAST, (2, 0)), 1, 2), (single(LAST, (4, 0), newmv=True), 2, 1))
    assert contexts(stack_of(make_config(), Block(2, 2, 1, 1), grid)) == (2, 4, 5)


def test_zero_mv_context_uses_first_sample():
    grid = make_grid()
    config = make_config(use_temporal=True)
    block = Block(2, 2, 1, 1)
    assert stack_of(config, block, grid, {(2, 2): Entry((15, -15), 1)}).zero_context == 0
    assert stack_of(config, block, grid, {(2, 2): Entry((0, -16), 1)}).zero_context == 1
    assert stack_of(config, block, grid, {}).zero_context == 1
    assert stack_of(config, block, grid, {(2, 3): Entry((0, 0), 1)}).zero_context == 1


# CLAMPING
def test_clamp_at_top_left_frame_edge():
    config = make_config(tile_col_start=16)
    block = Block(0, 0, 1, 1)
    assert clamp(config, block, (-4000, -4000)) == (-192, -1216)
    assert clamp(config, block, (4000, 4000)) == (2176, 3200)


def test_clamp_at_bottom_right_frame_edge():
    config = make_config(tile_col_start=48)
    block = Block(30, 14, 2, 2)
    assert clamp(config, block, (300, 300)) == (256, 256)
    assert clamp(config, block, (-4095, -4095)) == (-2176, -4095)


# COSTS
def two_entry_case(config):
    grid = make_grid((single(LAST, (4, 4)), 1, 2), (single(LAST, (4, 4)), 2, 1),
                     (single(LAST, (8, 8)), 1, 1), (single(LAST, (4, 4)), 0, 2),
                     (single(LAST, (8, 8)), 2, 0))
    block = Block(2, 2, 1, 1)
    return cost_list(config, block, stack_of(config, block, grid))


def test_cost_formula():
    entries = two_entry_case(make_config())
    assert entries[0] == ((4, 4), 2050)
    assert entries[1] == ((8, 8), 2051)
    assert entries[2:] == [((0, 0), COST_NONE)] * 6
    entries = two_entry_case(make_config(lambda_=3))
    assert [cost for _, cost in entries[:2]] == [2, 2]


def test_cost_saturates_below_none():
    entries = two_entry_case(make_config(lambda_=0xFFFF, rate=(4095,) * 50))
    assert [cost for _, cost in entries[:2]] == [COST_MAX, COST_MAX]
    entries = two_entry_case(make_config(lambda_=0xFFFF))
    assert [cost for _, cost in entries[:2]] == [32799, 32815]


def test_cost_none_outside_stored_range():
    config = make_config(use_temporal=True, frame_cols=256, tile_col_start=100,
                         distance=(3, 2, 3, 4, -1, -2, -3))
    entries = {(2, 2): Entry((0, 3200), 1), (3, 1): Entry((0, 1365), 1), (3, 3): Entry((0, -1365), 1)}
    stack = stack_of(config, Block(2, 2, 1, 1), make_grid(), entries)
    assert stack.mvs == [(0, 9600), (0, 4095), (0, -4095)]
    costs = cost_list(config, Block(2, 2, 1, 1), stack)
    assert costs[0] == ((0, 9600), COST_NONE)
    assert costs[1][1] != COST_NONE and costs[2][1] != COST_NONE
    entries = {(2, 2): Entry((0, 1366), 1)}
    stack = stack_of(config, Block(2, 2, 1, 1), make_grid(), entries)
    assert cost_list(config, Block(2, 2, 1, 1), stack)[0] == ((0, 4098), COST_NONE)


# DESIGN REVIEW R4
def test_r4_lowered_temporal_merges_with_above():
    grid = make_grid((single(LAST, (8, -2)), 1, 2))
    entries = {(2, 2): Entry((3, -1), 1)}
    config = make_config(use_temporal=True, allow_high_precision=False,
                         distance=(3, 2, 3, 4, -1, -2, -3))
    stack = stack_of(config, Block(2, 2, 1, 1), grid, entries)
    assert stack.mvs == [(8, -2)]
    assert stack.weights == [646]
    listed = cost_list(config, Block(2, 2, 1, 1), stack)
    assert listed[0][0] == (8, -2) and listed[1] == ((0, 0), COST_NONE)
    config = dataclasses.replace(config, allow_high_precision=True)
    assert stack_of(config, Block(2, 2, 1, 1), grid, entries).mvs == [(8, -2), (9, -3)]


# ENCODER RULES
def started_block(config):
    block = Mvref()
    for address, value in config.registers():
        block.apb_write(address, value)
    block.commit()
    block.settle()
    block.beat(encode_superblock(0, 0))
    return block


def test_unwritten_cell_raises():
    block = started_block(make_config())
    with pytest.raises(EncoderError):
        block.beat(encode_descriptor(Block(1, 1, 1, 1)))


def test_write_back_rules():
    block = started_block(make_config(allow_high_precision=False))
    with pytest.raises(EncoderError):
        block.beat(encode_writeback(single(LAST, (3, 0)), 0, 0))
    with pytest.raises(EncoderError):
        block.beat(encode_writeback(single(LAST, (0, 4096)), 0, 0))
    with pytest.raises(EncoderError):
        block.beat(encode_writeback(single(LAST, (0, 0), width=2), 0, 1))
    with pytest.raises(EncoderError):
        block.beat(encode_writeback(single(LAST, (0, 0)), 0, 8))
    block.beat(encode_writeback(single(LAST, (2, -4094)), 0, 0))


def test_superblock_order_and_distances():
    block = started_block(make_config())
    with pytest.raises(EncoderError):
        block.beat(encode_superblock(8, 0))
    block.beat(encode_superblock(0, 8))
    block.beat(encode_superblock(8, 0))
    with pytest.raises(EncoderError):
        make_config(distance=(32, 2, 3, 4, -1, -2, -3)).check()


# ENCODING
def test_beat_and_list_round_trip():
    record = Record(reference_code(1, 3), True, (-4095, 4095), (8, -8), 4, 2)
    assert reference_pair(record.ref_code) == (1, 3)
    kind, (decoded, y8, x8) = decode_beat(encode_writeback(record, 12, 40))
    assert (kind, decoded, y8, x8) == (2, record, 12, 40)
    block = Block(4088, 56, 8, 4, True)
    assert decode_beat(encode_descriptor(block)) == (1, block)
    entries = [Entry((-4095, 17), 31), Entry((0, 0), 0), Entry((5, -5), 1), Entry((4095, -4095), 16)]
    assert decode_beat(encode_load(entries)) == (3, entries)
    listed = [((-16383, 9600), COST_NONE), ((4, -4), 0)] + [((0, 0), COST_NONE)] * 6
    assert decode_list(encode_list(listed)) == listed


def test_lists_cover_every_reference():
    grid = make_grid((single(LAST, (4, 4)), 1, 2))
    lists = candidate_lists(make_config(), Block(2, 2, 1, 1), lambda r, c: grid[(r, c)],
                            lambda r, c: INVALID_ENTRY)
    assert len(lists) == 7 and all(len(entries) == 8 for entries in lists)
    assert [entries[0][0] for entries in lists] == [(4, 4)] * 4 + [(-4, -4)] * 3
    assert all(entries[2] == ((0, 0), COST_NONE) for entries in lists)


# GENERATED CASES
CASE_ROOT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
RUNS = ("workload", "trees", "edges", "backpressure", "stalls", "reset_core", "reset_apb", "commit", "review", "sb64",
        "restart")


def replay(lines):
    block = Mvref()
    lists = []
    for line in lines:
        if line.startswith("//"):
            continue
        assert len(line) == 36, line
        value = int(line, 16)
        op, argument, payload = value >> 136, value >> 128 & 0xFF, value & ((1 << 128) - 1)
        if op == 0x01:
            result = block.beat(payload)
            lists.extend(encode_list(entries) for entries in result or [])
        elif op == 0x02:
            assert block.apb_write(payload >> 32 & 0xFFF, payload & 0xFFFFFFFF) == bool(argument & 1), line
        elif op == 0x03:
            data, error = block.apb_read(payload >> 32 & 0xFFF)
            assert error == bool(argument & 1) and (data ^ payload) & (payload >> 64) & 0xFFFFFFFF == 0, line
        elif op == 0x04:
            block.commit()
        elif op == 0x05:
            block.settle()
        elif op == 0x06:
            block.reset_core()
        elif op == 0x07:
            block.reset_apb()
        elif op == 0x0C and argument == 3:
            address, data = payload >> 32 & 0xFFF, payload & 0xFFFFFFFF
            if payload >> 96 & 1:
                block.apb_write(address, data)
            else:
                read, _ = block.apb_read(address)
                assert (read ^ data) & (payload >> 64) & 0xFFFFFFFF == 0, line
        elif op == 0xFF:
            return lists
    raise AssertionError("no end op")


@pytest.mark.parametrize("run", RUNS)
def test_case_files_match_the_model(run):
    stim = (CASE_ROOT / run / "stim.hex").read_text().splitlines()
    expect = (CASE_ROOT / run / "expect.hex").read_text().splitlines()
    assert stim[0].startswith("// generated by") and expect[0].startswith("// generated by")
    wanted = [line for line in expect if not line.startswith("//")]
    assert all(len(line) == 96 for line in wanted)
    assert replay(stim) == [int(line, 16) for line in wanted]
