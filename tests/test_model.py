import json
import math
from pathlib import Path

import numpy as np
import pytest

from model import capture, correlation, loop, solver
from model.plant import DelayPlant

CASES = Path(__file__).parent / "cases"


def load_case(name):
    return json.loads((CASES / f"{name}.json").read_text())


def random_block(rng):
    i = rng.integers(-2048, 2048, capture.BLOCK_SAMPLES)
    q = rng.integers(-2048, 2048, capture.BLOCK_SAMPLES)
    return i, q


def closed_loop(name, aligned=True, **overrides):
    case = load_case(name)
    settings = dict(case["config"])
    settings.update(overrides)
    plant = DelayPlant(case["plant"], aligned)
    tuner = loop.Tuner(plant, loop.Config(**settings))
    tuner.run()
    return case, plant, tuner


def details(tuner, kind):
    return [event.detail for event in tuner.events if event.kind == kind]


def reduction_db(tuner):
    energies = [detail["energy"] for detail in details(tuner, "accept")]
    return 10 * math.log10(energies[0] / max(tuner.accepted_energy, 1))


def held_taps(case):
    if "tap" not in case["expect"]:
        return {}
    tap = case["expect"]["tap"]
    return {tap: case["config"].get("tap_init", [[0, 0]] * loop.TAPS)[tap]}


def taps_off_optimum(case, plant, tuner, optimum=None):
    held = held_taps(case)
    optimum = plant.optimum(held) if optimum is None else optimum
    tolerance = plant.tap_tolerance(tuner.atten, details(tuner, "solve")[-1]["lam"], held)
    error = np.abs(tuner.tap_word - optimum).max(axis=1)
    return [k for k in range(loop.TAPS) if error[k] > tolerance[k]]


def assert_at_optimum(case, plant, tuner):
    assert np.allclose(plant.optimum(held_taps(case)), case["expect"]["optimum"], atol=1e-3)

    # the tolerance holds only for a settled loop and a well conditioned matrix
    assert details(tuner, "solve")[-1]["step"] == [[0, 0]] * loop.TAPS
    for record in filter(None, tuner.history):
        reference = solver.reference_solve(record["entries"], record["lambda"], tuner.config.mask_threshold,
                                           tuner.config.dither)
        assert reference["condition"] < 10

    assert taps_off_optimum(case, plant, tuner) == []


# capture

def test_packing_vectors():
    case = load_case("capture_packing")
    words = np.zeros(capture.BLOCK_SAMPLES, dtype=np.int64)
    for n, (i, q) in enumerate(case["samples"]):
        words[n] = capture.join_samples(i, q)
    memory = capture.pack_block(words)

    for address, expected in enumerate(case["memory"]):
        assert memory[address] == int(expected, 16), f"word {address}"
    assert all(word == 0 for word in memory[len(case["memory"]):])
    assert np.array_equal(capture.unpack_block(memory), words)


def test_half_word_writes():
    assert capture.sample_write(0, 0xABCDEF) == (0, 0xABCDEF, 0xFFFFFF)
    assert capture.sample_write(1, 0xABCDEF) == (0, 0xABCDEF << 24, 0xFFFFFF << 24)
    assert capture.sample_write(511, 0x123456) == (255, 0x123456 << 24, 0xFFFFFF << 24)


def test_packing_random_block():
    i, q = random_block(np.random.default_rng(3))
    words = capture.join_samples(i, q)
    memory = capture.pack_block(words)

    for n in range(capture.BLOCK_SAMPLES):
        half = memory[n // 2] >> (24 * (n % 2)) & 0xFFFFFF
        assert capture.to_signed(half >> 12, 12) == i[n]
        assert capture.to_signed(half, 12) == q[n]
    back_i, back_q = capture.split_words(capture.unpack_block(memory))
    assert np.array_equal(back_i, i) and np.array_equal(back_q, q)


def test_energy_width_and_clip():
    i, q = random_block(np.random.default_rng(4))
    block = capture.block_from_words(capture.join_samples(i, q))
    assert block.energy == int(np.sum(i.astype(np.int64) ** 2 + q.astype(np.int64) ** 2))

    full = np.full(capture.BLOCK_SAMPLES, -2048)
    worst = capture.block_energy(full, full)
    assert worst == 1 << 32
    assert worst.bit_length() == capture.ENERGY_BITS

    for value in (-2048, 2047):
        for part in (0, 1):
            pair = [np.zeros(capture.BLOCK_SAMPLES, dtype=np.int64) for _ in range(2)]
            pair[part][300] = value
            assert capture.block_clip(*pair)
    near = np.full(capture.BLOCK_SAMPLES, 2046)
    assert not capture.block_clip(near, -near + 1)


def ramp_stream(gaps=()):
    def samples(start, length):
        cycles = start + np.arange(length)
        valid = ~np.isin(cycles, list(gaps))
        return valid, capture.join_samples(cycles % 2000 - 1000, -(cycles % 1500) + 700)
    return samples


def test_capture_starts_at_period():
    assert capture.capture_block(ramp_stream(), 1234, 1000).start == 2000
    assert capture.capture_block(ramp_stream(), 3000, 1000).start == 3000
    result = capture.capture_block(ramp_stream(), 1, 512)
    assert result.start == 512
    assert result.i[0] == 512 % 2000 - 1000


def test_capture_restarts_on_gap():
    result = capture.capture_block(ramp_stream(gaps=[2100, 3511]), 1500, 1000)
    assert (result.start, result.attempts) == (4000, 3)
    assert np.array_equal(result.i, (4000 + np.arange(512)) % 2000 - 1000)

    outside = capture.capture_block(ramp_stream(gaps=[2512, 2999]), 1500, 1000)
    assert (outside.start, outside.attempts) == (2000, 1)

    with pytest.raises(capture.CaptureTimeout):
        capture.capture_block(lambda start, length: (np.zeros(length, bool), np.zeros(length)), 0, 600, 5)


# correlation

def test_entry_order():
    assert correlation.ENTRY_COUNT == 44
    assert correlation.entry_operands(0) == (0, 0)
    assert correlation.entry_operands(1) == (0, 1)
    assert correlation.entry_operands(7) == (0, 7)
    assert correlation.entry_operands(8) == (1, 1)
    assert correlation.entry_operands(35) == (7, 7)
    assert [correlation.entry_operands(e) for e in range(36, 44)] == [(k, None) for k in range(8)]


def test_correlation_matches_numpy():
    rng = np.random.default_rng(5)
    blocks = [random_block(rng) for _ in range(correlation.BLOCKS)]
    entries = correlation.correlate(blocks)

    baseline = blocks[0][0] + 1j * blocks[0][1]
    jacobian = np.array([block[0] + 1j * block[1] for block in blocks[1:]]).T - baseline[:, None]
    gram = jacobian.conj().T @ jacobian
    rhs = jacobian.conj().T @ baseline
    for e, (i, j) in enumerate(correlation.UPPER_ENTRIES):
        assert entries[e] == (int(gram[i, j].real), int(gram[i, j].imag))
    for k in range(8):
        assert entries[36 + k] == (int(rhs[k].real), int(rhs[k].imag))
    assert all(entries[e][1] == 0 for e, (i, j) in enumerate(correlation.UPPER_ENTRIES) if i == j)


@pytest.mark.parametrize("lanes", correlation.ALLOWED_LANES)
def test_lane_schedule_matches(lanes):
    rng = np.random.default_rng(lanes)
    blocks = [random_block(rng) for _ in range(correlation.BLOCKS)]
    assert correlation.run_pass(blocks, lanes) == correlation.correlate(blocks)


def test_accumulator_headroom():
    low = np.full(capture.BLOCK_SAMPLES, -2048)
    high = np.full(capture.BLOCK_SAMPLES, 2047)
    blocks = [(low, low)] + [(high, high)] * 8
    entries = correlation.run_pass(blocks, 16)

    bound = correlation.accumulator_bound()
    assert bound == 512 * 2 * 4095 ** 2
    assert all(entries[e] == (bound, 0) for e in range(36))
    assert correlation.accumulator_fits(36)
    assert correlation.accumulator_fits(35)
    assert not correlation.accumulator_fits(34)


@pytest.mark.parametrize("lanes,inputs", [(8, 2), (10, 5), (11, 1), (12, 3), (16, 4), (20, 5)])
def test_schedule_facts(lanes, inputs):
    assert correlation.issue_cycles(lanes) == math.ceil(22528 / lanes)
    assert correlation.task_slot(44 * 100 + 7, lanes) == divmod(4407, lanes)
    assert correlation.addends_per_cycle(lanes) == 1
    assert correlation.min_read_spacing(lanes) >= correlation.READ_SPACING
    assert correlation.words_per_cycle(lanes) == (1 if 88 % lanes == 0 else 2)
    assert correlation.mux_inputs(lanes) == inputs
    assert all(len(correlation.entry_lanes(e, lanes)) == inputs for e in range(44))


def test_pass_length_at_sixteen_lanes():
    assert correlation.issue_cycles(16) == 1408


def test_other_lanes_rejected():
    for lanes in range(8, 21):
        if lanes in correlation.ALLOWED_LANES:
            correlation.check_lanes(lanes)
            continue
        with pytest.raises(ValueError):
            correlation.check_lanes(lanes)
        assert correlation.mux_inputs(lanes) > 5
    assert correlation.mux_inputs(17) == 17


# loop pieces

def test_lambda_rules():
    config = loop.Config()
    sequence = [config.lambda_init]
    for _ in range(4):
        sequence.append(loop.raise_lambda(sequence[-1], config))
    assert sequence == [0x100, 0x400, 0x1000, 0x4000, 0x4000]
    assert loop.raise_lambda(0, config) == config.lambda_min
    assert loop.lower_lambda(0x100, config) == 0x80
    assert loop.lower_lambda(0x18, config) == config.lambda_min


def test_slew_moves():
    current = np.zeros((8, 2), dtype=np.int64)
    target = current.copy()
    target[2] = [40, -17]
    target[7] = [-511, 511]
    moves = loop.slew_moves(current, target, 16)

    assert len(moves) == math.ceil(511 / 16)
    previous = current
    for word in moves:
        assert np.abs(word - previous).max() <= 16
        previous = word
    assert np.array_equal(moves[-1], target)
    assert moves[2][2].tolist() == [40, -17]


def test_port_word_packing():
    taps = np.zeros((8, 2), dtype=np.int64)
    taps[3] = [-1, 5]
    word = loop.pack_tap_word(taps)
    assert word == (0x3FF << 60) | (5 << 70)
    assert np.array_equal(loop.unpack_tap_word(word), taps)

    step = np.zeros((8, 2), dtype=np.int64)
    step[7] = [-1023, 1023]
    assert np.array_equal(loop.unpack_step(loop.pack_step(step)), step)
    assert loop.pack_step(step) >> 154 == (1023 << 11) | 0x401


# closed loop

def test_converges():
    case, plant, tuner = closed_loop("loop_converge")
    expect = case["expect"]
    assert tuner.stop_reason == expect["stop_reason"]
    assert tuner.iteration == case["config"]["iteration_limit"]
    assert reduction_db(tuner) >= expect["reduction_db"]
    assert tuner.masked == 0
    assert details(tuner, "solve")[0]["from_record"] is False
    assert all(block.attempts == 1 for block in plant.captures)
    assert_at_optimum(case, plant, tuner)


@pytest.mark.parametrize("name", ["loop_dead_tap", "loop_weak_tap_2e10", "loop_weak_tap_2e12"])
def test_dead_or_weak_tap(name):
    case, plant, tuner = closed_loop(name)
    expect = case["expect"]
    tap = expect["tap"]
    start = case["config"].get("tap_init", [[0, 0]] * 8)[tap]

    assert tuner.stop_reason == expect["stop_reason"]
    assert reduction_db(tuner) >= expect["reduction_db"]
    assert all(not detail["pivot_fail"] for detail in details(tuner, "solve"))
    assert all(detail["masked"] == 1 << tap for detail in details(tuner, "solve"))
    assert all(detail["step"][tap] == [0, 0] for detail in details(tuner, "solve"))
    assert tuner.accepted[tap].tolist() == start
    assert_at_optimum(case, plant, tuner)


def test_lambda_reaches_maximum():
    case, plant, tuner = closed_loop("loop_lambda_max")
    config = tuner.config
    solves = details(tuner, "solve")

    assert [detail["lam"] for detail in solves] == case["expect"]["lambdas"]
    assert [detail["from_record"] for detail in solves] == [False] + [True] * config.retry_limit
    assert all(detail["slot"] == 0 for detail in solves)
    assert len(details(tuner, "reject")) == config.retry_limit + 1
    assert not any(detail["clip"] for detail in details(tuner, "reject"))
    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert tuner.lam == config.lambda_max
    assert tuner.records == 1
    assert np.array_equal(tuner.tap_word, tuner.accepted)
    assert tuner.accepted.tolist() == config.tap_init


def test_clip_at_retune_rolls_back():
    case, plant, tuner = closed_loop("loop_clip_retune")
    config = tuner.config
    kinds = tuner.kinds()

    # the first retune clips and is judged as a rejected step
    first_retune = kinds.index("retune")
    first_reject = kinds.index("reject")
    baseline = tuner.events[first_reject - 1]
    assert baseline.kind == "capture" and baseline.detail["block"] == 0
    assert baseline.detail["clip"] and tuner.events[first_reject].detail["clip"]
    assert first_retune < first_reject

    # the attenuator holds and the accepted record is solved again with a larger lambda
    assert "atten" not in kinds
    assert all(detail["atten"] == config.atten_init for detail in details(tuner, "capture"))
    resolve = tuner.events[first_reject + 1]
    assert resolve.kind == "solve" and resolve.detail["from_record"]
    assert (resolve.detail["slot"], resolve.detail["lam"]) == (0, 0x400)
    retune = tuner.events[first_reject + 2]
    expected = loop.saturate_taps(np.array(config.tap_init) + np.array(resolve.detail["step"]))
    assert retune.kind == "retune" and retune.detail["taps"] == expected.tolist()

    # no new measurement until it stops on the accepted taps
    assert [detail["block"] for detail in details(tuner, "capture")].count(1) == 1
    assert [detail["lam"] for detail in details(tuner, "solve")] == case["expect"]["lambdas"]
    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert tuner.records == 1
    assert tuner.accepted.tolist() == config.tap_init
    assert np.array_equal(tuner.tap_word, tuner.accepted)


def test_clip_at_retune_recovers():
    case, plant, tuner = closed_loop("loop_clip_retune_recover")
    kinds = tuner.kinds()
    first_reject = kinds.index("reject")

    assert tuner.events[first_reject].detail["clip"]
    assert tuner.events[first_reject + 1].detail["from_record"]
    assert "atten" not in kinds
    assert kinds[first_reject + 2:first_reject + 6] == ["retune", "settle", "capture", "accept"]
    assert details(tuner, "accept")[1]["lam"] == 0x200
    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert reduction_db(tuner) >= case["expect"]["reduction_db"]
    assert_at_optimum(case, plant, tuner)


def test_clip_at_start():
    case, plant, tuner = closed_loop("loop_clip_start")
    kinds = tuner.kinds()
    first_accept = kinds.index("accept")

    assert [detail["step"] for detail in details(tuner, "atten")] == [1, 2]
    assert "solve" not in kinds[:first_accept] and "retune" not in kinds[:first_accept]
    assert "reject" not in kinds[:first_accept]
    assert [detail["clip"] for detail in details(tuner, "capture")][:3] == [True, True, False]
    assert details(tuner, "accept")[0]["atten"] == case["expect"]["atten"]
    assert tuner.history[0]["atten"] == case["expect"]["atten"]
    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert reduction_db(tuner) >= case["expect"]["reduction_db"]
    assert_at_optimum(case, plant, tuner)


def test_clip_at_last_attenuator_step():
    case, plant, tuner = closed_loop("loop_clip_saturate")
    assert [detail["step"] for detail in details(tuner, "atten")] == list(range(1, 8))
    assert len(details(tuner, "capture")) == 8
    assert tuner.atten == case["expect"]["atten"]
    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert tuner.records == 0 and tuner.iteration == 0
    assert not tuner.tap_loads


def test_blocks_need_a_repeating_phase():
    case, aligned_plant, aligned = closed_loop("loop_phase")
    _, free_plant, free = closed_loop("loop_phase", aligned=False)

    assert {block.start % aligned_plant.period for block in aligned_plant.captures} == {0}
    assert len({block.start % free_plant.period for block in free_plant.captures}) > 1

    # the first Jacobian against the one the plant implies
    def diagonal_error(tuner, plant):
        first = plant.captures[0]
        power = np.array([np.sum(np.abs(plant.delayed(first.start, 512, delay)) ** 2) for delay in plant.delays])
        expected = power * np.abs(plant.gains * tuner.config.dither) ** 2
        measured = np.array([tuner.history[0]["entries"][e][0] for e, (i, j) in enumerate(correlation.UPPER_ENTRIES) if i == j])
        return np.abs(measured / expected - 1).max()

    assert diagonal_error(aligned, aligned_plant) < 0.05
    assert diagonal_error(free, free_plant) > 1
    assert reduction_db(aligned) >= case["expect"]["reduction_db"]
    assert reduction_db(free) < case["expect"]["free_running_db"]
    assert_at_optimum(case, aligned_plant, aligned)


def test_adc_gaps_do_not_change_the_result():
    case, gap_plant, gapped = closed_loop("loop_gaps")
    _, plain_plant, plain = closed_loop("loop_converge")

    assert any(block.attempts > 1 for block in gap_plant.captures)
    assert [event.detail for event in gapped.events] == [event.detail for event in plain.events]
    assert reduction_db(gapped) >= case["expect"]["reduction_db"]
    assert_at_optimum(case, gap_plant, gapped)


def test_history_slots_wrap():
    case, plant, tuner = closed_loop("loop_converge", iteration_limit=80)
    assert tuner.records > loop.HISTORY_SLOTS
    assert tuner.accepted_slot == (tuner.records - 1) % loop.HISTORY_SLOTS
    assert [detail["slot"] for detail in details(tuner, "solve") if not detail["from_record"]] == \
        [count % loop.HISTORY_SLOTS for count in range(tuner.records)]
    newest = tuner.history[tuner.accepted_slot]
    assert newest["count"] == tuner.records - 1
    assert newest["taps"].tolist() == tuner.accepted.tolist()
    assert_at_optimum(case, plant, tuner)


def test_each_tap_has_its_own_delay():
    case = load_case("loop_converge")
    swapped = dict(case["plant"], delays=[1, 0, 2, 3, 4, 5, 6, 7])
    plant = DelayPlant(swapped)
    tuner = loop.Tuner(plant, loop.Config(**case["config"])).run()

    assert taps_off_optimum(case, plant, tuner) == []
    assert taps_off_optimum(case, plant, tuner, np.array(case["expect"]["optimum"])) == [0, 1]


def test_stuck_tap_misses_the_optimum():
    class StuckSolver(loop.FixedPointSolver):
        def solution(self, result):
            solution = super().solution(result)
            solution.step[2] = 0
            return solution

    case = load_case("loop_converge")
    plant = DelayPlant(case["plant"])
    tuner = loop.Tuner(plant, loop.Config(**case["config"]), StuckSolver()).run()
    assert taps_off_optimum(case, plant, tuner) == [2]


def dither_offsets(tuner):
    offsets = []
    base = None
    for event, after in zip(tuner.events, tuner.events[1:]):
        if event.kind != "settle" or after.kind != "capture":
            continue
        block = after.detail["block"]
        if block == 0:
            base = np.array(event.detail["taps"])
            continue
        taps = np.array(event.detail["taps"])
        moved = np.argwhere(taps != base)
        assert moved.tolist() == [[block - 1, 0]]
        offsets.append((block - 1, int(base[block - 1, 0]), int(taps[block - 1, 0] - base[block - 1, 0])))
    return offsets


def test_dither_turns_down_at_the_range_end():
    case, plant, tuner = closed_loop("loop_range_end")
    dither = tuner.config.dither
    offsets = dither_offsets(tuner)

    assert offsets
    for tap, word, offset in offsets:
        assert offset == (-dither if word + dither > loop.TAP_LIMIT else dither)
    directions = {tap: {offset for t, _, offset in offsets if t == tap} for tap in range(loop.TAPS)}
    assert directions[1] == {-dither}
    assert directions[4] == {-dither, dither}
    assert directions[6] == {dither}

    assert tuner.stop_reason == case["expect"]["stop_reason"]
    assert reduction_db(tuner) >= case["expect"]["reduction_db"]
    assert_at_optimum(case, plant, tuner)


def test_retune_turns_and_saturates_steps():
    class FixedStep:
        def solve(self, entries, lam, config, taps, atten, energy, iteration):
            return loop.Solution(np.full((8, 2), -5, dtype=np.int64))

    def quiet_plant(taps, atten):
        return np.zeros(capture.BLOCK_SAMPLES, dtype=np.int64)

    start = [[0, 0]] * loop.TAPS
    start[1] = [500, 0]
    start[6] = [-510, -508]
    tuner = loop.Tuner(quiet_plant, loop.Config(tap_init=start), FixedStep()).run(single=True)
    retune = details(tuner, "retune")[0]["taps"]

    assert retune[0] == [-5, -5]
    assert retune[1] == [505, 5]
    assert retune[6] == [-512, -512]
    assert tuner.tap_word.tolist() == retune


def test_pivot_fail_stops_on_accepted_taps():
    class FailingSolver:
        def solve(self, entries, lam, config, taps, atten, energy, iteration):
            return loop.Solution(np.zeros((8, 2), dtype=np.int64), True, 0, None)

    case = load_case("loop_converge")
    plant = DelayPlant(case["plant"])
    config = loop.Config(iteration_limit=8, tap_init=[[10, -10]] * 8)
    tuner = loop.Tuner(plant, config, FailingSolver()).run()
    assert tuner.stop_reason == loop.STOP_PIVOT
    assert tuner.iteration == 0
    assert tuner.tap_word.tolist() == config.tap_init


class ResolveFailingSolver(loop.FixedPointSolver):
    def resolve(self, record, lam, config):
        solution = super().resolve(record, lam, config)
        return loop.Solution(solution.step, True, solution.masked, solution.record)


@pytest.mark.parametrize("stop", [False, True])
def test_pivot_fail_in_a_resolve_parks_under_a_stop(stop):
    case = load_case("loop_lambda_max")
    config = loop.Config(**case["config"])
    full = loop.Tuner(DelayPlant(case["plant"]), config, ResolveFailingSolver()).run()
    solves = full.kinds().count("solve")
    assert full.kinds()[-4:] == ["reject", "solve", "settle", "stop"] and full.events[-3].detail["from_record"]

    # a STOP during the failing re-solve still parks the taps at W_acc and settles them
    tuner = loop.Tuner(DelayPlant(case["plant"]), config, ResolveFailingSolver())
    tuner.run(stop_after_solves=solves if stop else None)
    assert tuner.events == full.events
    assert tuner.stop_reason == loop.STOP_PIVOT
    assert tuner.kinds()[-3:] == ["solve", "settle", "stop"]
    assert tuner.tap_word.tolist() == tuner.accepted.tolist()
    assert tuner.div4_cycles == full.div4_cycles


def test_stop_during_a_solve_applies_no_step():
    case = load_case("loop_converge")
    tuner = loop.Tuner(DelayPlant(case["plant"]), loop.Config()).run(stop_after_solves=1)

    assert tuner.stop_reason == loop.STOP_COMMAND
    assert tuner.kinds()[-2:] == ["solve", "stop"]
    assert "retune" not in tuner.kinds() and tuner.iteration == 0
    assert tuner.tap_word.tolist() == tuner.accepted.tolist()


def test_stop_command_holds_taps():
    case = load_case("loop_converge")
    plant = DelayPlant(case["plant"])
    tuner = loop.Tuner(plant, loop.Config()).run(stop_after_blocks=12)
    held = tuner.accepted.copy()
    held[1, 0] += tuner.config.dither

    assert tuner.stop_reason == loop.STOP_COMMAND
    assert tuner.blocks == 12 and tuner.iteration == 1
    assert tuner.kinds()[-2:] == ["capture", "stop"]
    assert np.array_equal(tuner.tap_word, held)


def clipping_dither(atten_init=0):
    case = load_case("loop_converge")
    plant = DelayPlant(dict(case["plant"], burst={"blocks": [3], "leakage": 1000.0}))
    return loop.Tuner(plant, loop.Config(atten_init=atten_init))


def test_stop_during_a_clipped_dithered_block():
    tuner = clipping_dither()
    tuner.run(stop_after_blocks=4)
    held = tuner.accepted.copy()
    held[2, 0] += tuner.config.dither

    # the clip is still judged, so the attenuator rises and the point is cleared
    assert tuner.kinds()[-3:] == ["capture", "atten", "stop"]
    assert tuner.events[-3].detail["block"] == 3 and tuner.events[-3].detail["clip"]
    assert (tuner.atten, tuner.accepted_valid) == (1, False)
    assert tuner.stop_reason == loop.STOP_COMMAND
    assert np.array_equal(tuner.tap_word, held)


@pytest.mark.parametrize("stop", [False, True])
def test_clipped_dithered_block_at_last_attenuator_step(stop):
    tuner = clipping_dither(atten_init=loop.ATTEN_MAX)
    tuner.run(stop_after_blocks=4 if stop else None)
    dithered = tuner.accepted.copy()
    dithered[2, 0] += tuner.config.dither

    # without a STOP the taps return to W with no settle, under a STOP they stay dithered
    assert tuner.kinds()[-2:] == ["capture", "stop"]
    assert tuner.events[-2].detail["block"] == 3 and tuner.events[-2].detail["clip"]
    assert tuner.stop_reason == loop.STOP_CLIP
    assert tuner.atten == loop.ATTEN_MAX
    assert np.array_equal(tuner.tap_word, dithered if stop else tuner.accepted)


def test_single_iteration():
    case = load_case("loop_converge")
    plant = DelayPlant(case["plant"])
    tuner = loop.Tuner(plant, loop.Config()).run(single=True)
    assert tuner.stop_reason == loop.STOP_LIMIT
    assert (tuner.iteration, tuner.records, tuner.blocks) == (1, 1, 9)
    assert tuner.tap_word.tolist() == tuner.events[-3].detail["taps"]
    assert tuner.kinds()[-2:] == ["settle", "stop"]


# interrupts

def raised(tuner, bit):
    return [event for event in tuner.events if event.irq & bit]


def judged_baseline(tuner, event):
    index = tuner.events.index(event)
    baseline = tuner.events[index - 1]
    assert baseline.kind == "capture" and baseline.detail["block"] == 0
    return baseline.detail


def test_rejected_on_clipped_retune():
    case, plant, tuner = closed_loop("loop_clip_retune_recover")
    rejected = raised(tuner, loop.IRQ_REJECTED)

    assert [event.kind for event in rejected] == ["reject"]
    assert rejected[0].irq == loop.IRQ_REJECTED
    assert judged_baseline(tuner, rejected[0])["clip"]
    assert tuner.kinds()[:tuner.events.index(rejected[0])].count("retune") == 1
    assert tuner.stop_reason == loop.STOP_LIMIT
    assert tuner.irq_status() == loop.IRQ_STOPPED | loop.IRQ_ITERATION | loop.IRQ_REJECTED


def test_rejected_on_higher_energy():
    case, plant, tuner = closed_loop("loop_lambda_max")
    rejected = raised(tuner, loop.IRQ_REJECTED)
    first = details(tuner, "accept")[0]

    assert len(rejected) == len(details(tuner, "reject")) == tuner.config.retry_limit + 1
    assert all(event.kind == "reject" for event in rejected)
    for event in rejected:
        baseline = judged_baseline(tuner, event)
        assert not baseline["clip"]
        assert baseline["atten"] == first["atten"]
        assert baseline["energy"] > first["energy"]


@pytest.mark.parametrize("name", ["loop_clip_retune", "loop_lambda_max"])
def test_rejected_with_retry_stop(name):
    case, plant, tuner = closed_loop(name)
    interrupts = tuner.interrupts()

    assert tuner.stop_reason == loop.STOP_RETRIES
    assert interrupts[-2:] == [("reject", loop.IRQ_REJECTED), ("stop", loop.IRQ_STOPPED)]
    assert tuner.kinds()[-3:] == ["reject", "settle", "stop"]
    assert interrupts.count(("reject", loop.IRQ_REJECTED)) == tuner.config.retry_limit + 1
    assert len(raised(tuner, loop.IRQ_REJECTED)) == len(details(tuner, "reject"))


@pytest.mark.parametrize("name", ["loop_converge", "loop_clip_start", "loop_clip_saturate"])
def test_no_rejected_without_rejection(name):
    case, plant, tuner = closed_loop(name)

    # abandoned clips are no rejection
    assert "reject" not in tuner.kinds()
    assert raised(tuner, loop.IRQ_REJECTED) == []
    assert len(raised(tuner, loop.IRQ_ITERATION)) == tuner.iteration
    assert raised(tuner, loop.IRQ_STOPPED) == [tuner.events[-1]]
    assert tuner.irq_status() == loop.IRQ_STOPPED | (loop.IRQ_ITERATION if tuner.iteration else 0)


def test_stop_during_a_judged_baseline():
    case = load_case("loop_lambda_max")
    full = loop.Tuner(DelayPlant(case["plant"]), loop.Config(**case["config"])).run()
    first = full.kinds().index("reject")
    blocks = full.kinds()[:first].count("capture")
    resolve = full.events[first + 1]
    assert full.kinds()[first - 2:first] == ["settle", "capture"] and resolve.kind == "solve"

    # stop during that baseline
    stopped = loop.Tuner(DelayPlant(case["plant"]), loop.Config(**case["config"])).run(stop_after_blocks=blocks)
    assert stopped.events[:first + 1] == full.events[:first + 1]
    assert stopped.kinds()[-3:] == ["capture", "reject", "stop"]
    assert (stopped.lam, stopped.retries) == (resolve.detail["lam"], 1)
    assert raised(stopped, loop.IRQ_REJECTED) == [stopped.events[-2]]
    assert stopped.stop_reason == loop.STOP_COMMAND
    assert stopped.irq_status() == loop.IRQ_STOPPED | loop.IRQ_ITERATION | loop.IRQ_REJECTED

    # no re-solve and no tap move after the rejection
    assert stopped.tap_word.tolist() == full.events[first - 2].detail["taps"]


@pytest.mark.parametrize("name", ["loop_lambda_max", "loop_clip_retune", "loop_clip_saturate"])
def test_stop_reason_of_a_judgement_under_a_stop(name):
    case = load_case(name)
    full = loop.Tuner(DelayPlant(case["plant"]), loop.Config(**case["config"])).run()
    last = len(full.kinds()) - 1 - full.kinds()[::-1].index("capture")
    judged = full.events[last - 1]
    assert judged.kind == "settle"

    # the judgement of the last block passes a limit, and that cause wins over the STOP
    stopped = loop.Tuner(DelayPlant(case["plant"]), loop.Config(**case["config"])).run(stop_after_blocks=full.blocks)
    assert stopped.stop_reason == full.stop_reason == case["expect"]["stop_reason"]
    assert stopped.stop_reason != loop.STOP_COMMAND
    assert stopped.events[:last + 1] == full.events[:last + 1]
    assert "settle" not in stopped.kinds()[last:]
    assert stopped.tap_word.tolist() == judged.detail["taps"]
    assert (stopped.lam, stopped.retries, stopped.atten) == (full.lam, full.retries, full.atten)
    assert stopped.irq_status() == full.irq_status()
