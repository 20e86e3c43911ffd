import math

import numpy as np

from model import capture

TAPS = 8
GAP_HASH = 2654435761
LAMBDA_ONE = 1 << 12
STEP_ERROR = 1.0
SPREAD_BOUND = 4


def complex_list(pairs):
    return np.array([complex(*pair) for pair in pairs])


class DelayPlant:
    def __init__(self, description, aligned=True):
        signal = description["signal"]
        rng = np.random.default_rng(signal["seed"])
        self.period = signal["period"]
        noise = rng.standard_normal(self.period) + 1j * rng.standard_normal(self.period)
        self.signal = noise * signal["rms"] / math.sqrt(2)
        self.gains = complex_list(description["gains"])
        self.delays = np.array(description.get("delays", range(TAPS)))
        self.leakage = complex_list(description["leakage"])
        self.change = description.get("change")
        self.burst = description.get("burst")
        self.gap_modulus = description.get("gaps", {}).get("modulus")
        self.aligned = aligned
        self.now = 0
        self.calls = 0
        self.captures = []

    def delayed(self, start, length, delay):
        return self.signal[(start + np.arange(length) - delay) % self.period]

    def response(self, taps, start, length, gains=None, leakage=None):
        gains = self.gains if gains is None else gains
        leakage = self.leakage if leakage is None else leakage
        weights = taps[:, 0] + 1j * taps[:, 1]

        # one coefficient per delay, leakage and taps together
        coefficients = np.zeros(max(len(leakage), self.delays.max() + 1), dtype=complex)
        coefficients[:len(leakage)] += leakage
        np.add.at(coefficients, self.delays, gains * weights)

        lags = start + np.arange(length)[None, :] - np.arange(len(coefficients))[:, None]
        return coefficients @ self.signal[lags % self.period]

    def stream(self, taps, atten):
        gains = self.gains
        if self.change and self.calls >= self.change["after_blocks"]:
            gains = gains * self.change["gain"]
        leakage = self.leakage
        if self.burst and self.calls in self.burst["blocks"]:
            leakage = leakage * self.burst["leakage"]

        def samples(start, length):
            value = self.response(taps, start, length, gains, leakage) * 2.0 ** -atten
            i = np.clip(np.round(value.real), capture.FULL_SCALE_LOW, capture.FULL_SCALE_HIGH)
            q = np.clip(np.round(value.imag), capture.FULL_SCALE_LOW, capture.FULL_SCALE_HIGH)
            valid = np.ones(length, dtype=bool)
            if self.gap_modulus:
                cycles = start + np.arange(length)
                valid = (cycles * GAP_HASH >> 7) % self.gap_modulus != 0
            return valid, capture.join_samples(i, q)
        return samples

    def __call__(self, taps, atten):
        stream = self.stream(taps, atten)
        if self.aligned:
            result = capture.capture_block(stream, self.now, self.period)
        else:
            result = capture.block_from_words(stream(self.now, capture.BLOCK_SAMPLES)[1], self.now)
        self.calls += 1
        self.now = result.start + capture.BLOCK_SAMPLES + 700
        self.captures.append(result)
        return result

    # float64 view of the plant over one aligned block, in ADC LSB before the attenuator
    def columns(self):
        zero = np.zeros((TAPS, 2))
        base = self.response(zero, 0, capture.BLOCK_SAMPLES)
        columns = []
        for k in range(TAPS):
            unit = zero.copy()
            unit[k, 0] = 1
            columns.append(self.response(unit, 0, capture.BLOCK_SAMPLES) - base)
        return base, np.array(columns).T

    def optimum(self, held=None):
        held = held or {}
        base, columns = self.columns()
        free = [k for k in range(TAPS) if k not in held]
        target = base.copy()
        for k, (i, q) in held.items():
            target += columns[:, k] * complex(i, q)
        weights = np.zeros(TAPS, dtype=complex)
        weights[free] = np.linalg.lstsq(columns[:, free], -target, rcond=None)[0]
        for k, (i, q) in held.items():
            weights[k] = complex(i, q)
        return np.stack([weights.real, weights.imag], axis=1)

    # rms error per component that the ADC rounding leaves in each tap of the solution
    def rounding_spread(self, atten, held=None):
        held = held or {}
        free = [k for k in range(TAPS) if k not in held]
        columns = self.columns()[1][:, free] * 2.0 ** -atten
        spread = np.zeros(TAPS)
        spread[free] = np.sqrt(np.diag(np.linalg.inv(columns.conj().T @ columns)).real / 12)
        return spread

    # a settled tap may stand off the optimum by this much in I and in Q, in tap LSB
    def tap_tolerance(self, atten, lam, held=None):
        shortening = 1 + 4 * lam / LAMBDA_ONE
        return STEP_ERROR * shortening + SPREAD_BOUND * self.rounding_spread(atten, held)
