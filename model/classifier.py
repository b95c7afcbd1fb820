# ----------------------------------------------------------------------------
# classifier.py
# Bit-exact model of the rate and constellation classifier
# ----------------------------------------------------------------------------

import numpy as np

import engine

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

RATE_UNKNOWN     = 7
MINIMUM_SYMBOLS  = 64
SAMPLE_LIMIT     = 511
SYMBOL_LIMIT     = 255
FRACTION_BITS    = 6
METRIC_BITS      = 12

# Burst envelope: 16-sample power windows of the scaled samples, each sample
# reduced to a 7-bit magnitude per part. A window belongs to the burst when it
# exceeds a quarter of the window power at the capture's mean, which is
# mean x 2^(15 - 2 shift); the threshold is therefore mean x 2^13 >> 2 shift.
WORD_SAMPLES     = 4
WINDOW_WORDS     = 4
MAGNITUDE_SHIFT  = 2
THRESHOLD_SHIFT  = 13

# Decision levels of -C42 / C21^2 in Q10. Symbols taken from the unmatched
# RRC waveform mix their neighbors, which scales every normalized cumulant by
# sum h^4 / (sum h^2)^2 = 0.969 for roll-off 0.25 sampled on time. Synthetic
# bursts of stimulus.py run through this model give 0.975 for all three
# constellations, so the levels are the midpoints between the theoretical
# values (QPSK 1, 16-QAM 0.68, 64-QAM 0.619) scaled by 0.975.
METRIC_NOISE     = 256      # 0.25: no constellation structure
METRIC_QPSK      = 839      # 0.975 x 0.84
METRIC_16QAM     = 649      # 0.975 x 0.6495

# line position of each rate in Q16 bins: 0.16 Msym/s x 2^c x 1024 / 15.625 MHz
LINE_BASE   = 10.48576
LINE_Q16    = tuple(int(np.floor(LINE_BASE * (1 << code) * 65536.0 + 0.5)) for code in range(6))

# symbol period 3125 x 2^(5 - c) in 1/1024 sample
PERIOD_BASE = 3125


# ----------------------------------------------------------------------------
# Rate and timing phase
# ----------------------------------------------------------------------------

def rate_code(peak_bin, width):
    last = engine.WIDTH_LAST_RATE[width & 3]
    for code in range(last + 1):
        if peak_bin in engine.WINDOW_BINS[code]:
            return code
    return RATE_UNKNOWN


def timing_phase(code, peak_bin, phase, length):
    """First symbol center at or after sample 0, in 1/256 symbol."""
    delta = LINE_Q16[code] - (peak_bin << 16)
    product = delta * (length - 1)
    magnitude = abs(product) + abs(delta)
    flip = (1 << 26) <= magnitude < (1 << 27)
    total = (product >> 3) - (phase << 8) + ((1 << 23) if flip else 0)
    return ((total + (1 << 15)) >> 16) & 255


def sample_shift(mean):
    return (int(mean).bit_length() + 2) >> 1


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------

def scale_samples(samples, shift):
    samples = np.asarray(samples, dtype=np.int64)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((samples + rounding) >> shift, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)


def interpolate(before, current, after, later, fraction):
    """Cubic convolution (Catmull-Rom) in Farrow form, fraction in 1/64."""
    c1 = after - before
    c2 = 2 * before - 5 * current + 4 * after - later
    c3 = -before + 3 * current - 3 * after + later
    t2 = c2 + ((c3 * fraction + 32) >> 6)
    t1 = c1 + ((t2 * fraction + 32) >> 6)
    value = current + ((t1 * fraction + 64) >> 7)
    return int(np.clip(value, -SYMBOL_LIMIT - 1, SYMBOL_LIMIT))


def envelope_threshold(mean):
    return (int(mean) << THRESHOLD_SHIFT) >> (2 * sample_shift(mean))


def envelope_span(samples_i, samples_q, length, mean):
    """First and last buffer word whose window, ending with it, holds the burst.

    A capture with no such window gives (0, 0), which admits no symbol.
    """
    shift = sample_shift(mean)
    words = (length + WORD_SAMPLES - 1) // WORD_SAMPLES
    magnitude_i = np.zeros(words * WORD_SAMPLES, dtype=np.int64)
    magnitude_q = np.zeros(words * WORD_SAMPLES, dtype=np.int64)
    for target, samples in ((magnitude_i, samples_i), (magnitude_q, samples_q)):
        scaled = scale_samples(samples[:length], shift)
        target[:length] = np.where(scaled < 0, ~scaled, scaled) >> MAGNITUDE_SHIFT
    power = (magnitude_i * magnitude_i + magnitude_q * magnitude_q).reshape(words, WORD_SAMPLES).sum(axis=1)
    window = np.convolve(power, np.ones(WINDOW_WORDS, dtype=np.int64))[:words]
    above = np.nonzero(window > envelope_threshold(mean))[0]
    if above.size == 0:
        return 0, 0
    return int(above[0]), int(above[-1])


def symbol_positions(code, phase_256, span):
    """(sample index, fraction) of every symbol whose four samples lie inside the burst.

    The first window above threshold ends at sample 4 first + 3 and the last
    one starts at sample 4 last - 12; a symbol's samples run from index - 1
    to index + 2.
    """
    first, last = span
    lowest = WORD_SAMPLES * first + WORD_SAMPLES
    highest = WORD_SAMPLES * last - (WINDOW_WORDS - 1) * WORD_SAMPLES - 2
    base = PERIOD_BASE << (5 - code)
    position = base * phase_256
    step = base << 8
    positions = []
    while True:
        index = position >> 18
        if index > highest:
            break
        if index >= lowest:
            positions.append((index, (position >> 12) & ((1 << FRACTION_BITS) - 1)))
        position += step
    return positions


def symbols(samples_i, samples_q, code, phase_256, span, mean):
    shift = sample_shift(mean)
    scaled_i = scale_samples(samples_i, shift)
    scaled_q = scale_samples(samples_q, shift)
    result = []
    for index, fraction in symbol_positions(code, phase_256, span):
        window_i = [int(v) for v in scaled_i[index - 1:index + 3]]
        window_q = [int(v) for v in scaled_q[index - 1:index + 3]]
        result.append((interpolate(*window_i, fraction), interpolate(*window_q, fraction)))
    return result


# ----------------------------------------------------------------------------
# Cumulants and decision
# ----------------------------------------------------------------------------

def accumulate(symbol_list):
    count, sum_power, sum_square_real, sum_square_imag, sum_power_square = 0, 0, 0, 0, 0
    for x_real, x_imag in symbol_list:
        real_real = x_real * x_real
        imag_imag = x_imag * x_imag
        power = real_real + imag_imag
        count += 1
        sum_power += power
        sum_square_real += real_real - imag_imag
        sum_square_imag += x_real * x_imag
        sum_power_square += power * power
    return count, sum_power, sum_square_real, sum_square_imag, sum_power_square


def metric(count, sum_power, sum_square_real, sum_square_imag, sum_power_square):
    """-C42 / C21^2 in Q10 (C20 = sum_square_real + j 2 sum_square_imag)."""
    numerator = (2 * sum_power * sum_power + sum_square_real * sum_square_real
                 + 4 * sum_square_imag * sum_square_imag - count * sum_power_square)
    numerator = max(numerator, 0)
    denominator = sum_power * sum_power
    if denominator == 0:
        return (1 << METRIC_BITS) - 1
    return min((numerator << 10) // denominator, (1 << METRIC_BITS) - 1)


def decide(count, sum_power, value):
    if count < MINIMUM_SYMBOLS or sum_power == 0 or value < METRIC_NOISE:
        return 0
    if value >= METRIC_QPSK:
        return 1
    if value >= METRIC_16QAM:
        return 2
    return 3


# ----------------------------------------------------------------------------
# Burst
# ----------------------------------------------------------------------------

def report_word(channel, lane, code, constellation, phase_256, length, start_frame, peak_bin):
    return ((channel & 7) << 61 | (lane & 3) << 59 | (code & 7) << 56 | (constellation & 3) << 54
            | (phase_256 & 255) << 46 | (length & 2047) << 35 | (start_frame & 0xFFFFFF) << 11
            | (peak_bin & 1023))


def classify(samples_i, samples_q, result, length, width, channel, lane, start_frame):
    """Report word and the intermediate figures of one burst."""
    peak_bin, phase, mean = result["peak_bin"], result["phase"], result["mean"]
    code = rate_code(peak_bin, width)
    phase_256, constellation, value = 0, 0, 0
    sums = (0, 0, 0, 0, 0)
    span = (0, 0)
    if code != RATE_UNKNOWN:
        phase_256 = timing_phase(code, peak_bin, phase, length)
        span = envelope_span(samples_i, samples_q, length, mean)
        symbol_list = symbols(samples_i, samples_q, code, phase_256, span, mean)
        sums = accumulate(symbol_list)
        value = metric(*sums)
        constellation = decide(sums[0], sums[1], value)
    word = report_word(channel, lane, code, constellation, phase_256, length, start_frame, peak_bin)
    return {
        "word":          word,
        "rate":          code,
        "constellation": constellation,
        "timing_phase":  phase_256,
        "symbols":       sums[0],
        "metric":        value,
        "sums":          sums,
        "span":          span,
    }
