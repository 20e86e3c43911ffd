import json
from pathlib import Path

import numpy as np

from model import loop
from model import plant as plant_model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SIGNAL = {"seed": 11, "period": 1000, "rms": 0.35}
GAINS = [[0.474, -1.555], [-1.859, 0.38], [-0.581, 1.678], [-0.218, 1.206],
         [-0.04, 1.3], [-1.763, 0.634], [-1.005, -0.029], [-1.719, -0.601]]
TAP_WORDS = [[4, 199], [123, 117], [80, 49], [-64, 196], [-14, -114], [138, -136], [143, 45], [-154, -183]]
FRACTION_SEED = 7

# a path at delay 8, which no tap reaches, so that the optimum is a projection and not -h/g
ECHO = [3.0, 2.0]

CASE_TABLE = {
    "converge": {
        "config": {"iteration_limit": 8},
        "expect": {"reduction_db": 40, "stop_reason": 1},
    },
    "dead_tap": {
        "held": {"tap": 5, "gain": 0.0},
        "config": {"iteration_limit": 8, "tap_init": [[0, 0]] * 5 + [[40, -40]] + [[0, 0]] * 2},
        "expect": {"reduction_db": 40, "stop_reason": 1, "tap": 5},
    },
    "weak_tap_2e10": {
        "held": {"tap": 3, "gain": 2.0 ** -10},
        "config": {"iteration_limit": 8, "dither": 128},
        "expect": {"reduction_db": 40, "stop_reason": 1, "tap": 3},
    },
    "weak_tap_2e12": {
        "held": {"tap": 3, "gain": 2.0 ** -12},
        "config": {"iteration_limit": 8, "dither": 128},
        "expect": {"reduction_db": 40, "stop_reason": 1, "tap": 3},
    },
    "lambda_max": {
        "plant": {"change": {"after_blocks": 9, "gain": -1.0}},
        "config": {"iteration_limit": 20},
        "expect": {"stop_reason": 2, "lambdas": [256, 1024, 4096, 16384, 16384]},
    },
    "clip_retune": {
        "leakage_scale": 1.6,
        "plant": {"change": {"after_blocks": 9, "gain": 32.0}},
        "config": {"iteration_limit": 20},
        "expect": {"stop_reason": 2, "lambdas": [256, 1024, 4096, 16384, 16384]},
    },
    "clip_retune_recover": {
        "leakage_scale": 1.6,
        "plant": {"burst": {"blocks": [9], "leakage": 5.0}},
        "config": {"iteration_limit": 6},
        "expect": {"stop_reason": 1, "reduction_db": 40},
    },
    "clip_start": {
        "gain_scale": 4.5,
        "leakage_scale": 9.0,
        "config": {"iteration_limit": 8},
        "expect": {"stop_reason": 1, "atten": 2, "reduction_db": 30},
    },
    "clip_saturate": {
        "leakage_scale": 1000.0,
        "config": {"iteration_limit": 8},
        "expect": {"stop_reason": 4, "atten": 7},
    },
    "phase": {
        "config": {"iteration_limit": 8},
        "expect": {"reduction_db": 40, "free_running_db": 10},
    },
    "gaps": {
        "plant": {"gaps": {"modulus": 2000}},
        "config": {"iteration_limit": 8},
        "expect": {"reduction_db": 40, "stop_reason": 1},
    },
    "range_end": {
        "words": {1: [490, 60], 4: [430, -40], 6: [-490, 20]},
        "config": {"iteration_limit": 8,
                   "tap_init": [[0, 0], [508, 0], [0, 0], [0, 0], [500, 0], [0, 0], [-510, 0], [0, 0]]},
        "expect": {"reduction_db": 40, "stop_reason": 1},
    },
}


def pairs(values, digits=6):
    return [[round(float(value.real), digits) + 0.0, round(float(value.imag), digits) + 0.0] for value in values]


def describe(entry):
    rng = np.random.default_rng(FRACTION_SEED)
    fractions = rng.uniform(-0.5, 0.5, (plant_model.TAPS, 2))
    words = np.array(TAP_WORDS, dtype=float)
    for tap, word in entry.get("words", {}).items():
        words[tap] = word
    words = words + fractions
    targets = words[:, 0] + 1j * words[:, 1]
    gains = plant_model.complex_list(GAINS)
    leakage = np.append(-gains * targets, complex(*ECHO)) * entry.get("leakage_scale", 1.0)
    gains = gains * entry.get("gain_scale", 1.0)

    # a dead or weak tap is placed so that its start word already cancels its own delay
    held = entry.get("held")
    if held:
        tap = held["tap"]
        gains[tap] *= held["gain"]
        start = entry["config"].get("tap_init", [[0, 0]] * plant_model.TAPS)[tap]
        leakage[tap] = -gains[tap] * complex(*start)

    description = {"signal": SIGNAL, "gains": pairs(gains), "leakage": pairs(leakage)}
    description.update(entry.get("plant", {}))
    return description


def build(entry):
    description = describe(entry)
    plant = plant_model.DelayPlant(description)
    held = {}
    if "tap" in entry["expect"]:
        tap = entry["expect"]["tap"]
        held[tap] = entry["config"].get("tap_init", [[0, 0]] * plant_model.TAPS)[tap]
    expect = dict(entry["expect"])
    optimum = plant.optimum(held)
    if np.abs(optimum).max() <= loop.TAP_LIMIT:
        expect["optimum"] = [[round(float(value), 4) + 0.0 for value in row] for row in optimum]
    generated = {"by": "python3 -m model.loop_cases", "edit": "the case table of the generator, not this file"}
    return {"generated": generated, "plant": description, "config": entry["config"], "expect": expect}


def dump(case):
    lines = ["{"]
    for s, (section, fields) in enumerate(case.items()):
        lines.append(f' "{section}": {{')
        for f, (key, value) in enumerate(fields.items()):
            comma = "," if f < len(fields) - 1 else ""
            lines.append(f'  "{key}": {json.dumps(value)}{comma}')
        lines.append(" }," if s < len(case) - 1 else " }")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    for name, entry in CASE_TABLE.items():
        (CASES / f"loop_{name}.json").write_text(dump(build(entry)))


if __name__ == "__main__":
    main()
