# ----------------------------------------------------------------------------
# detector.py
# Bit-exact models of the bin detector and channel monitor
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CHANNELS       = 8
FRAME_BITS     = 24
POWER_MAX      = (1 << 16) - 1

# bin detector, det_* one clk_quarter cycle after bin_*
BIN_SHIFT      = 3
LATENCY        = 1

# channel monitor
PHASE_BITS     = 20
TABLE_BITS     = 6
BIN_DROP       = 2           # bins enter the mixer without their 2 lowest bits
TABLE_SCALE    = 128
MIX_SHIFT      = 7
MONITOR_SHIFT  = 5

# one-pole shift of the two channel filters, by CH_CTRL.width; the power
# average uses one more
FILTER_SHIFT   = {0: 4, 1: 3, 2: 2, 3: 2}
AVERAGE_EXTRA  = 1

# event of channel c, in clk_quarter cycles after the frame's bin_last, is
# EVENT_LATENCY + 2 c
EVENT_LATENCY  = 7

DEFAULT_CONFIG = {
    "enable":    0,
    "bin_on":    0x0400,
    "bin_off":   0x0200,
    "ch_enable": [0] * CHANNELS,
    "ch_width":  [0] * CHANNELS,
    "ch_freq":   [0] * CHANNELS,
    "ch_thresh": [0x0100] * CHANNELS,
}

# cos and sin of 2 pi k / 64, rounded to 1/128
TABLE = tuple((int(round(TABLE_SCALE * np.cos(2 * np.pi * k / (1 << TABLE_BITS)))),
               int(round(TABLE_SCALE * np.sin(2 * np.pi * k / (1 << TABLE_BITS)))))
              for k in range(1 << TABLE_BITS))


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def frame_config(cfg, frame):
    # A list gives the settings in force for each frame; a dict holds for all.
    # The hardware reads a frame's settings from its first bin to its last
    # channel's average, through copies one to three clk_quarter cycles behind
    # the shadow, and in a steady stream these spans overlap: a change takes
    # effect at a frame boundary only when it lands in a pause between frames.
    if isinstance(cfg, dict):
        merged = dict(DEFAULT_CONFIG)
        merged.update(cfg)
        return merged
    merged = dict(DEFAULT_CONFIG)
    merged.update(cfg[min(frame, len(cfg) - 1)])
    return merged


def channel_bin(freq):
    freq &= (1 << 24) - 1
    return ((freq + (1 << 19)) >> 20) & 15


def channel_offset(freq):
    offset = freq & ((1 << PHASE_BITS) - 1)
    if offset >= 1 << (PHASE_BITS - 1):
        offset -= 1 << PHASE_BITS
    return offset


# ----------------------------------------------------------------------------
# Bin detector
# ----------------------------------------------------------------------------

def detect(frames, cfg):
    """Occupied flag of every bin, per frame, in the frame's output order."""
    state = [0] * 16
    occupied = [0] * 16
    flags = []
    for number, frame in enumerate(frames):
        settings = frame_config(cfg, number)
        row = []
        for index, _re, _im, power in frame:
            state[index] += power - (state[index] >> BIN_SHIFT)
            smoothed = state[index] >> BIN_SHIFT
            if occupied[index]:
                occupied[index] = int(smoothed >= settings["bin_off"])
            else:
                occupied[index] = int(smoothed >= settings["bin_on"])
            row.append(occupied[index])
        flags.append(row)
    return flags


# ----------------------------------------------------------------------------
# Channel monitor
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def monitor_run(frames, cfg):
    """Events and the monitor power of every channel in every frame."""
    phase = [0] * CHANNELS
    first_re = [0] * CHANNELS
    first_im = [0] * CHANNELS
    second_re = [0] * CHANNELS
    second_im = [0] * CHANNELS
    average = [0] * CHANNELS
    burst = [0] * CHANNELS
    events = []
    powers = np.zeros((len(frames), CHANNELS), dtype=np.int64)

    for number, frame in enumerate(frames):
        settings = frame_config(cfg, number)
        bins = {index: (re >> BIN_DROP, im >> BIN_DROP) for index, re, im, _power in frame}
        for c in range(CHANNELS):
            freq = settings["ch_freq"][c]
            shift = FILTER_SHIFT[settings["ch_width"][c] & 3]
            thresh = settings["ch_thresh"][c]
            re, im = bins[channel_bin(freq)]

            # offset mixer
            cos, sin = TABLE[phase[c] >> (PHASE_BITS - TABLE_BITS)]
            mix_re = round_shift(re * cos + im * sin, MIX_SHIFT)
            mix_im = round_shift(im * cos - re * sin, MIX_SHIFT)
            phase[c] = (phase[c] + channel_offset(freq)) & ((1 << PHASE_BITS) - 1)

            # channel filters
            first_re[c] += mix_re - (first_re[c] >> shift)
            first_im[c] += mix_im - (first_im[c] >> shift)
            second_re[c] += (first_re[c] >> shift) - (second_re[c] >> shift)
            second_im[c] += (first_im[c] >> shift) - (second_im[c] >> shift)
            out_re = second_re[c] >> shift
            out_im = second_im[c] >> shift

            # power and its average
            power = min((out_re * out_re + out_im * out_im) >> MONITOR_SHIFT, POWER_MAX)
            average_shift = shift + AVERAGE_EXTRA
            average[c] += power - (average[c] >> average_shift)
            level = average[c] >> average_shift
            powers[number, c] = level

            # hysteresis and events
            enabled = settings["ch_enable"][c] & 1
            if burst[c]:
                if not enabled or level < (thresh >> 1):
                    burst[c] = 0
                    events.append((number & ((1 << FRAME_BITS) - 1), c, 0))
            elif enabled and settings["enable"] and level >= thresh:
                burst[c] = 1
                events.append((number & ((1 << FRAME_BITS) - 1), c, 1))
    return events, powers


def monitor(frames, cfg):
    """Start and end events (frame, channel, is_start) in the order they are raised."""
    events, _powers = monitor_run(frames, cfg)
    return events


def channel_power(frames, cfg):
    """Monitor power, frames x channels, as compared with CH_THRESH."""
    _events, powers = monitor_run(frames, cfg)
    return powers
