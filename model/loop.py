from dataclasses import dataclass, field

import numpy as np

from model import capture, correlation
from model import solver as fixed_point

TAPS = 8
TAP_BITS = 10
TAP_LIMIT = (1 << (TAP_BITS - 1)) - 1
TAP_LOW = -(1 << (TAP_BITS - 1))
STEP_BITS = 11
STEP_LIMIT = (1 << (STEP_BITS - 1)) - 1
ATTEN_MAX = 7
HISTORY_SLOTS = 32
LAMBDA_ONE = 1 << 12

STOP_COMMAND = 0
STOP_LIMIT = 1
STOP_RETRIES = 2
STOP_CLIP = 4
STOP_PIVOT = 8

IRQ_STOPPED = 1
IRQ_ITERATION = 2
IRQ_REJECTED = 4


@dataclass
class Config:
    dither: int = 32
    slew: int = 16
    settle: int = 8
    lambda_init: int = 0x0100
    lambda_min: int = 0x0010
    lambda_max: int = 0x4000
    retry_limit: int = 4
    iteration_limit: int = 0
    mask_threshold: int = 0x400
    atten_init: int = 0
    tap_init: list = field(default_factory=lambda: [[0, 0]] * TAPS)


@dataclass
class Solution:
    step: np.ndarray
    pivot_fail: bool = False
    masked: int = 0
    record: object = None


@dataclass
class Event:
    kind: str
    detail: dict
    irq: int = 0


class StopCommand(Exception):
    pass


def saturate_taps(values):
    return np.clip(np.asarray(values, dtype=np.int64), TAP_LOW, TAP_LIMIT)


def raise_lambda(lam, config):
    return min(max(4 * lam, config.lambda_min), config.lambda_max)


def lower_lambda(lam, config):
    return max(lam >> 1, config.lambda_min)


def pack_fields(values, bits):
    word = 0
    for k, (i, q) in enumerate(np.asarray(values, dtype=np.int64).tolist()):
        word |= (i & ((1 << bits) - 1)) << (2 * bits * k)
        word |= (q & ((1 << bits) - 1)) << (2 * bits * k + bits)
    return word


def unpack_fields(word, bits):
    values = [[(word >> (2 * bits * k + bits * half)) & ((1 << bits) - 1) for half in (0, 1)] for k in range(TAPS)]
    return capture.to_signed(np.array(values), bits)


def pack_tap_word(taps):
    return pack_fields(taps, TAP_BITS)


def unpack_tap_word(word):
    return unpack_fields(word, TAP_BITS)


def pack_step(step):
    return pack_fields(step, STEP_BITS)


def unpack_step(word):
    return unpack_fields(word, STEP_BITS)


def slew_moves(current, target, slew):
    word = np.array(current, dtype=np.int64)
    target = np.asarray(target, dtype=np.int64)
    moves = []
    while (word != target).any():
        word = word + np.clip(target - word, -slew, slew)
        moves.append(word.copy())
    return moves


class Tuner:
    def __init__(self, plant, config=None, solver=None, tap_word=None):
        self.plant = plant
        self.config = config or Config()
        self.solver = solver or FixedPointSolver()
        self.tap_word = np.zeros((TAPS, 2), dtype=np.int64) if tap_word is None else np.array(tap_word, dtype=np.int64)
        self.tap_loads = []
        self.events = []
        self.history = [None] * HISTORY_SLOTS
        self.div4_cycles = 0
        self.blocks = 0
        self.stop_after_blocks = None
        self.stop_after_solves = None
        self.solves = 0
        self.stopping = False

    def event(self, kind, irq=0, **detail):
        self.events.append(Event(kind, detail, irq))

    def kinds(self):
        return [event.kind for event in self.events]

    def interrupts(self):
        return [(event.kind, event.irq) for event in self.events if event.irq]

    def irq_status(self):
        status = 0
        for event in self.events:
            status |= event.irq
        return status

    def move(self, target):
        for word in slew_moves(self.tap_word, target, self.config.slew):
            self.tap_loads.append(word)
            self.div4_cycles += 1
        self.tap_word = np.array(target, dtype=np.int64)

    def settle(self, target):
        loads = len(self.tap_loads)
        self.move(target)
        self.div4_cycles += self.config.settle
        self.event("settle", taps=self.tap_word.tolist(), moves=len(self.tap_loads) - loads)

    def capture(self, block):
        result = self.plant(self.tap_word.copy(), self.atten)
        if not isinstance(result, capture.Capture):
            result = capture.block_from_words(result)
        self.blocks += 1
        self.event("capture", block=block, atten=self.atten, clip=result.clip, energy=result.energy)
        if self.stop_after_blocks is not None and self.blocks >= self.stop_after_blocks:
            # a STOP during a capture takes effect after the block is judged. A baseline's judgement
            # still moves the attenuator, lambda and the retry count, and a dithered block that clips
            # still abandons the iteration. No solve or tap move follows.
            self.stopping = True
        return result

    def check_stop(self):
        if self.stopping:
            raise StopCommand

    def abandon(self):
        self.accepted_valid = False
        if self.atten == ATTEN_MAX:
            return False
        self.atten += 1
        self.event("atten", step=self.atten)
        return True

    # a tap whose I word would pass +511 is dithered downward, so its solved step is negated
    def dither_down(self):
        return self.accepted[:, 0] + self.config.dither > TAP_LIMIT

    def dither(self, taps):
        blocks = []
        sign = np.where(self.dither_down(), -1, 1)
        for k in range(TAPS):
            target = taps.copy()
            target[k, 0] = taps[k, 0] + sign[k] * self.config.dither
            self.settle(target)
            block = self.capture(1 + k)
            if block.clip:
                return None
            self.check_stop()
            blocks.append(block)
        self.move(taps)
        return blocks

    def solve(self, entries=None):
        config = self.config
        if entries is None:
            slot = self.accepted_slot
            record = self.history[slot]
            solution = self.solver.resolve(record["record"], self.lam, config)
            record["record"] = solution.record
            record["lambda"] = self.lam
            record["step"] = np.array(solution.step)
        else:
            slot = self.records % HISTORY_SLOTS
            solution = self.solver.solve(entries, self.lam, config, self.accepted, self.accepted_atten,
                                         self.accepted_energy, self.iteration)
            self.history[slot] = {
                "count": self.records,
                "taps": self.accepted.copy(),
                "atten": self.accepted_atten,
                "energy": self.accepted_energy,
                "lambda": self.lam,
                "entries": entries,
                "step": np.array(solution.step),
                "masked": solution.masked,
                "record": solution.record,
            }
            self.records += 1
            self.accepted_slot = slot
        self.masked = solution.masked
        self.event("solve", from_record=entries is None, slot=slot, lam=self.lam,
                   step=np.asarray(solution.step).tolist(), masked=solution.masked, pivot_fail=solution.pivot_fail)
        self.solves += 1
        if self.stop_after_solves is not None and self.solves >= self.stop_after_solves:
            # a STOP during a solve takes effect after it. A pivot failure still parks the taps at
            # the accepted point and settles them; any other result is not applied.
            self.stopping = True
        return solution

    def finish(self, reason):
        self.stop_reason = reason
        self.event("stop", IRQ_STOPPED, reason=reason)
        return self

    def run(self, single=False, load_taps=True, stop_after_blocks=None, stop_after_solves=None, block_limit=20000):
        config = self.config
        self.stop_after_blocks = stop_after_blocks
        self.stop_after_solves = stop_after_solves
        self.solves = 0
        self.stopping = False
        target = np.array(config.tap_init, dtype=np.int64) if load_taps else self.tap_word.copy()
        self.accepted = target.copy()
        self.accepted_valid = False
        self.accepted_energy = 0
        self.accepted_atten = config.atten_init
        self.accepted_slot = 0
        self.atten = config.atten_init
        self.lam = config.lambda_init
        self.retries = 0
        self.records = 0
        self.iteration = 0
        self.masked = 0
        self.stop_reason = None
        first_accept = True

        try:
            while self.blocks < block_limit:
                self.settle(target)
                baseline = self.capture(0)
                retuned = self.accepted_valid and (target != self.accepted).any()

                # a clip outside a retune steps the attenuator
                if baseline.clip and not retuned:
                    if not self.abandon():
                        return self.finish(STOP_CLIP)
                    self.check_stop()
                    continue

                # rejection returns to the accepted taps and solves its record again
                worse = self.accepted_valid and self.atten == self.accepted_atten and baseline.energy > self.accepted_energy
                if baseline.clip or worse:
                    self.event("reject", IRQ_REJECTED, clip=baseline.clip, energy=baseline.energy)
                    target = self.accepted.copy()
                    self.lam = raise_lambda(self.lam, config)
                    self.retries += 1
                    if self.retries > config.retry_limit:
                        if not self.stopping:
                            self.settle(target)
                        return self.finish(STOP_RETRIES)
                    self.check_stop()
                    solution = self.solve()

                else:
                    self.accepted = target.copy()
                    self.accepted_energy = baseline.energy
                    self.accepted_atten = self.atten
                    self.accepted_valid = True
                    self.retries = 0
                    if not first_accept:
                        self.lam = lower_lambda(self.lam, config)
                    first_accept = False
                    self.event("accept", energy=baseline.energy, atten=self.atten, lam=self.lam)
                    self.check_stop()

                    dithered = self.dither(target)
                    if dithered is None:
                        if not self.abandon():
                            # the taps return to W with no settle
                            if not self.stopping:
                                self.move(target)
                            return self.finish(STOP_CLIP)
                        self.check_stop()
                        continue

                    blocks = [(block.i, block.q) for block in [baseline, *dithered]]
                    solution = self.solve(correlation.correlate(blocks))

                # parking is part of stopping, so the taps reach W_acc and settle under a STOP too
                if solution.pivot_fail:
                    target = self.accepted.copy()
                    self.settle(target)
                    return self.finish(STOP_PIVOT)
                self.check_stop()

                step = np.asarray(solution.step, dtype=np.int64) * np.where(self.dither_down(), -1, 1)[:, None]
                target = saturate_taps(self.accepted + step)
                self.iteration += 1
                self.event("retune", IRQ_ITERATION, iteration=self.iteration, taps=target.tolist())
                if single or (config.iteration_limit and self.iteration >= config.iteration_limit):
                    self.settle(target)
                    return self.finish(STOP_LIMIT)

        except StopCommand:
            return self.finish(STOP_COMMAND)

        raise RuntimeError(f"loop still running after {block_limit} blocks")


class FixedPointSolver:
    def solution(self, result):
        masked = sum(1 << k for k, bit in enumerate(result["masked"]) if bit)
        return Solution(np.array(result["step"], dtype=np.int64), bool(result["pivot_fail"]), masked, result["rows"])

    def solve(self, entries, lam, config, taps, atten, energy, iteration):
        return self.solution(fixed_point.solve(entries, lam, config.mask_threshold, config.dither,
                                               pack_tap_word(taps), atten, energy, iteration))

    def resolve(self, record, lam, config):
        return self.solution(fixed_point.solve_from_record(record, lam, config.dither))


def run(plant, config=None, solver=None, **options):
    return Tuner(plant, config, solver).run(**options)
