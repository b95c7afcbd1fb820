# ----------------------------------------------------------------------------
# ddc.py
# Bit-exact model of one DDC lane slot
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Word formats and timing
# ----------------------------------------------------------------------------

FRAME_SAMPLES   = 16          # wideband samples per frame and per output sample
PHASE_MASK      = (1 << 24) - 1
FRAME_MASK      = (1 << 24) - 1
CIC_BITS        = 26          # 14-bit mixer output plus 4 x log2(8) growth
MIXER_SHIFT     = 11          # oscillator amplitude 4095, so the mixer gain is about 2
CIC_SHIFT       = 12          # CIC gain 8^4
HALFBAND_SHIFT  = 12
CHANNEL_SHIFT   = 13
WORD_LIMIT      = 1 << 13     # mixer, CIC and half-band outputs are 14-bit
OUTPUT_MAX      = 32767

# Group delay of CIC, half-band and channel filter is 550 wideband samples, so
# the output computed from the half-band sample of frame F is centered in
# frame F - 34 and carries that frame as its label.
OUTPUT_DELAY_FRAMES = 34

# ----------------------------------------------------------------------------
# Oscillator tables
# ----------------------------------------------------------------------------

# Entry j holds u with 2u + 1 the odd integer nearest to 4095 sin (or cos) of
# 2 pi (j + 0.5) / 1024, for the first octant. The odd form makes negation a
# bitwise inversion of u.
SINE_TABLE = [
        6,    18,    31,    43,    56,    69,    81,    94,   106,   119,   131,   144,   156,   169,   181,   194,
      206,   219,   231,   244,   256,   269,   281,   294,   306,   319,   331,   343,   356,   368,   380,   393,
      405,   417,   430,   442,   454,   466,   479,   491,   503,   515,   527,   540,   552,   564,   576,   588,
      600,   612,   624,   636,   648,   660,   672,   683,   695,   707,   719,   731,   742,   754,   766,   777,
      789,   800,   812,   823,   835,   846,   858,   869,   881,   892,   903,   914,   926,   937,   948,   959,
      970,   981,   992,  1003,  1014,  1025,  1036,  1047,  1058,  1068,  1079,  1090,  1100,  1111,  1121,  1132,
     1142,  1153,  1163,  1173,  1184,  1194,  1204,  1214,  1224,  1234,  1244,  1254,  1264,  1274,  1284,  1294,
     1303,  1313,  1323,  1332,  1342,  1351,  1360,  1370,  1379,  1388,  1398,  1407,  1416,  1425,  1434,  1443,
]

COSINE_TABLE = [
     2047,  2047,  2047,  2047,  2046,  2046,  2045,  2045,  2044,  2044,  2043,  2042,  2041,  2040,  2039,  2038,
     2037,  2035,  2034,  2032,  2031,  2029,  2028,  2026,  2024,  2022,  2020,  2018,  2016,  2014,  2011,  2009,
     2006,  2004,  2001,  1999,  1996,  1993,  1990,  1987,  1984,  1981,  1978,  1974,  1971,  1968,  1964,  1961,
     1957,  1953,  1949,  1946,  1942,  1938,  1934,  1929,  1925,  1921,  1917,  1912,  1908,  1903,  1898,  1894,
     1889,  1884,  1879,  1874,  1869,  1864,  1858,  1853,  1848,  1842,  1837,  1831,  1826,  1820,  1814,  1808,
     1802,  1796,  1790,  1784,  1778,  1772,  1765,  1759,  1752,  1746,  1739,  1733,  1726,  1719,  1712,  1705,
     1698,  1691,  1684,  1677,  1670,  1663,  1655,  1648,  1640,  1633,  1625,  1617,  1610,  1602,  1594,  1586,
     1578,  1570,  1562,  1554,  1546,  1538,  1529,  1521,  1512,  1504,  1495,  1487,  1478,  1469,  1461,  1452,
]

# ----------------------------------------------------------------------------
# Filter coefficients
# ----------------------------------------------------------------------------

# Half-band, 11 taps over 4096: center, then the taps 1, 3 and 5 samples away
HALFBAND_CENTER = 2048
HALFBAND_TAPS   = (1226, -246, 44)

# Channel filter, 63 symmetric taps over 8192, taps 0 to 31 (31 is the center),
# one set per width code; code 3 uses the 6.4 MHz set
CHANNEL_TAPS = {
    0: [  -128,    -93,    -32,     51,    150,    254,    349,    419,
           449,    426,    341,    192,    -14,   -263,   -531,   -790,
         -1003,  -1136,  -1153,  -1026,   -736,   -277,    344,   1104,
          1968,   2887,   3805,   4664,   5404,   5974,   6334,   6457],
    1: [   213,    129,    -38,   -226,   -354,   -346,   -178,    106,
           401,    574,    523,    227,   -230,   -673,   -903,   -773,
          -270,    459,   1137,   1453,   1184,    308,   -942,  -2117,
         -2675,  -2157,   -363,   2548,   6056,   9407,  11815,  12690],
    2: [    53,     14,   -130,   -196,    -11,    257,    216,   -175,
          -403,    -52,    477,    380,   -354,   -702,     -3,    874,
           550,   -749,  -1154,    225,   1600,    710,  -1621,  -1956,
           926,   3308,    869,  -4486,  -4822,   4877,  19137,  25968],
}

WIDTH_MHZ = {0: 1.6, 1: 3.2, 2: 6.4, 3: 6.4}


def channel_taps(width):
    half = CHANNEL_TAPS[2 if width >= 2 else width]
    return np.array(half + half[-2::-1], dtype=np.int64)


# ----------------------------------------------------------------------------
# Oscillator
# ----------------------------------------------------------------------------

def oscillator(phase):
    """Odd-valued 13-bit cosine and sine for 24-bit phases (arrays)."""
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    index = phase >> 14
    octant = index >> 7
    entry = index & 127
    entry = np.where(octant & 1, entry ^ 127, entry)
    sine_table = np.array(SINE_TABLE, dtype=np.int64)
    cosine_table = np.array(COSINE_TABLE, dtype=np.int64)
    swap = ((octant >> 0) ^ (octant >> 1)) & 1
    cosine_u = np.where(swap, sine_table[entry], cosine_table[entry])
    sine_u = np.where(swap, cosine_table[entry], sine_table[entry])
    cosine_u = np.where(((octant >> 1) ^ (octant >> 2)) & 1, ~cosine_u, cosine_u)
    sine_u = np.where((octant >> 2) & 1, ~sine_u, sine_u)
    return 2 * cosine_u + 1, 2 * sine_u + 1


# ----------------------------------------------------------------------------
# Signal chain
# ----------------------------------------------------------------------------

def _check_range(values, limit, name):
    if values.size and (values.max() >= limit or values.min() < -limit):
        raise ValueError("%s exceeds its word" % name)


def _wrap(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def _cic(mixed):
    mask = (1 << CIC_BITS) - 1
    stage = mixed & mask
    for _ in range(4):
        stage = np.cumsum(stage) & mask
    decimated = stage[7::8]
    for _ in range(4):
        previous = np.concatenate(([0], decimated[:-1]))
        decimated = (decimated - previous) & mask
    decimated = _wrap(decimated, CIC_BITS)
    result = (decimated + (1 << (CIC_SHIFT - 1))) >> CIC_SHIFT
    _check_range(result, WORD_LIMIT, "CIC output")
    return result


def _halfband(cic):
    padded = np.concatenate((np.zeros(10, dtype=np.int64), cic))
    newest = np.arange(1, len(cic), 2) + 10

    def tap(delay):
        return padded[newest - delay]

    total = (HALFBAND_CENTER * tap(5)
             + HALFBAND_TAPS[0] * (tap(4) + tap(6))
             + HALFBAND_TAPS[1] * (tap(2) + tap(8))
             + HALFBAND_TAPS[2] * (tap(0) + tap(10))
             + (1 << (HALFBAND_SHIFT - 1)))
    result = total >> HALFBAND_SHIFT
    _check_range(result, WORD_LIMIT, "half-band output")
    return result


def _channel(halfband, width):
    taps = channel_taps(width)
    padded = np.concatenate((np.zeros(62, dtype=np.int64), halfband))
    total = np.zeros(len(halfband), dtype=np.int64)
    for k in range(63):
        total += taps[k] * padded[62 - k:62 - k + len(halfband)]
    _check_range(total, 1 << 31, "channel accumulator")
    result = (total + (1 << (CHANNEL_SHIFT - 1))) >> CHANNEL_SHIFT
    return np.clip(result, -OUTPUT_MAX - 1, OUTPUT_MAX)


def ddc(wideband_i, wideband_q, freq, width, clear_frame):
    """Outputs of one lane slot after a clear, as a dict label -> (I, Q).

    wideband_i and wideband_q hold the delayed stream from sample 0 of frame 0
    (12-bit two's complement); frames before frame 0 are zero. The slot state
    is zero before sample 0 of clear_frame. The output computed from the
    half-band sample of frame F (F >= clear_frame) carries the label F - 34,
    modulo 2^24.
    """
    start = clear_frame * FRAME_SAMPLES
    frames = (len(wideband_i) - start) // FRAME_SAMPLES
    stop = start + frames * FRAME_SAMPLES
    x_i = np.asarray(wideband_i[max(start, 0):stop], dtype=np.int64)
    x_q = np.asarray(wideband_q[max(start, 0):stop], dtype=np.int64)

    # the delay line gives zeros for the frames before frame 0
    if start < 0:
        x_i = np.concatenate((np.zeros(-start, dtype=np.int64), x_i))
        x_q = np.concatenate((np.zeros(-start, dtype=np.int64), x_q))

    # oscillator and mixer
    count = np.arange(len(x_i), dtype=np.int64)
    cosine, sine = oscillator(count * (freq & PHASE_MASK))
    rounding = 1 << (MIXER_SHIFT - 1)
    mixed_i = (x_i * cosine + x_q * sine + rounding) >> MIXER_SHIFT
    mixed_q = (x_q * cosine - x_i * sine + rounding) >> MIXER_SHIFT
    _check_range(mixed_i, WORD_LIMIT, "mixer output")
    _check_range(mixed_q, WORD_LIMIT, "mixer output")

    # CIC, half-band and channel filter
    out_i = _channel(_halfband(_cic(mixed_i)), width)
    out_q = _channel(_halfband(_cic(mixed_q)), width)

    outputs = {}
    for k in range(frames):
        label = (clear_frame + k - OUTPUT_DELAY_FRAMES) & FRAME_MASK
        outputs[label] = (int(out_i[k]), int(out_q[k]))
    return outputs


# ----------------------------------------------------------------------------
# Frequency response and adjacent-channel rejection
# ----------------------------------------------------------------------------

def response(width, offset_mhz):
    """Gain from a wideband tone at offset_mhz from the lane center to the output."""
    f = np.asarray(offset_mhz, dtype=float)
    angle = np.pi * f / 250.0
    sine = np.sin(angle)
    safe = np.where(np.abs(sine) < 1e-12, 1.0, sine)
    cic = np.where(np.abs(sine) < 1e-12, 1.0, np.sin(8 * angle) / (8 * safe)) ** 4
    halfband = (HALFBAND_CENTER + 2 * sum(
        c * np.cos(2 * np.pi * f * d / 31.25) for c, d in zip(HALFBAND_TAPS, (1, 3, 5)))) / 4096.0
    taps = channel_taps(width)
    channel = (taps[31] + 2 * sum(
        taps[31 - d] * np.cos(2 * np.pi * f * d / 15.625) for d in range(1, 32))) / 8192.0
    return 4095.0 / 2048.0 * cic * halfband * channel


def raised_cosine_psd(offset_mhz, rate_msym, rolloff=0.25):
    a = np.abs(offset_mhz)
    inner = (1 - rolloff) * rate_msym / 2
    outer = (1 + rolloff) * rate_msym / 2
    edge = 0.5 * (1 + np.cos(np.pi / (rolloff * rate_msym) * (a - inner)))
    return np.where(a <= inner, 1.0, np.where(a >= outer, 0.0, edge))


def adjacent_rejection_db(width, both_sides=False):
    """Output power of the wanted channel over that of its neighbours.

    All are SC-QAM at the widest rate of the width (roll-off 0.25) and at
    equal level, centered one channel width apart; one neighbour, or one on
    each side.
    """
    spacing = WIDTH_MHZ[width]
    rate = spacing / 1.25
    f = np.linspace(-3.0 * spacing, 3.0 * spacing, 30001)
    gain = response(width, f) ** 2
    wanted = np.sum(gain * raised_cosine_psd(f, rate))
    neighbours = np.sum(gain * raised_cosine_psd(f - spacing, rate))
    if both_sides:
        neighbours += np.sum(gain * raised_cosine_psd(f + spacing, rate))
    return 10 * np.log10(wanted / neighbours)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    for code in (0, 1, 2):
        spacing = WIDTH_MHZ[code]
        rate = spacing / 1.25
        band = np.linspace(-spacing / 2, spacing / 2, 2001)
        print("width %.1f MHz  rejection %.1f dB (both neighbours %.1f dB)  peak gain %.3f  "
              "gain at R/2 %.3f  gain at edge %.3f" % (
                  spacing, adjacent_rejection_db(code), adjacent_rejection_db(code, True),
                  np.max(np.abs(response(code, band))) / 15.0,
                  response(code, rate / 2) / 15.0, response(code, spacing / 2) / 15.0))
    lanes = 2
    print("channel filter store %d bits (%d lanes x I, Q x 64 words x 14 bits), taps %d bits" % (
        lanes * 2 * 64 * 14, lanes, 3 * 32 * 16))
