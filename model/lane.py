# ----------------------------------------------------------------------------
# lane.py
# Capture, confirmation and lane allocation rules
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Capture window and confirmation
# ----------------------------------------------------------------------------

FRAME_MASK     = (1 << 24) - 1
DELAY_FRAMES   = 32           # delay line, 512 wideband samples
LEAD_FRAMES    = 24           # stored sample 0 is delayed frame Fs - 24
TRAIL_FRAMES   = 8            # the last stored frame is Fe + 8
MAX_LENGTH     = 1024
CONFIRM_FIRST  = 24
CONFIRM_LAST   = 87
CONFIRM_SHIFT  = 6
POWER_SHIFT    = 15
POWER_SUM_BITS = 27

# ----------------------------------------------------------------------------
# Timing of the RTL, in clk_core cycles
# ----------------------------------------------------------------------------

# The slot of a lane restarts with delayed frame Fs - 24 when the allocation
# reaches the DDC at least three cycles before the issue of that frame's
# first sample; otherwise with the first frame whose first sample is issued
# that late or later.
RESTART_LEAD = 24

# Lane n receives the output labelled X in the cycle 91 + n cycles after the
# phase-0 cycle that presents the first delayed sample of frame X + 35.
OUTPUT_CYCLE = 91

# Counted from the cycle of that output: a capture that ends with sample X
# pushes its lane into the engine queue COMPLETE_CYCLES later (one more when
# the capture is shorter than 88 samples, since its window closes with that
# sample), and a window that closes low with sample X frees the lane (busy
# falls) RELEASE_CYCLES later. Captures that end in the same frame therefore
# enter the queue in lane order.
COMPLETE_CYCLES = 25
RELEASE_CYCLES  = 25


def clear_frame(start_frame):
    """Delayed frame at which the slot restarts, for a timely allocation."""
    return start_frame - RESTART_LEAD


def capture_frames(start_frame, end_frame):
    """First and last stored frame (unwrapped); end_frame None: no end seen."""
    first = start_frame - LEAD_FRAMES
    last = first + MAX_LENGTH - 1
    if end_frame is not None:
        last = min(last, end_frame + TRAIL_FRAMES)
    return first, last


def power_words(samples_i, samples_q):
    i = np.asarray(samples_i, dtype=np.int64)
    q = np.asarray(samples_q, dtype=np.int64)
    return (i * i + q * q) >> POWER_SHIFT


def confirm_last(length):
    """Index of the stored sample whose power word closes the window."""
    return min(CONFIRM_LAST, length - 1)


def confirm_sum(samples_i, samples_q, length):
    words = power_words(samples_i[:length], samples_q[:length])
    return int(words[CONFIRM_FIRST:CONFIRM_LAST + 1].sum())


def confirmed(samples_i, samples_q, length, confirm):
    return (confirm_sum(samples_i, samples_q, length) >> CONFIRM_SHIFT) >= confirm


def power_sum(samples_i, samples_q, length):
    return int(power_words(samples_i[:length], samples_q[:length]).sum())


def buffer_words(samples_i, samples_q, length):
    """128-bit buffer words: sample i in word i/4, bits [32j+31:32j] = I, Q."""
    words = []
    for w in range((length + 3) // 4):
        word = 0
        for j in range(4):
            k = 4 * w + j
            if k < length:
                sample = ((int(samples_i[k]) & 0xFFFF) << 16) | (int(samples_q[k]) & 0xFFFF)
                word |= sample << (32 * j)
        words.append(word)
    return words


def capture(outputs, start_frame, end_frame, confirm):
    """Stored samples of one capture from the DDC outputs (dict label -> (I, Q)).

    Returns a dict with the samples, length, power sum and confirmation. An
    unconfirmed capture longer than 88 samples stops at its window, so its
    length is that of the samples the lane had stored when it was released.
    """
    first, last = capture_frames(start_frame, end_frame)
    labels = [f & FRAME_MASK for f in range(first, last + 1)]
    samples_i = np.array([outputs[f][0] for f in labels], dtype=np.int64)
    samples_q = np.array([outputs[f][1] for f in labels], dtype=np.int64)
    length = len(labels)
    result = {
        "first":     first,
        "last":      last,
        "length":    length,
        "samples_i": samples_i,
        "samples_q": samples_q,
        "confirmed": confirmed(samples_i, samples_q, length, confirm),
        "power_sum": power_sum(samples_i, samples_q, length),
    }
    result["words"] = buffer_words(samples_i, samples_q, length)
    return result


# ----------------------------------------------------------------------------
# Allocation
# ----------------------------------------------------------------------------

def allocate(busy):
    """Lowest-numbered free lane, or None."""
    for lane, taken in enumerate(busy):
        if not taken:
            return lane
    return None


class Allocator:
    """Lane assignment and end routing, one call per event in arrival order.

    A start takes the lowest free lane and makes that lane the channel's
    latest burst; an end goes to the latest burst's lane, if it has one. A
    lane given to a new burst drops any older channel association, and a
    dropped start leaves its channel without a lane.
    """

    def __init__(self, lanes=2):
        self.busy = [False] * lanes
        self.held = {}
        self.starts = 0
        self.dropped = 0

    def start(self, channel):
        lane = allocate(self.busy)
        if lane is None:
            self.dropped += 1
            self.held.pop(channel, None)
            return None
        self.busy[lane] = True
        self.starts += 1
        for other in [c for c, l in self.held.items() if l == lane]:
            del self.held[other]
        self.held[channel] = lane
        return lane

    def end(self, channel):
        return self.held.pop(channel, None)

    def release(self, lane):
        self.busy[lane] = False


class CompletionQueue:
    """Engine order: by completion cycle, lanes in order within a cycle."""

    def __init__(self):
        self.entries = []

    def push(self, cycle, lane):
        self.entries.append((cycle, lane))
        self.entries.sort()

    def pop(self):
        return self.entries.pop(0)[1] if self.entries else None
