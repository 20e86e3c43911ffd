from dataclasses import dataclass

import numpy as np

BLOCK_SAMPLES = 512
BLOCK_WORDS = 256
SAMPLE_BITS = 12
FULL_SCALE_LOW = -(1 << (SAMPLE_BITS - 1))
FULL_SCALE_HIGH = (1 << (SAMPLE_BITS - 1)) - 1
HALF_MASK = (1 << 24) - 1
ENERGY_BITS = 33


class CaptureTimeout(Exception):
    pass


@dataclass
class Capture:
    words: np.ndarray
    i: np.ndarray
    q: np.ndarray
    memory: list
    energy: int
    clip: bool
    start: int = 0
    attempts: int = 1


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def join_samples(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def split_words(words):
    words = np.asarray(words, dtype=np.int64)
    return to_signed(words >> 12, 12), to_signed(words, 12)


def sample_write(n, word):
    address = n >> 1
    shift = 24 * (n & 1)
    return address, (int(word) & HALF_MASK) << shift, HALF_MASK << shift


def pack_block(words):
    memory = [0] * BLOCK_WORDS
    for n, word in enumerate(words):
        address, data, mask = sample_write(n, word)
        memory[address] = (memory[address] & ~mask) | (data & mask)
    return memory


def unpack_block(memory):
    words = []
    for word in memory:
        words.append(word & HALF_MASK)
        words.append((word >> 24) & HALF_MASK)
    return np.array(words, dtype=np.int64)


def block_energy(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    energy = int(np.sum(i * i + q * q))
    assert energy < (1 << ENERGY_BITS)
    return energy


def block_clip(i, q):
    full_scale = (FULL_SCALE_LOW, FULL_SCALE_HIGH)
    return bool(np.isin(i, full_scale).any() or np.isin(q, full_scale).any())


def block_from_words(words, start=0, attempts=1):
    words = np.asarray(words, dtype=np.int64) & HALF_MASK
    if words.shape != (BLOCK_SAMPLES,):
        raise ValueError(f"a block holds {BLOCK_SAMPLES} samples, got {words.shape}")
    i, q = split_words(words)
    return Capture(words, i, q, pack_block(words), block_energy(i, q), block_clip(i, q), start, attempts)


def next_period_start(cycle, tx_period):
    return -(-cycle // tx_period) * tx_period


def capture_block(stream, request_cycle, tx_period, attempt_limit=64):
    if tx_period < BLOCK_SAMPLES:
        raise ValueError("tx_period must be at least one block")
    start = next_period_start(request_cycle, tx_period)

    # a block with any adc_valid gap is dropped and retaken one period later
    for attempt in range(1, attempt_limit + 1):
        valid, words = stream(start, BLOCK_SAMPLES)
        if np.all(valid):
            return block_from_words(words, start, attempt)
        start += tx_period

    raise CaptureTimeout(f"no gap-free block in {attempt_limit} periods")
