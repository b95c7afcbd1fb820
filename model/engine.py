# ----------------------------------------------------------------------------
# engine.py
# Bit-exact model of the envelope FFT engine
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POINTS         = 512
PASSES         = 9
BUFFER_SAMPLES = 1024
MEAN_LIMIT     = (1 << 17) - 1
PHASE_BITS     = 16
CORDIC_STEPS   = 16
CORDIC_GUARD   = 2
CORDIC_WIDTH   = 22

SCORE_BITS     = 16

# peak-search windows: bins within 2 of each rate's line, rate codes 0 to 5
WINDOW_BINS = (
    (9, 10, 11, 12),
    (19, 20, 21, 22),
    (40, 41, 42, 43),
    (82, 83, 84, 85),
    (166, 167, 168, 169),
    (334, 335, 336, 337),
)

# floor bins, 4 to 7 bins either side of the line's nearest bin
REFERENCE_BINS = tuple(
    tuple(centre + side * distance for side in (-1, 1) for distance in range(4, 8))
    for centre in (10, 21, 42, 84, 168, 336)
)

# highest rate code allowed by the channel width code
WIDTH_LAST_RATE = (3, 4, 5, 5)


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    """Two's complement wrap of an integer or integer array to bits."""
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    """Quarter-wave table, cos and sin of 2 pi r / 1024 in Q15, r = 0..255."""
    angle = 2.0 * np.pi * np.arange(256) / 1024.0
    cosine = np.minimum(np.floor(32768.0 * np.cos(angle) + 0.5), 32767).astype(np.int64)
    sine = np.minimum(np.floor(32768.0 * np.sin(angle) + 0.5), 32767).astype(np.int64)
    return cosine, sine


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def twiddle(index):
    """W1024^index = exp(-j 2 pi index / 1024) as (real, imaginary) in Q15."""
    index = np.asarray(index, dtype=np.int64) & 1023
    quadrant = index >> 8
    cosine = TWIDDLE_COS[index & 255]
    sine = TWIDDLE_SIN[index & 255]
    angle_cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    angle_sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sine, cosine, -sine], -cosine)
    return angle_cos, -angle_sin


# atan(2^-i) in 1/65536 of a turn, rounded to nearest, as the RTL's table
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def divide_mean(power_sum, length):
    if length == 0:
        return MEAN_LIMIT
    return min(power_sum // length, MEAN_LIMIT)


def envelope(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    return (samples_i * samples_i + samples_q * samples_q) >> 15


def load(samples_i, samples_q, length, mean):
    """Store contents after the load: 512 complex points (real, imaginary)."""
    power = np.zeros(BUFFER_SAMPLES, dtype=np.int64)
    power[:length] = envelope(samples_i[:length], samples_q[:length])
    value = np.where(np.arange(BUFFER_SAMPLES) < length, power - mean, 0) >> 2
    value = wrap(value, 16)
    return value[0::2].copy(), value[1::2].copy()


def butterfly_pass(real, imag, stage):
    """One constant-geometry radix-2 DIF pass, scaled by one half."""
    k = np.arange(POINTS // 2, dtype=np.int64)
    a_real, a_imag = real[:POINTS // 2], imag[:POINTS // 2]
    b_real, b_imag = real[POINTS // 2:], imag[POINTS // 2:]
    twiddle_real, twiddle_imag = twiddle(((k >> stage) << stage) << 1)

    upper_real = (a_real + b_real + 1) >> 1
    upper_imag = (a_imag + b_imag + 1) >> 1
    diff_real = a_real - b_real
    diff_imag = a_imag - b_imag
    product_real = diff_real * twiddle_real - diff_imag * twiddle_imag + (1 << 15)
    product_imag = diff_real * twiddle_imag + diff_imag * twiddle_real + (1 << 15)
    lower_real = wrap(product_real >> 16, 16)
    lower_imag = wrap(product_imag >> 16, 16)

    out_real = np.empty(POINTS, dtype=np.int64)
    out_imag = np.empty(POINTS, dtype=np.int64)
    out_real[0::2], out_imag[0::2] = upper_real, upper_imag
    out_real[1::2], out_imag[1::2] = lower_real, lower_imag
    return out_real, out_imag


def transform(real, imag):
    """Nine passes; position p of the result holds Z[bit_reverse(p)]."""
    for stage in range(PASSES):
        real, imag = butterfly_pass(real, imag, stage)
    return real, imag


def split_bin(real, imag, k):
    """Real-sequence bin X[k] (18-bit parts) from the packed transform."""
    first = bit_reverse(k % POINTS, PASSES)
    second = bit_reverse((POINTS - k) % POINTS, PASSES)
    a_real, a_imag = int(real[first]), int(imag[first])
    c_real, c_imag = int(real[second]), int(imag[second])
    sum_real, sum_imag = a_real + c_real, a_imag - c_imag
    diff_real, diff_imag = a_real - c_real, a_imag + c_imag
    twiddle_real, twiddle_imag = twiddle(k + 256)
    twiddle_real, twiddle_imag = int(twiddle_real), int(twiddle_imag)
    total_real = (sum_real << 15) + diff_real * twiddle_real - diff_imag * twiddle_imag + (1 << 15)
    total_imag = (sum_imag << 15) + diff_real * twiddle_imag + diff_imag * twiddle_real + (1 << 15)
    return int(wrap(total_real >> 16, 18)), int(wrap(total_imag >> 16, 18))


def window_score(line_power, reference_sum):
    """Line power over the mean floor power, 8 P / (1 + sum of 8 floor bins)."""
    quotient = (line_power << 3) // (reference_sum + 1)
    return min(quotient, (1 << SCORE_BITS) - 1)


def peak_search(real, imag, width):
    """Window whose line stands out most from its floor, and its peak bin."""
    best_score, best_bin, best_value = 0, 0, (0, 0)
    for code in range(WIDTH_LAST_RATE[width & 3] + 1):
        line_power, line_bin, line_value = 0, 0, (0, 0)
        for k in WINDOW_BINS[code]:
            x_real, x_imag = split_bin(real, imag, k)
            power = x_real * x_real + x_imag * x_imag
            if power > line_power:
                line_power, line_bin, line_value = power, k, (x_real, x_imag)
        reference_sum = 0
        for k in REFERENCE_BINS[code]:
            x_real, x_imag = split_bin(real, imag, k)
            reference_sum += x_real * x_real + x_imag * x_imag
        score = window_score(line_power, reference_sum)
        if score > best_score:
            best_score, best_bin, best_value = score, line_bin, line_value
    return best_bin, best_value, best_score


def cordic_phase(x_real, x_imag):
    """Vectoring CORDIC; angle of (x_real, x_imag) in 1/65536 of a turn."""
    x = x_real << CORDIC_GUARD
    y = x_imag << CORDIC_GUARD
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, 1 << (PHASE_BITS - 2)
        else:
            x, y, angle = -y, x, -(1 << (PHASE_BITS - 2))

    # arithmetic shifts round toward minus infinity, as x >>> step does
    for step in range(CORDIC_STEPS):
        x_shift = x >> step
        y_shift = y >> step
        if y >= 0:
            x, y, angle = x + y_shift, y - x_shift, angle + CORDIC_ANGLES[step]
        else:
            x, y, angle = x - y_shift, y + x_shift, angle - CORDIC_ANGLES[step]
        x = int(wrap(x, CORDIC_WIDTH))
        y = int(wrap(y, CORDIC_WIDTH))
    return angle & ((1 << PHASE_BITS) - 1)


# ----------------------------------------------------------------------------
# Burst
# ----------------------------------------------------------------------------

def engine(samples_i, samples_q, length, power_sum, width):
    """Result of one burst: peak bin, phase, mean, score and the peak's value."""
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    mean = divide_mean(power_sum, length)
    real, imag = load(samples_i, samples_q, length, mean)
    real, imag = transform(real, imag)
    peak_bin, peak_value, score = peak_search(real, imag, width)
    phase = cordic_phase(*peak_value) if score > 0 else 0
    return {
        "peak_bin":   peak_bin,
        "phase":      phase,
        "mean":       mean,
        "peak_value": peak_value,
        "score":      score,
    }


def power_sum_of(samples_i, samples_q, length):
    """Lane accumulation of e_i over the stored samples."""
    return int(np.sum(envelope(samples_i[:length], samples_q[:length]))) & ((1 << 27) - 1)
