"""Fixed-point solver model (integers only) and its float64 reference."""

import numpy as np

TAPS = 8
WIDTH = 24
FRACTION = 18
ENTRY_WIDTH = 36
RHS_BITS = 14
MANTISSA_FRACTION = 21
STEP_LIMIT = 1023
SCALE_MIN = -8
SCALE_MAX = 9
EXPONENT_MIN = -32
EXPONENT_MAX = 31
EXPONENT_NONE = -64
ROW_BITS = 192
ROWS = 16

# rsqrt seed, indexed by the top six bits of the normalized radicand
SEED = [round(256 / ((index + 0.5) / 64) ** 0.5) if index >= 16 else 0
        for index in range(64)]


def upper_pairs():
    return [(a, b) for a in range(TAPS) for b in range(a + 1, TAPS)]


def entry_code(a, b):
    return 8 * a - a * (a - 1) // 2 + (b - a)


def pair_index(a, b):
    return 7 * a - a * (a - 1) // 2 + (b - a - 1)


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits=WIDTH):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def magnitude_bits(value):
    return (value if value >= 0 else ~value).bit_length()


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# measurement cases

def probe(seed, length):
    """Complex samples of magnitude below one from a 31-bit LCG."""
    state = seed & 0x7FFFFFFF
    samples = []
    for _ in range(length):
        parts = []
        for _ in range(2):
            state = (1103515245 * state + 12345) & 0x7FFFFFFF
            parts.append(((state >> 20) - 1024) / 1024)
        samples.append(complex(*parts))
    return samples


def synthesize(case, length=512):
    """Jacobian columns and residual from a case's tap gains.

    Tap k sees the probe delayed by k samples, so the columns differ, plus
    an optional constant.
    """
    signal = probe(case.get("seed", 1), length + TAPS)
    jacobian = []
    residual = [0j] * length
    for k, tap in enumerate(case["taps"]):
        constant = complex(*tap.get("constant", (0, 0)))
        gain = complex(*tap.get("gain", (0, 0)))
        source = [constant + gain * signal[n + k] for n in range(length)]
        column = [complex(max(-4095, min(4095, round(v.real))),
                          max(-4095, min(4095, round(v.imag)))) for v in source]
        jacobian.append(column)
        weight = complex(*tap.get("offset", (0, 0)))
        residual = [residual[n] + weight * source[n] for n in range(length)]
    extra = complex(*case.get("residual_constant", (0, 0)))
    residual = [complex(max(-2048, min(2047, round((v + extra).real))),
                        max(-2048, min(2047, round((v + extra).imag)))) for v in residual]
    return jacobian, residual


# accumulator results as lct_corr forms them

def correlate(jacobian, residual):
    """jacobian: 8 lists of complex integer samples, residual: one list."""
    columns = [np.array(column, dtype=np.complex128) for column in jacobian]
    base = np.array(residual, dtype=np.complex128)
    entries = []
    for a in range(TAPS):
        for b in range(a, TAPS):
            value = np.sum(np.conj(columns[a]) * columns[b])
            entries.append((int(round(value.real)), int(round(value.imag))))
    for k in range(TAPS):
        value = np.sum(np.conj(columns[k]) * base)
        entries.append((int(round(value.real)), int(round(value.imag))))
    return entries


# scaling

def tap_scale(diagonal):
    return max(SCALE_MIN, (diagonal.bit_length() - 17) >> 1)


def load(entries, mask_threshold):
    diagonal_raw = [entries[entry_code(k, k)][0] for k in range(TAPS)]
    masked = [raw < mask_threshold for raw in diagonal_raw]
    scale = [0 if masked[k] else tap_scale(diagonal_raw[k]) for k in range(TAPS)]
    diagonal = [1 << FRACTION if masked[k] else
                saturate(round_shift(diagonal_raw[k], 2 * scale[k]))
                for k in range(TAPS)]

    upper = []
    for a, b in upper_pairs():
        if masked[a] or masked[b]:
            upper.append((0, 0))
            continue
        re, im = entries[entry_code(a, b)]
        shift = scale[a] + scale[b]
        upper.append((saturate(round_shift(re, shift)),
                      saturate(round_shift(im, shift))))

    largest = EXPONENT_NONE
    for k in range(TAPS):
        if masked[k]:
            continue
        re, im = entries[36 + k]
        bits = max(magnitude_bits(re), magnitude_bits(im))
        largest = max(largest, bits - scale[k])
    exponent = max(EXPONENT_MIN, min(EXPONENT_MAX, largest - RHS_BITS))

    rhs = []
    for k in range(TAPS):
        if masked[k]:
            rhs.append((0, 0))
            continue
        re, im = entries[36 + k]
        shift = scale[k] + exponent
        rhs.append((saturate(round_shift(re, shift)),
                    saturate(round_shift(im, shift))))

    return {"diagonal": diagonal, "upper": upper, "rhs": rhs,
            "scale": scale, "exponent": exponent, "masked": masked}


# reciprocal square root

def rsqrt(radicand):
    """radicand: positive Q6.18. Returns (mantissa Q2.21, shift q), 1/sqrt = m * 2^(q-21)."""
    bits = radicand.bit_length()
    shift = (18 - bits) >> 1
    align = 5 + 2 * shift
    normal = radicand << align if align >= 0 else radicand >> -align
    root = SEED[normal >> 17] << 13
    for _ in range(2):
        square = (root * root + (1 << 21)) >> 22
        product = (normal * square + (1 << 21)) >> 22
        correction = max(0, (3 << 21) - product)
        root = min((1 << 23) - 1, (root * correction + (1 << 21)) >> 22)
    return root, shift


# factor and substitute

def accumulator_round(value):
    exact = round_shift(value, FRACTION)
    return saturate(exact), saturate(exact) != exact


def scale_by_root(value, mantissa, shift):
    exact = round_shift(value * mantissa, MANTISSA_FRACTION - shift)
    return saturate(exact), saturate(exact) != exact


def step_value(value, dither, exponent, scale):
    product = -(value * dither)
    return max(-STEP_LIMIT, min(STEP_LIMIT,
                                round_shift(product, -(exponent - scale - FRACTION))))


def solve_scaled(scaled, lam, dither):
    masked = scaled["masked"]
    lower = {}
    for index, (a, b) in enumerate(upper_pairs()):
        re, im = scaled["upper"][index]
        lower[(b, a)] = (re, -im)
    diagonal = [scaled["diagonal"][k] + (lam << 6) for k in range(TAPS)]
    vector = list(scaled["rhs"])
    roots = [None] * TAPS
    saturated = False
    pivots = []

    for j in range(TAPS):
        total = diagonal[j] << FRACTION
        for k in range(j):
            re, im = lower[(j, k)]
            total -= re * re + im * im
        pivot, _ = accumulator_round(total)
        pivots.append(pivot)
        if pivot <= 0:
            return {"step": [(0, 0)] * TAPS, "pivot_fail": True,
                    "saturated": saturated, "masked": masked, "pivots": pivots,
                    "vector": None}
        roots[j] = rsqrt(pivot)
        for i in range(j + 1, TAPS):
            total_re = lower[(i, j)][0] << FRACTION
            total_im = lower[(i, j)][1] << FRACTION
            for k in range(j):
                a_re, a_im = lower[(i, k)]
                c_re, c_im = lower[(j, k)]
                total_re -= a_re * c_re + a_im * c_im
                total_im -= a_im * c_re - a_re * c_im
            t_re, _ = accumulator_round(total_re)
            t_im, _ = accumulator_round(total_im)
            lower[(i, j)] = (scale_by_root(t_re, *roots[j])[0],
                             scale_by_root(t_im, *roots[j])[0])

    def finish(total_re, total_im, root):
        nonlocal saturated
        t_re, flag_re = accumulator_round(total_re)
        t_im, flag_im = accumulator_round(total_im)
        out_re, flag_out_re = scale_by_root(t_re, *root)
        out_im, flag_out_im = scale_by_root(t_im, *root)
        saturated |= flag_re or flag_im or flag_out_re or flag_out_im
        return out_re, out_im

    for i in range(TAPS):
        total_re = vector[i][0] << FRACTION
        total_im = vector[i][1] << FRACTION
        for k in range(i):
            a_re, a_im = lower[(i, k)]
            c_re, c_im = vector[k]
            total_re -= a_re * c_re - a_im * c_im
            total_im -= a_re * c_im + a_im * c_re
        vector[i] = finish(total_re, total_im, roots[i])

    for i in reversed(range(TAPS)):
        total_re = vector[i][0] << FRACTION
        total_im = vector[i][1] << FRACTION
        for k in range(i + 1, TAPS):
            a_re, a_im = lower[(k, i)]
            c_re, c_im = vector[k]
            total_re -= a_re * c_re + a_im * c_im
            total_im -= a_re * c_im - a_im * c_re
        vector[i] = finish(total_re, total_im, roots[i])

    step = []
    for k in range(TAPS):
        if masked[k]:
            step.append((0, 0))
            continue
        re, im = vector[k]
        step.append((step_value(re, dither, scaled["exponent"], scaled["scale"][k]),
                     step_value(im, dither, scaled["exponent"], scaled["scale"][k])))
    return {"step": step, "pivot_fail": False, "saturated": saturated,
            "masked": masked, "pivots": pivots, "vector": vector}


def delta_from_vector(scaled, vector):
    """Unsaturated step in dither units, -x * 2^(c - s - 18), as floats."""
    result = []
    for k in range(TAPS):
        if scaled["masked"][k] or vector is None:
            result.append(0j)
            continue
        factor = 2.0 ** (scaled["exponent"] - scaled["scale"][k] - FRACTION)
        result.append(-complex(vector[k][0], vector[k][1]) * factor)
    return result


# history record

def pack_fields(fields):
    word = 0
    position = 0
    for value, bits in fields:
        word |= to_unsigned(value, bits) << position
        position += bits
    assert position <= ROW_BITS
    return word


def unpack_fields(word, widths, signed=True):
    values = []
    position = 0
    for bits in widths:
        raw = (word >> position) & ((1 << bits) - 1)
        values.append(to_signed(raw, bits) if signed else raw)
        position += bits
    return values


def step_word(step):
    return pack_fields([(value, 11) for pair in step for value in pair])


def record_rows(scaled, result, lam, taps, atten, energy, iteration):
    rows = [pack_fields([(value, WIDTH) for value in scaled["diagonal"]])]
    upper = scaled["upper"]
    for row in range(7):
        rows.append(pack_fields([(value, WIDTH) for pair in upper[4 * row:4 * row + 4]
                                 for value in pair]))
    for row in range(2):
        rows.append(pack_fields([(value, WIDTH) for pair in scaled["rhs"][4 * row:4 * row + 4]
                                 for value in pair]))
    mask_bits = sum(1 << k for k in range(TAPS) if scaled["masked"][k])
    rows.append(pack_fields([(value, 5) for value in scaled["scale"]]
                            + [(scaled["exponent"], 6), (mask_bits, 8), (atten, 3),
                               (energy, 33), (iteration, 16)]))
    rows.append(step_word(result["step"]) | (lam << 176))
    rows.append(taps | (int(result["pivot_fail"]) << 160) | (int(result["saturated"]) << 161))
    rows += [0] * (ROWS - len(rows))
    return rows


def scaled_from_rows(rows):
    diagonal = unpack_fields(rows[0], [WIDTH] * TAPS)
    upper = []
    for row in range(1, 8):
        values = unpack_fields(rows[row], [WIDTH] * 8)
        upper += [(values[2 * p], values[2 * p + 1]) for p in range(4)]
    rhs = []
    for row in range(8, 10):
        values = unpack_fields(rows[row], [WIDTH] * 8)
        rhs += [(values[2 * p], values[2 * p + 1]) for p in range(4)]
    fields = unpack_fields(rows[10], [5] * TAPS + [6])
    mask_bits = (rows[10] >> 46) & 0xFF
    return {"diagonal": diagonal, "upper": upper[:28], "rhs": rhs,
            "scale": fields[:TAPS], "exponent": fields[TAPS],
            "masked": [bool(mask_bits >> k & 1) for k in range(TAPS)]}


def solve(entries, lam, mask_threshold, dither, taps=0, atten=0, energy=0, iteration=0):
    scaled = load(entries, mask_threshold)
    result = solve_scaled(scaled, lam, dither)
    result["scaled"] = scaled
    result["rows"] = record_rows(scaled, result, lam, taps, atten, energy, iteration)
    return result


def solve_from_record(rows, lam, dither):
    scaled = scaled_from_rows(rows)
    result = solve_scaled(scaled, lam, dither)
    result["scaled"] = scaled
    new_rows = list(rows)
    new_rows[11] = step_word(result["step"]) | (lam << 176)
    result["rows"] = new_rows
    return result


def ports_word(result):
    mask_bits = sum(1 << k for k in range(TAPS) if result["masked"][k])
    return step_word(result["step"]) | (mask_bits << 176) | (int(result["pivot_fail"]) << 184)


# double-precision reference

def reference_solve(entries, lam, mask_threshold, dither):
    """Same damping and masking as the fixed-point solve, in float64.

    The damping is lam * 2^(2 s_k + 18) on the unscaled diagonal, which is
    what lam * I on the scaled matrix means.
    """
    masked = [entries[entry_code(k, k)][0] < mask_threshold for k in range(TAPS)]
    active = [k for k in range(TAPS) if not masked[k]]
    matrix = np.zeros((TAPS, TAPS), dtype=np.complex128)
    for a in range(TAPS):
        for b in range(a, TAPS):
            re, im = entries[entry_code(a, b)]
            matrix[a, b] = complex(re, im)
            matrix[b, a] = complex(re, -im)
    rhs = np.array([complex(*entries[36 + k]) for k in range(TAPS)])
    damping = np.array([lam / 4096 * 2.0 ** (2 * tap_scale(entries[entry_code(k, k)][0]) + 18)
                        for k in range(TAPS)])
    delta = np.zeros(TAPS, dtype=np.complex128)
    if not active:
        return {"delta": delta, "step": [(0, 0)] * TAPS, "pivot_fail": False,
                "masked": masked, "condition": 1.0}
    sub = matrix[np.ix_(active, active)] + np.diag(damping[active])
    scale = np.diag(2.0 ** -(np.array([tap_scale(entries[entry_code(k, k)][0]) for k in active]) + 9))
    scaled = scale @ sub @ scale
    condition = float(np.linalg.cond(scaled))
    try:
        np.linalg.cholesky(sub)
    except np.linalg.LinAlgError:
        return {"delta": delta, "step": [(0, 0)] * TAPS, "pivot_fail": True,
                "masked": masked, "condition": condition}
    delta[active] = -np.linalg.solve(sub, rhs[active])
    step = []
    for k in range(TAPS):
        value = delta[k] * dither
        step.append((float(np.clip(value.real, -STEP_LIMIT, STEP_LIMIT)),
                     float(np.clip(value.imag, -STEP_LIMIT, STEP_LIMIT))))
    return {"delta": delta, "step": step, "pivot_fail": False, "masked": masked,
            "condition": condition}
