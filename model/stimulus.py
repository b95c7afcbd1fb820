# ----------------------------------------------------------------------------
# stimulus.py
# SC-QAM burst generator for the wideband input
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLE_RATE    = 250.0e6
FRAME_SAMPLES  = 16
FULL_SCALE     = 2048
ROLL_OFF       = 0.25
PULSE_SPAN     = 8
FREQUENCY_BITS = 24

RATES = (0.16e6, 0.32e6, 0.64e6, 1.28e6, 2.56e6, 5.12e6)

CONSTELLATION_CODES = {
    "qpsk":  1,
    "16qam": 2,
    "64qam": 3,
}

CONSTELLATION_LEVELS = {
    "qpsk":  2,
    "16qam": 4,
    "64qam": 8,
}


# ----------------------------------------------------------------------------
# Frequency words
# ----------------------------------------------------------------------------

def frequency_word(frequency):
    word = int(round(frequency / SAMPLE_RATE * (1 << FREQUENCY_BITS)))
    return word & ((1 << FREQUENCY_BITS) - 1)


def word_frequency(word):
    word &= (1 << FREQUENCY_BITS) - 1
    if word >= 1 << (FREQUENCY_BITS - 1):
        word -= 1 << FREQUENCY_BITS
    return word * SAMPLE_RATE / (1 << FREQUENCY_BITS)


def rate_code(rate):
    for code, value in enumerate(RATES):
        if abs(rate - value) < 1.0:
            return code
    return 7


# ----------------------------------------------------------------------------
# Burst description
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Burst:
    frequency:     float
    rate:          float
    constellation: str
    start:         int
    symbols:       int
    level:         float
    timing_phase:  float = 0.0
    carrier_phase: float = 0.0
    seed:          int = 1

    @property
    def period(self):
        return SAMPLE_RATE / self.rate

    @property
    def first_center(self):
        return self.start + self.timing_phase * self.period

    @property
    def last_center(self):
        return self.first_center + (self.symbols - 1) * self.period

    def symbol_phase(self, time):
        # Position of the first symbol center at or after `time`, in symbols (0 to 1)
        return ((self.first_center - time) / self.period) % 1.0


# ----------------------------------------------------------------------------
# Pulse and symbols
# ----------------------------------------------------------------------------

def root_raised_cosine(x, beta=ROLL_OFF):
    x = np.asarray(x, dtype=float)
    singular = np.isclose(np.abs(x), 1.0 / (4.0 * beta))
    center = np.isclose(x, 0.0)
    safe = np.where(singular | center, 0.5, x)

    numerator = np.sin(np.pi * safe * (1.0 - beta)) + 4.0 * beta * safe * np.cos(np.pi * safe * (1.0 + beta))
    denominator = np.pi * safe * (1.0 - (4.0 * beta * safe) ** 2)
    pulse = numerator / denominator

    edge = beta / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * beta))
                                  + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * beta)))
    pulse = np.where(singular, edge, pulse)
    pulse = np.where(center, 1.0 - beta + 4.0 * beta / np.pi, pulse)
    return pulse


def constellation_points(name):
    levels = CONSTELLATION_LEVELS[name]
    axis = np.arange(-(levels - 1), levels, 2, dtype=float)
    points = (axis[:, None] + 1j * axis[None, :]).ravel()
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def balanced_symbols(name, count, rng):
    # Every point occurs equally often (the remainder drawn at random), so the
    # sample moments of a short burst stay at the constellation's own values.
    points = constellation_points(name)
    whole, remainder = divmod(count, points.size)
    chosen = np.concatenate([np.tile(points, whole), rng.choice(points, remainder, replace=False)])
    return rng.permutation(chosen)


# ----------------------------------------------------------------------------
# Burst synthesis
# ----------------------------------------------------------------------------

def burst_waveform(burst):
    rng = np.random.default_rng(burst.seed)
    symbols = balanced_symbols(burst.constellation, burst.symbols, rng)

    period = burst.period
    first = int(np.floor(burst.first_center - PULSE_SPAN * period))
    last = int(np.ceil(burst.last_center + PULSE_SPAN * period))
    first = max(first, 0)
    index = np.arange(first, last + 1)

    position = (index - burst.first_center) / period
    nearest = np.floor(position).astype(int)
    baseband = np.zeros(index.size, dtype=complex)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        k = nearest + offset
        inside = (k >= 0) & (k < burst.symbols)
        baseband[inside] += symbols[k[inside]] * root_raised_cosine(position[inside] - k[inside])

    amplitude = FULL_SCALE * 10.0 ** (burst.level / 20.0)
    carrier = np.exp(1j * (2.0 * np.pi * burst.frequency * (index - burst.first_center) / SAMPLE_RATE
                           + burst.carrier_phase))
    return first, amplitude * baseband * carrier


@dataclass
class Stimulus:
    i:       np.ndarray
    q:       np.ndarray
    bursts:  list
    clipped: int


def synthesize(bursts, length, noise_level=None, seed=0):
    signal = np.zeros(length, dtype=complex)
    for burst in bursts:
        first, waveform = burst_waveform(burst)
        stop = min(first + waveform.size, length)
        if stop > first:
            signal[first:stop] += waveform[:stop - first]

    if noise_level is not None:
        rng = np.random.default_rng(seed)
        sigma = FULL_SCALE * 10.0 ** (noise_level / 20.0) / np.sqrt(2.0)
        signal += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))

    # Round and saturate to 12-bit two's complement
    i = np.rint(signal.real)
    q = np.rint(signal.imag)
    clipped = int(np.count_nonzero((i < -FULL_SCALE) | (i > FULL_SCALE - 1)
                                   | (q < -FULL_SCALE) | (q > FULL_SCALE - 1)))
    i = np.clip(i, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q = np.clip(q, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return Stimulus(i=i, q=q, bursts=list(bursts), clipped=clipped)


# ----------------------------------------------------------------------------
# Truth
# ----------------------------------------------------------------------------

def truth(burst):
    return {
        "frequency":     burst.frequency,
        "word":          frequency_word(burst.frequency),
        "rate_code":     rate_code(burst.rate),
        "constellation": CONSTELLATION_CODES[burst.constellation],
        "symbols":       burst.symbols,
        "period":        burst.period,
        "first_center":  burst.first_center,
        "first_frame":   int(np.floor(burst.first_center)) // FRAME_SAMPLES,
        "last_frame":    int(np.floor(burst.last_center)) // FRAME_SAMPLES,
        "level":         burst.level,
    }


def timing_phase(burst, time):
    """Position of the first symbol center at or after a wideband time, in 1/256 symbol."""
    return int(round(256 * burst.symbol_phase(time))) & 255
