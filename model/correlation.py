import math

import numpy as np

from model.capture import BLOCK_SAMPLES, SAMPLE_BITS

TAPS = 8
BLOCKS = 1 + TAPS
UPPER_ENTRIES = [(i, j) for i in range(TAPS) for j in range(i, TAPS)]
ENTRY_COUNT = len(UPPER_ENTRIES) + TAPS
TASKS = BLOCK_SAMPLES * ENTRY_COUNT
TASKS_PER_WORD = 2 * ENTRY_COUNT
ALLOWED_LANES = (8, 10, 11, 12, 16, 20)
DIFFERENCE_BITS = SAMPLE_BITS + 1
PRODUCT_BITS = 27
ACCUMULATOR_BITS = 36
READ_SPACING = 4


def check_lanes(lanes):
    if lanes not in ALLOWED_LANES:
        raise ValueError(f"LANES={lanes} is not one of {ALLOWED_LANES}")


def entry_operands(e):
    if e < len(UPPER_ENTRIES):
        return UPPER_ENTRIES[e]
    return e - len(UPPER_ENTRIES), None


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def columns(blocks):
    baseline_i, baseline_q = (np.asarray(part, dtype=np.int64) for part in blocks[0])
    jacobian_i = np.array([np.asarray(blocks[1 + k][0], dtype=np.int64) - baseline_i for k in range(TAPS)])
    jacobian_q = np.array([np.asarray(blocks[1 + k][1], dtype=np.int64) - baseline_q for k in range(TAPS)])
    return jacobian_i, jacobian_q, baseline_i, baseline_q


def conjugate_product(a_re, a_im, b_re, b_im):
    return a_re * b_re + a_im * b_im, a_re * b_im - a_im * b_re


def operand_pair(e, jacobian_i, jacobian_q, baseline_i, baseline_q):
    first, second = entry_operands(e)
    if second is None:
        return jacobian_i[first], jacobian_q[first], baseline_i, baseline_q
    return jacobian_i[first], jacobian_q[first], jacobian_i[second], jacobian_q[second]


def correlate(blocks):
    operands = columns(blocks)
    entries = []
    for e in range(ENTRY_COUNT):
        re, im = conjugate_product(*operand_pair(e, *operands))
        entries.append((wrap(int(re.sum()), ACCUMULATOR_BITS), wrap(int(im.sum()), ACCUMULATOR_BITS)))
    return entries


def run_pass(blocks, lanes):
    check_lanes(lanes)
    operands = columns(blocks)
    lists = [part.tolist() for part in operands]
    accumulators = [[0, 0] for _ in range(ENTRY_COUNT)]

    # one task per lane and cycle, in issue order
    for cycle in range(issue_cycles(lanes)):
        touched = set()
        for lane in range(lanes):
            task = cycle * lanes + lane
            if task >= TASKS:
                break
            n, e = divmod(task, ENTRY_COUNT)
            first, second = entry_operands(e)
            a_re, a_im = lists[0][first][n], lists[1][first][n]
            if second is None:
                b_re, b_im = lists[2][n], lists[3][n]
            else:
                b_re, b_im = lists[0][second][n], lists[1][second][n]
            re, im = conjugate_product(a_re, a_im, b_re, b_im)
            assert wrap(re, PRODUCT_BITS) == re and wrap(im, PRODUCT_BITS) == im
            assert e not in touched
            touched.add(e)
            accumulators[e][0] = wrap(accumulators[e][0] + re, ACCUMULATOR_BITS)
            accumulators[e][1] = wrap(accumulators[e][1] + im, ACCUMULATOR_BITS)

    return [tuple(pair) for pair in accumulators]


def entries_to_matrices(entries):
    gram = np.zeros((TAPS, TAPS), dtype=complex)
    for e, (i, j) in enumerate(UPPER_ENTRIES):
        gram[i, j] = complex(*entries[e])
        gram[j, i] = gram[i, j].conjugate()
    rhs = np.array([complex(*entries[len(UPPER_ENTRIES) + k]) for k in range(TAPS)])
    return gram, rhs


def accumulator_bound():
    largest_difference = (1 << SAMPLE_BITS) - 1
    largest_product = 2 * largest_difference * largest_difference
    return BLOCK_SAMPLES * largest_product


def accumulator_fits(bits=ACCUMULATOR_BITS):
    return accumulator_bound() <= (1 << (bits - 1)) - 1


def task_slot(task, lanes):
    return divmod(task, lanes)


def issue_cycles(lanes):
    return -(-TASKS // lanes)


def addends_per_cycle(lanes):
    worst = 0
    for cycle in range(issue_cycles(lanes)):
        tasks = range(cycle * lanes, min((cycle + 1) * lanes, TASKS))
        counts = np.bincount([task % ENTRY_COUNT for task in tasks], minlength=ENTRY_COUNT)
        worst = max(worst, int(counts.max()))
    return worst


def entry_lanes(e, lanes):
    return sorted({(n * ENTRY_COUNT + e) % lanes for n in range(BLOCK_SAMPLES)})


def mux_inputs(lanes):
    return lanes // math.gcd(ENTRY_COUNT, lanes)


def read_cycles(lanes):
    return [word * TASKS_PER_WORD // lanes for word in range(BLOCK_SAMPLES // 2)]


def min_read_spacing(lanes):
    cycles = read_cycles(lanes)
    return min(later - earlier for earlier, later in zip(cycles, cycles[1:]))


def words_per_cycle(lanes):
    worst = 0
    for cycle in range(issue_cycles(lanes)):
        first = cycle * lanes
        last = min(first + lanes, TASKS) - 1
        worst = max(worst, last // TASKS_PER_WORD - first // TASKS_PER_WORD + 1)
    return worst
