#!/usr/bin/env python3
"""Bit-exact reference model of the rqt_lane transform-tree decision."""

import argparse
import json
import sys
from dataclasses import dataclass

SIZES = (4, 8, 16, 32)
CU_SIZE = 32
MAX_QP = 51
LAMBDA_BITS = 24
DISTORTION_BITS = 40
COST_BITS = 48
LEVEL_BITS = 16
BEATS_PER_CU = 256

COSINE_TABLE = (
    64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
    64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4,
)
QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)
POSITION_GROUP = (
    0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
    8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9,
)

# Register map
ADDRESS_ID = 0x00
ADDRESS_ROUND = 0x03
ADDRESS_LEVEL_RATE = 0x10
ADDRESS_CBF_COST = 0x20
ADDRESS_LAST_COST = (0x30, 0x40, 0x50, 0x60)
GROUP_COUNT = (4, 6, 8, 10)

RESET_ROUND = 171
RESET_LEVEL_RATE = (24, 80, 144, 192, 232, 264, 296, 328,
                    352, 376, 400, 424, 448, 472, 496, 544)
RESET_CBF_COST = 32


# Integer helpers

def log2_size(size):
    return size.bit_length() - 1


def size_index(size):
    return log2_size(size) - 2


def clip_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clip16(value):
    return clip_signed(value, 16)


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def sat48(value):
    return saturate(value, COST_BITS)


# Rate tables

@dataclass
class Tables:
    round: int
    level_rate: list
    cbf_cost: list
    last_cost: list

    def __post_init__(self):
        if not 0 <= self.round < 1 << 9:
            raise ValueError(f"ROUND {self.round} is not a 9-bit value")
        if len(self.level_rate) != 16 or len(self.cbf_cost) != 4:
            raise ValueError("LEVEL_RATE needs 16 entries and CBF_COST 4")
        if len(self.last_cost) != 4 or any(len(row) != 10 for row in self.last_cost):
            raise ValueError("LAST_COST needs 4 rows of 10 entries")
        for value in self.level_rate + self.cbf_cost + sum(self.last_cost, []):
            if not 0 <= value < 1 << 12:
                raise ValueError(f"table entry {value} is not a 12-bit value")
        for index, row in enumerate(self.last_cost):
            if any(row[GROUP_COUNT[index]:]):
                raise ValueError(f"LAST_COST[{index}] sets a group that its size lacks")


def default_tables():
    last_cost = []
    for index in range(4):
        row = [48 + 32 * group for group in range(GROUP_COUNT[index])]
        last_cost.append(row + [0] * (10 - len(row)))
    return Tables(
        round=RESET_ROUND,
        level_rate=list(RESET_LEVEL_RATE),
        cbf_cost=[RESET_CBF_COST] * 4,
        last_cost=last_cost,
    )


def register_writes(tables):
    """Return the (address, data) writes that load the tables."""
    writes = [(ADDRESS_ROUND, tables.round)]
    writes += [(ADDRESS_LEVEL_RATE + m, tables.level_rate[m]) for m in range(16)]
    writes += [(ADDRESS_CBF_COST + s, tables.cbf_cost[s]) for s in range(4)]
    for s in range(4):
        for group in range(GROUP_COUNT[s]):
            writes.append((ADDRESS_LAST_COST[s] + group, tables.last_cost[s][group]))
    return writes


# Transform

def transform_entry(k, n):
    if k == 0:
        return 64
    j = (k * (2 * n + 1)) % 128
    if j <= 32:
        return COSINE_TABLE[j]
    if j <= 64:
        return -COSINE_TABLE[64 - j]
    if j <= 96:
        return -COSINE_TABLE[j - 64]
    return COSINE_TABLE[128 - j]


_MATRICES = {}


def transform_matrix(size):
    if size not in _MATRICES:
        step = CU_SIZE // size
        _MATRICES[size] = [[transform_entry(step * k, n) for n in range(size)]
                           for k in range(size)]
    return _MATRICES[size]


def forward_transform(block):
    """Return C[v][u] of an N x N residual block r[y][x]."""
    size = len(block)
    matrix = transform_matrix(size)
    shift1 = log2_size(size) - 1
    shift2 = log2_size(size) + 6

    # Rows (horizontal)
    rows = []
    for y in range(size):
        samples = block[y]
        rows.append([clip16((sum(matrix[u][n] * samples[n] for n in range(size))
                             + (1 << (shift1 - 1))) >> shift1)
                     for u in range(size)])

    # Columns (vertical)
    coefficients = [[0] * size for _ in range(size)]
    for u in range(size):
        column = [rows[n][u] for n in range(size)]
        for v in range(size):
            total = sum(matrix[v][n] * column[n] for n in range(size))
            coefficients[v][u] = clip16((total + (1 << (shift2 - 1))) >> shift2)
    return coefficients


# Quantizer

def quantize(coefficient, qp, size, round_offset):
    log2 = log2_size(size)
    qbits = 21 + qp // 6 - log2
    magnitude = (abs(coefficient) * QUANT_SCALE[qp % 6]
                 + (round_offset << (qbits - 9))) >> qbits
    if coefficient < 0:
        magnitude = -magnitude
    return clip16(magnitude)


def dequantize(level, qp, size):
    shift = log2_size(size) + 3
    scaled = level * 16 * DEQUANT_SCALE[qp % 6] * (1 << (qp // 6))
    return clip16((scaled + (1 << (shift - 1))) >> shift)


# Distortion, rate and cost

def tu_distortion(coefficients, dequantized):
    total = 0
    for row_c, row_d in zip(coefficients, dequantized):
        for c, d in zip(row_c, row_d):
            total += (c - d) ** 2
    return saturate(total, DISTORTION_BITS)


def tu_rate(levels, tables):
    size = len(levels)
    s = size_index(size)
    last = -1
    for v in range(size):
        for u in range(size):
            if levels[v][u]:
                last = max(last, u, v)
    if last < 0:
        return tables.cbf_cost[s]

    level_bits = sum(tables.level_rate[min(abs(level), 15)]
                     for row in levels for level in row)
    return tables.cbf_cost[s] + tables.last_cost[s][POSITION_GROUP[last]] + level_bits


def tu_cost(distortion, rate, size, lambda_):
    return sat48((distortion << (2 * log2_size(size) - 1)) + lambda_ * rate)


# Transform units

@dataclass
class TransformUnit:
    size: int
    index: int
    coefficients: list
    levels: list
    dequantized: list
    distortion: int
    rate: int
    cost: int


def z_position(index, size):
    """Top-left (x, y) in the CU of TU `index` in z-order among TUs of `size`."""
    x = y = 0
    bit = 0
    while index >> (2 * bit):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
        bit += 1
    return x * size, y * size


def extract_block(residual, size, index):
    x0, y0 = z_position(index, size)
    return [residual[y0 + y][x0:x0 + size] for y in range(size)]


def evaluate_tu(block, qp, lambda_, tables, index=0):
    size = len(block)
    coefficients = forward_transform(block)
    levels = [[quantize(c, qp, size, tables.round) for c in row] for row in coefficients]
    dequantized = [[dequantize(level, qp, size) for level in row] for row in levels]
    distortion = tu_distortion(coefficients, dequantized)
    rate = tu_rate(levels, tables)
    cost = tu_cost(distortion, rate, size, lambda_)
    return TransformUnit(size, index, coefficients, levels, dequantized,
                         distortion, rate, cost)


# Merge and split flags

def merge(costs):
    """Merge TU costs, given as {size: [cost by z-index]}, bottom-up.

    Returns the 21 split flags and the best cost of every node, as
    {size: [best by z-index]} for sizes 8, 16 and 32.
    """
    split = 0
    best = {4: list(costs[4])}
    split_bits = {8: 5, 16: 1, 32: 0}
    for size in (8, 16, 32):
        child = best[size // 2]
        best[size] = []
        for node, own in enumerate(costs[size]):
            children = sat48(sum(child[4 * node:4 * node + 4]))
            if children < own:
                split |= 1 << (split_bits[size] + node)
                best[size].append(children)
            else:
                best[size].append(own)

    # Flags under a node that keeps its own TU are cleared
    if not split & 1:
        split = 0
    for q in range(4):
        if not (split >> (1 + q)) & 1:
            split &= ~(0xF << (5 + 4 * q))
    del best[4]
    return split, best


def split_flag(split, size, index):
    bit = {32: 0, 16: 1, 8: 5}[size] + index
    return (split >> bit) & 1


def chosen_tus(split):
    """Yield (size, z-index) of the TUs of the chosen tree in z-order."""
    if not split_flag(split, 32, 0):
        yield 32, 0
        return
    for q in range(4):
        if not split_flag(split, 16, q):
            yield 16, q
            continue
        for m in range(4 * q, 4 * q + 4):
            if not split_flag(split, 8, m):
                yield 8, m
                continue
            for t in range(4 * m, 4 * m + 4):
                yield 4, t


# Level beats

def pack_levels(levels):
    word = 0
    for position, level in enumerate(levels):
        word |= (level & 0xFFFF) << (LEVEL_BITS * position)
    return word


def level_beats(tus, split):
    beats = []
    for size, index in chosen_tus(split):
        levels = tus[size][index].levels
        for v in range(size):
            for j in range(size // 4):
                beats.append(pack_levels(levels[v][4 * j:4 * j + 4]))
    assert len(beats) == BEATS_PER_CU
    return beats


# Decision

@dataclass
class Decision:
    qp: int
    lambda_: int
    split: int
    cost: int
    tus: dict
    best: dict
    beats: list


def check_residual(residual):
    if len(residual) != CU_SIZE or any(len(row) != CU_SIZE for row in residual):
        raise ValueError("residual must be 32 rows of 32 samples")
    for row in residual:
        for sample in row:
            if not -256 <= sample <= 255:
                raise ValueError(f"residual sample {sample} is not 9-bit signed")


def decide(residual, qp_raw, lambda_, tables):
    """Decide the transform tree of one CU, residual[y][x]."""
    check_residual(residual)
    if not 0 <= qp_raw < 64:
        raise ValueError(f"res_qp {qp_raw} is not a 6-bit value")
    if not 0 <= lambda_ < 1 << LAMBDA_BITS:
        raise ValueError(f"res_lambda {lambda_} is not a 24-bit value")
    qp = min(qp_raw, MAX_QP)

    tus = {}
    for size in SIZES:
        count = (CU_SIZE // size) ** 2
        tus[size] = [evaluate_tu(extract_block(residual, size, index), qp, lambda_,
                                 tables, index)
                     for index in range(count)]

    costs = {size: [tu.cost for tu in tus[size]] for size in SIZES}
    split, best = merge(costs)
    return Decision(qp=qp, lambda_=lambda_, split=split, cost=best[32][0],
                    tus=tus, best=best, beats=level_beats(tus, split))


# Debug output

def decision_to_json(decision, case=None):
    tus = {}
    for size in SIZES:
        tus[str(size)] = [{
            "index": tu.index,
            "position": list(z_position(tu.index, size)),
            "coefficients": tu.coefficients,
            "levels": tu.levels,
            "dequantized": tu.dequantized,
            "distortion": tu.distortion,
            "rate": tu.rate,
            "cost": tu.cost,
        } for tu in decision.tus[size]]
    record = {
        "qp": decision.qp,
        "lambda": decision.lambda_,
        "split": decision.split,
        "cost": decision.cost,
        "best": {str(size): costs for size, costs in decision.best.items()},
        "tus": tus,
        # 64-bit beats as hexadecimal strings, since many JSON readers stop at 53 bits
        "beats": [f"{beat:016x}" for beat in decision.beats],
    }
    if case is not None:
        record = {"case": case, **record}
    return record


def print_decision(decision, out=None):
    out = out or sys.stdout
    print(f"split 0x{decision.split:06x}  cost {decision.cost} (0x{decision.cost:012x})",
          file=out)
    for size in SIZES:
        print(f"\n{size}x{size}", file=out)
        print(f"{'TU':>4} {'x':>3} {'y':>3} {'D':>14} {'R':>8} {'cost':>16} {'best':>16} flag",
              file=out)
        for tu in decision.tus[size]:
            x, y = z_position(tu.index, size)
            best = flag = ""
            if size in decision.best:
                best = decision.best[size][tu.index]
                flag = split_flag(decision.split, size, tu.index)
            print(f"{tu.index:>4} {x:>3} {y:>3} {tu.distortion:>14} {tu.rate:>8} "
                  f"{tu.cost:>16} {best:>16} {flag}", file=out)


def print_coefficients(decision, size, out=None):
    out = out or sys.stdout
    width = 7
    for tu in decision.tus[size]:
        x, y = z_position(tu.index, size)
        print(f"TU {tu.index} at x {x} y {y}", file=out)
        for row in tu.coefficients:
            print("".join(f"{c:>{width}}" for c in row), file=out)
        print(file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="rqt_lane reference model")
    parser.add_argument("--case", type=int, required=True, help="CU of the test catalogue")
    parser.add_argument("--coefficients", type=int, choices=SIZES, metavar="SIZE",
                        help="print the coefficients of every TU of this size")
    parser.add_argument("--json", metavar="FILE", help="write the whole decision as JSON")
    args = parser.parse_args(argv)

    from gen_cases import build_catalogue, table_sets

    catalogue = build_catalogue()
    if not 0 <= args.case < len(catalogue):
        parser.error(f"case must be 0 to {len(catalogue) - 1}")
    case = catalogue[args.case]
    tables = table_sets()[case.table_set]
    decision = decide(case.residual, case.qp, case.lambda_, tables)

    print(f"CU {args.case}: {case.description}")
    print(f"QP {decision.qp} (res_qp {case.qp})  lambda {case.lambda_} "
          f"(0x{case.lambda_:06x}, {case.lambda_ / 256:.3f})  table set {case.table_set}")
    if args.coefficients:
        print_coefficients(decision, args.coefficients)
    else:
        print_decision(decision)

    if args.json:
        record = decision_to_json(decision, case=args.case)
        record["res_qp"] = case.qp
        record["table_set"] = case.table_set
        with open(args.json, "w") as handle:
            json.dump(record, handle)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
