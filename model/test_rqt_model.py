"""Hand-worked checks of the reference model and the vector files."""

import filecmp
import json
import os

import pytest

import gen_cases
import rqt_model
from rqt_model import (Tables, chosen_tus, decide, default_tables, dequantize,
                       forward_transform, merge, pack_levels, quantize,
                       transform_matrix, tu_cost, tu_distortion, tu_rate, z_position)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")
VECTOR_FILES = ("res.hex", "hdr.hex", "dec.hex", "lvl.hex", "tables.hex")
COST_MAX = 2 ** 48 - 1
DISTORTION_MAX = 2 ** 40 - 1
LAMBDA_MAX = 0xFFFFFF


def constant(size, value):
    return [[value] * size for _ in range(size)]


def impulse(size, value):
    block = constant(size, 0)
    block[0][0] = value
    return block


def zero_except(size, entries):
    block = constant(size, 0)
    for (v, u), value in entries.items():
        block[v][u] = value
    return block


# Transform matrix

def test_matrix_4_point():
    assert transform_matrix(4) == [
        [64, 64, 64, 64],
        [83, 36, -36, -83],
        [64, -64, -64, 64],
        [36, -83, 83, -36],
    ]


def test_matrix_8_and_32_point_rows():
    matrix = transform_matrix(8)
    assert matrix[1] == [89, 75, 50, 18, -18, -50, -75, -89]
    assert matrix[3] == [75, -18, -89, -50, 50, 89, 18, -75]
    assert matrix[7] == [18, -50, 75, -89, 89, -75, 50, -18]
    row = transform_matrix(32)[1]
    assert row[:16] == [90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4]
    assert row[16:] == [-c for c in reversed(row[:16])]


# Forward transform

def test_forward_4_constant():
    assert forward_transform(constant(4, 10)) == zero_except(4, {(0, 0): 1280})


def test_forward_4_impulse():
    assert forward_transform(impulse(4, 1)) == [
        [8, 11, 8, 5],
        [10, 14, 10, 6],
        [8, 11, 8, 5],
        [5, 6, 5, 3],
    ]


def test_forward_4_negative_impulse_rounds_down():
    assert forward_transform(impulse(4, -1)) == [
        [-8, -10, -8, -4],
        [-10, -13, -10, -6],
        [-8, -10, -8, -4],
        [-4, -6, -4, -3],
    ]


def test_forward_8_constant():
    assert forward_transform(constant(8, 10)) == zero_except(8, {(0, 0): 1280})


def test_forward_8_impulse():
    coefficients = forward_transform(impulse(8, 100))
    assert coefficients[0] == [200, 278, 259, 234, 200, 156, 113, 56]
    assert [row[0] for row in coefficients] == [200, 278, 259, 234, 200, 156, 113, 56]
    assert coefficients[1][1] == 387
    assert coefficients[3][5] == 183
    assert coefficients[7][7] == 16


def test_forward_32_extremes():
    assert forward_transform(constant(32, -256)) == zero_except(32, {(0, 0): -32768})
    assert forward_transform(constant(32, 255)) == zero_except(32, {(0, 0): 32640})


def test_forward_first_stage_clips():
    block = constant(4, 0)
    block[0] = [300, 300, 300, 300]
    coefficients = forward_transform(block)
    assert coefficients[0][0] == 8192
    assert coefficients[1][0] == 10624


# Quantize and dequantize

def test_round_trip_qp0():
    assert quantize(1280, 0, 4, 171) == 64
    assert dequantize(64, 0, 4) == 1280
    assert quantize(32767, 0, 32, 171) == 13106
    assert dequantize(13106, 0, 32) == 32765
    assert quantize(0, 0, 4, 171) == 0


def test_round_trip_qp22():
    assert quantize(1000, 22, 4, 171) == 4
    assert dequantize(4, 22, 4) == 1024
    assert quantize(-1000, 22, 4, 171) == -4
    assert dequantize(-4, 22, 4) == -1024


def test_rounding_offset_threshold():
    assert quantize(1194, 22, 4, 171) == 4
    assert quantize(1195, 22, 4, 171) == 5
    assert quantize(1195, 22, 4, 0) == 4
    assert quantize(-1195, 22, 4, 171) == -5


def test_round_trip_qp51():
    assert quantize(1280, 51, 4, 171) == 0
    assert dequantize(0, 51, 4) == 0
    assert quantize(5000, 51, 4, 171) == 1
    assert dequantize(1, 51, 4) == 7296
    assert quantize(-32768, 51, 32, 171) == -36
    assert dequantize(-36, 51, 32) == -32768


# Distortion, rate and cost

def test_cost_example():
    assert tu_cost(1600, 320, 32, 2560) == 1638400


def test_distortion_shift_by_size():
    assert [tu_cost(1, 0, size, 0) for size in (4, 8, 16, 32)] == [8, 32, 128, 512]


def test_distortion_sum():
    assert tu_distortion(constant(4, 10), constant(4, 7)) == 144


def test_distortion_saturates_at_40_bits():
    assert tu_distortion(constant(32, 32767), constant(32, -32768)) == DISTORTION_MAX


def test_cost_saturates_at_48_bits():
    assert tu_cost(DISTORTION_MAX, 0, 32, 0) == COST_MAX
    assert tu_cost(2 ** 38 - 1, 4201470, 32, LAMBDA_MAX) == 211226453860866
    assert tu_cost(2 ** 39, 4201470, 32, LAMBDA_MAX) == COST_MAX


def test_rate_all_zero():
    assert tu_rate(constant(4, 0), default_tables()) == 32
    assert tu_rate(constant(32, 0), default_tables()) == 32
    tables = default_tables()
    tables.cbf_cost = [8, 9, 10, 11]
    assert tu_rate(constant(8, 0), tables) == 9


def test_rate_group_from_largest_position():
    tables = default_tables()
    assert tu_rate(zero_except(8, {(0, 5): 1}), tables) == 1800
    assert tu_rate(zero_except(8, {(0, 5): 1, (2, 1): -20}), tables) == 2320
    assert tu_rate(zero_except(8, {(7, 0): 3}), tables) == 1944
    assert tu_rate(zero_except(32, {(31, 31): -1}), tables) == 25000


# Merge and level order

def test_merge_tie_keeps_parent():
    costs = {4: [10] * 64, 8: [40] * 16, 16: [160] * 4, 32: [640]}
    split, best = merge(costs)
    assert split == 0
    assert best[32] == [640]


def test_merge_saturates_children():
    costs = {4: [COST_MAX] * 64, 8: [COST_MAX] * 16, 16: [COST_MAX] * 4, 32: [COST_MAX]}
    split, best = merge(costs)
    assert split == 0
    assert best[32] == [COST_MAX]


def test_merge_clears_flags_under_unsplit_node():
    costs = {4: [1] * 64, 8: [100] * 16, 16: [1000] * 4, 32: [10]}
    assert merge(costs)[0] == 0
    costs[32] = [100000]
    assert merge(costs)[0] == 0x1FFFFF


def test_tie_at_root_does_not_split():
    tables = default_tables()
    tables.cbf_cost = [8, 8, 8, 32]
    decision = decide(constant(32, 0), 22, 256, tables)
    assert decision.split == 0
    assert decision.cost == 8192

    tables.cbf_cost = [8, 8, 8, 33]
    decision = decide(constant(32, 0), 22, 256, tables)
    assert decision.split == 0x000001
    assert decision.cost == 8192


def test_z_position():
    assert z_position(5, 8) == (24, 0)
    assert z_position(2, 16) == (0, 16)
    assert z_position(63, 4) == (28, 28)


def test_chosen_tree_order():
    split = 0x1 | 1 << 2 | 1 << (5 + 5)
    assert list(chosen_tus(split)) == [
        (16, 0), (8, 4), (4, 20), (4, 21), (4, 22), (4, 23), (8, 6), (8, 7),
        (16, 2), (16, 3),
    ]


def test_level_packing():
    assert pack_levels([1, -1, 2, -32768]) == 0x80000002FFFF0001


# Whole CU

@pytest.mark.parametrize("qp_raw", [51, 63])
def test_constant_cu_at_qp51(qp_raw):
    decision = decide(constant(32, 10), qp_raw, 16384, default_tables())
    assert decision.qp == 51
    assert (decision.tus[32][0].distortion, decision.tus[32][0].rate) == (135424, 24712)
    assert (decision.tus[16][3].distortion, decision.tus[16][3].rate) == (295936, 6280)
    assert (decision.tus[8][9].distortion, decision.tus[8][9].rate) == (1638400, 32)
    assert decision.tus[4][40].cost == 13631488
    assert decision.best[8][0] == 52953088
    assert decision.best[16][0] == 140771328
    assert decision.split == 0
    assert decision.cost == 474218496
    assert decision.beats[0] == 1
    assert not any(decision.beats[1:])


def test_tables_check_ranges():
    with pytest.raises(ValueError):
        Tables(round=512, level_rate=[0] * 16, cbf_cost=[0] * 4,
               last_cost=[[0] * 10 for _ in range(4)])
    with pytest.raises(ValueError):
        Tables(round=0, level_rate=[4096] + [0] * 15, cbf_cost=[0] * 4,
               last_cost=[[0] * 10 for _ in range(4)])


def test_decide_rejects_wide_inputs():
    with pytest.raises(ValueError):
        decide(constant(32, 256), 22, 0, default_tables())
    with pytest.raises(ValueError):
        decide(constant(32, 0), 64, 0, default_tables())
    with pytest.raises(ValueError):
        decide(constant(32, 0), 22, 1 << 24, default_tables())


# Vector files

def read_words(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py; do not edit"
    return [int(line, 16) for line in lines[1:]]


def test_vector_files_in_sync(tmp_path):
    gen_cases.generate(str(tmp_path))
    for name in VECTOR_FILES:
        assert filecmp.cmp(os.path.join(CASES, name), tmp_path / name, shallow=False), name


def test_vector_file_layout():
    assert len(read_words("res.hex")) == 32 * 256
    assert len(read_words("lvl.hex")) == 32 * 256
    assert len(read_words("tables.hex")) == 4 * 64

    headers = read_words("hdr.hex")
    assert headers[17] == 0x033FFFFFF
    assert (headers[19] >> 32, headers[24] >> 24 & 0x3F) == (2, 63)

    decisions = read_words("dec.hex")
    assert len(decisions) == 32
    assert all(word >> 69 == 0 for word in decisions)
    assert decisions[19] >> 48 == 0

    tables = read_words("tables.hex")
    assert tables[:3] == [0x03000000AB, 0x1000000018, 0x1100000050]
    assert tables[2 * 64 + 17:2 * 64 + 21] == [0x2000000008, 0x2100000008, 0x2200000008,
                                               0x2300000020]
    assert tables[49:64] == [0] * 15


def test_residual_packing():
    row = [-1, 2, -256, 255] + [0] * 28
    assert gen_cases.residual_beats([row])[0] == 0x7FC0005FF


def test_catalogue_trees():
    decisions = read_words("dec.hex")
    shapes = {gen_cases.tree_shape(word >> 48) for word in decisions}
    assert shapes == {"none", "root", "mixed", "full"}
    assert gen_cases.is_mixed_quadrants(decisions[25] >> 48)


def test_command_line_json(tmp_path, capsys):
    path = tmp_path / "cu19.json"
    assert rqt_model.main(["--case", "19", "--json", str(path)]) == 0
    assert "split 0x000000  cost 47072" in capsys.readouterr().out
    record = json.loads(path.read_text())
    assert (record["qp"], record["lambda"], record["table_set"]) == (22, 1471, 2)
    assert (record["split"], record["cost"]) == (0, 47072)
    assert record["beats"] == ["0" * 16] * 256
    assert record["tus"]["32"][0]["rate"] == 32
