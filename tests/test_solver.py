import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import solver  # noqa: E402

CASES = {path.stem.removeprefix("solver_"): json.loads(path.read_text())
         for path in sorted((ROOT / "tests" / "cases").glob("solver_*.json"))}


def measure(case, lam=None):
    jacobian, residual = solver.synthesize(case)
    entries = solver.correlate(jacobian, residual)
    lam = case["lambda"] if lam is None else lam
    fixed = solver.solve(entries, lam, case["mask_threshold"], case["dither"])
    reference = solver.reference_solve(entries, lam, case["mask_threshold"], case["dither"])
    return entries, fixed, reference


def solution_bound(fixed, reference):
    """Allowed error of the scaled solution x, in Q6.18 LSB."""
    scaled = fixed["scaled"]
    largest = max(abs(reference["delta"][k]) * 2.0 ** (scaled["scale"][k] - scaled["exponent"] + 18)
                  for k in range(solver.TAPS))
    return 4 + reference["condition"] * 2.0 ** -13 * largest


def check_against_reference(case, fixed, reference):
    assert fixed["pivot_fail"] == reference["pivot_fail"]
    assert fixed["masked"] == reference["masked"]
    if fixed["pivot_fail"]:
        assert fixed["step"] == [(0, 0)] * solver.TAPS
        return
    assert not fixed["saturated"]
    scaled = fixed["scaled"]
    delta = solver.delta_from_vector(scaled, fixed["vector"])
    bound = solution_bound(fixed, reference)
    for k in range(solver.TAPS):
        weight = 2.0 ** (scaled["scale"][k] - scaled["exponent"] + 18)
        assert abs(delta[k] - reference["delta"][k]) * weight <= bound, f"tap {k}"
        step_bound = 0.5 + case["dither"] * bound / weight
        for got, want in zip(fixed["step"][k], reference["step"][k]):
            assert abs(got - want) <= step_bound, f"tap {k}"
            assert abs(got) <= solver.STEP_LIMIT


@pytest.mark.parametrize("name", [name for name in CASES if name != "saturation"])
def test_fresh_solve(name):
    _, fixed, reference = measure(CASES[name])
    check_against_reference(CASES[name], fixed, reference)


@pytest.mark.parametrize("name", list(CASES))
def test_solve_from_record(name):
    case = CASES[name]
    entries, fixed, _ = measure(case)
    retry = solver.solve_from_record(fixed["rows"], case["lambda_retry"], case["dither"])
    reference = solver.reference_solve(entries, case["lambda_retry"], case["mask_threshold"], case["dither"])
    check_against_reference(case, retry, reference)
    assert retry["rows"][:11] == fixed["rows"][:11]
    assert retry["rows"][11] >> 176 == case["lambda_retry"]


@pytest.mark.parametrize("name", ["ordinary", "damped", "dead_tap", "weak_tap", "lambda_max", "large_residual"])
def test_well_conditioned_within_one_lsb(name):
    _, fixed, reference = measure(CASES[name])
    assert reference["condition"] < 10
    for got, want in zip(fixed["step"], reference["step"]):
        assert abs(got[0] - want[0]) <= 1
        assert abs(got[1] - want[1]) <= 1


def test_dead_tap_is_masked():
    _, fixed, _ = measure(CASES["dead_tap"])
    assert fixed["masked"] == [k == 3 for k in range(solver.TAPS)]
    assert fixed["step"][3] == (0, 0)
    assert fixed["scaled"]["diagonal"][3] == 1 << solver.FRACTION
    assert fixed["scaled"]["scale"][3] == 0


def test_weak_tap_keeps_its_diagonal():
    _, fixed, _ = measure(CASES["weak_tap"])
    diagonals = [fixed["scaled"]["diagonal"][k] for k in range(solver.TAPS)]
    assert not any(fixed["masked"])
    assert all((1 << 16) <= value <= (1 << 18) for value in diagonals)
    assert max(fixed["scaled"]["scale"]) - fixed["scaled"]["scale"][5] >= 12


def test_large_residual_fits():
    entries, fixed, reference = measure(CASES["large_residual"])
    assert entries[0][0] == 1 << 19
    assert entries[36][0] == 1 << 24
    assert not fixed["saturated"]
    delta = solver.delta_from_vector(fixed["scaled"], fixed["vector"])
    assert delta[0].real == pytest.approx(reference["delta"][0].real, rel=1e-4)
    assert delta[0].real == pytest.approx(-32, rel=0.01)
    assert fixed["step"][0] == (-1016, 0)


def test_lambda_max_fits():
    _, fixed, _ = measure(CASES["lambda_max"])
    damped = [value + (0xFFFF << 6) for value in fixed["scaled"]["diagonal"]]
    assert max(damped) < 1 << 23


def test_pivot_fail():
    _, fixed, reference = measure(CASES["pivot_fail"])
    assert reference["pivot_fail"]
    assert fixed["pivot_fail"]
    assert fixed["pivots"][-1] <= 0
    assert fixed["rows"][12] >> 160 & 1 == 1
    assert fixed["step"] == [(0, 0)] * solver.TAPS


def test_saturation_is_flagged():
    _, fixed, reference = measure(CASES["saturation"])
    assert not reference["pivot_fail"]
    assert reference["condition"] > 1e5
    assert fixed["saturated"]
    assert fixed["rows"][12] >> 161 & 1 == 1


def test_record_round_trip():
    _, fixed, _ = measure(CASES["dead_tap"])
    scaled = solver.scaled_from_rows(fixed["rows"])
    for key in ("diagonal", "upper", "rhs", "scale", "exponent", "masked"):
        assert scaled[key] == fixed["scaled"][key]
    assert all(row < 1 << solver.ROW_BITS for row in fixed["rows"])
    assert fixed["rows"][13:] == [0, 0, 0]


def test_rsqrt_accuracy():
    radicands = list(range(1, 4096)) + [(1 << 23) - 1 - step * 977 for step in range(4096)]
    for radicand in radicands:
        mantissa, shift = solver.rsqrt(radicand)
        value = mantissa * 2.0 ** (shift - solver.MANTISSA_FRACTION)
        exact = (radicand / 2.0 ** solver.FRACTION) ** -0.5
        assert abs(value / exact - 1) < 2.0 ** -20
        assert 0 < mantissa < 1 << 23
        assert -3 <= shift <= 8
