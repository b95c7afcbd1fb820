# ----------------------------------------------------------------------------
# channelizer.py
# Bit-exact model of the windowed 16-point channelizer
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POINTS         = 16
SAMPLE_BITS    = 12
WINDOW_BITS    = 11          # unsigned, 1024 = 1.0
WINDOW_SHIFT   = 8           # windowed sample keeps 2 fraction bits
TWIDDLE_SHIFT  = 10          # signed, 1024 = 1.0
OUTPUT_SHIFT   = 2           # drops the 2 fraction bits of the window
BIN_BITS       = 16
POWER_SHIFT    = 12
POWER_MAX      = (1 << 16) - 1

# clk_quarter cycles from the frame's last sample at wb_valid to bin_last
LATENCY        = 22

# Periodic Hann window, 0.5 - 0.5 cos(2 pi n / 16), rounded to 1/1024
WINDOW = tuple(int(round(1024 * (0.5 - 0.5 * np.cos(2 * np.pi * n / POINTS)))) for n in range(POINTS))

OUTPUT_ORDER = tuple(int(format(p, "04b")[::-1], 2) for p in range(POINTS))


def twiddle_exponent(position):
    # Stage-2 output position 8*k1 + 4*k2 + n3 takes W16^(n3 * (k1 + 2*k2))
    k1 = (position >> 3) & 1
    k2 = (position >> 2) & 1
    n3 = position & 3
    return n3 * (k1 + 2 * k2)


def twiddle_word(exponent):
    # W16^e = c - j s
    angle = 2 * np.pi * exponent / POINTS
    c = int(round((1 << TWIDDLE_SHIFT) * np.cos(angle)))
    s = int(round((1 << TWIDDLE_SHIFT) * np.sin(angle)))
    return c, s


TWIDDLE = tuple(twiddle_word(twiddle_exponent(p)) for p in range(POINTS))


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    # symmetric, so that |re| and |im| fit bits - 1 bits unsigned
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high, high)


def rotate_minus_j(re, im):
    return im, -re


# ----------------------------------------------------------------------------
# Radix-2^2 decimation in frequency, one row per frame
# ----------------------------------------------------------------------------

def butterfly_stage(re, im, span, rotate):
    # span-point butterflies in groups of 2*span; with rotate, the second
    # input of every other group's second half is multiplied by -j
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for group in range(0, POINTS, 2 * span):
        for n in range(span):
            a = group + n
            b = group + n + span
            b_re = re[:, b]
            b_im = im[:, b]
            if rotate and (b & (span << 1)) and (b & span):
                b_re, b_im = rotate_minus_j(b_re, b_im)
            out_re[:, a] = re[:, a] + b_re
            out_im[:, a] = im[:, a] + b_im
            out_re[:, b] = re[:, a] - b_re
            out_im[:, b] = im[:, a] - b_im
    return out_re, out_im


def twiddle_stage(re, im):
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for p in range(POINTS):
        c, s = TWIDDLE[p]
        out_re[:, p] = round_shift(re[:, p] * c + im[:, p] * s, TWIDDLE_SHIFT)
        out_im[:, p] = round_shift(im[:, p] * c - re[:, p] * s, TWIDDLE_SHIFT)
    return out_re, out_im


def transform(i, q):
    """Bins of every whole frame, in output order: (index, re, im, power) arrays of shape (frames, 16)."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    frames = min(i.size, q.size) // POINTS
    i = i[:frames * POINTS].reshape(frames, POINTS)
    q = q[:frames * POINTS].reshape(frames, POINTS)

    # window
    window = np.array(WINDOW, dtype=np.int64)
    re = round_shift(i * window, WINDOW_SHIFT)
    im = round_shift(q * window, WINDOW_SHIFT)

    # butterflies and twiddles
    re, im = butterfly_stage(re, im, 8, False)
    re, im = butterfly_stage(re, im, 4, True)
    re, im = twiddle_stage(re, im)
    re, im = butterfly_stage(re, im, 2, False)
    re, im = butterfly_stage(re, im, 1, True)

    # output word and bin power
    re = saturate(round_shift(re, OUTPUT_SHIFT), BIN_BITS)
    im = saturate(round_shift(im, OUTPUT_SHIFT), BIN_BITS)
    power = np.minimum((re * re + im * im) >> POWER_SHIFT, POWER_MAX)
    index = np.tile(np.array(OUTPUT_ORDER, dtype=np.int64), (frames, 1))
    return index, re, im, power


def channelize(i, q):
    """List of frames, each a list of 16 (bin, re, im, power) in output order."""
    index, re, im, power = transform(i, q)
    return [[(int(index[f, p]), int(re[f, p]), int(im[f, p]), int(power[f, p])) for p in range(POINTS)]
            for f in range(index.shape[0])]
