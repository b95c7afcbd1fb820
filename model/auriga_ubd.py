# ----------------------------------------------------------------------------
# auriga_ubd.py
# Frame-level reference model of the whole block
# ----------------------------------------------------------------------------

import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channelizer
import classifier
import ddc
import detector
import engine
import lane

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES          = 2
CHANNELS       = 8
FRAME_CYCLES   = 64
FRAME_MASK     = (1 << 24) - 1
QUEUE_DEPTH    = 4

REG_CTRL       = 0x004
REG_BIN_THRESH = 0x00C
REG_CH_CTRL    = 0x100
REG_CH_FREQ    = 0x104
REG_CH_THRESH  = 0x108

REGISTER_MASKS = {REG_CTRL: 0x00000001, REG_BIN_THRESH: 0xFFFFFFFF}
for _n in range(CHANNELS):
    REGISTER_MASKS[REG_CH_CTRL + 16 * _n]   = 0x00000007
    REGISTER_MASKS[REG_CH_FREQ + 16 * _n]   = 0x00FFFFFF
    REGISTER_MASKS[REG_CH_THRESH + 16 * _n] = 0xFFFFFFFF

REGISTER_DEFAULTS = {address: 0 for address in REGISTER_MASKS}
REGISTER_DEFAULTS[REG_BIN_THRESH] = 0x02000400
for _n in range(CHANNELS):
    REGISTER_DEFAULTS[REG_CH_THRESH + 16 * _n] = 0x00400100


# ----------------------------------------------------------------------------
# Back-end timing
# ----------------------------------------------------------------------------

# The model computes every output per frame. It places events, captures,
# the engine and the classifier on a clk_core time line only to decide which
# lanes are free at each start, with these durations; FAST and SLOW bound
# what the RTL may take. It leaves out the cycle of each report transfer, the
# rpt_ready pattern beyond "low until the queue is full", the fe_valid
# alignment, the shadow reload after reset (the configuration holds from
# frame 0) and the crossing delay of STATUS and the counters.
@dataclass(frozen=True)
class Timing:
    event_latency:     int
    capture_latency:   int
    engine_cycles:     int
    classifier_cycles: int
    pop_interval:      int


NOMINAL = Timing(event_latency=160, capture_latency=lane.OUTPUT_CYCLE + lane.COMPLETE_CYCLES,
                 engine_cycles=3226, classifier_cycles=2048, pop_interval=1)
FAST    = Timing(event_latency=96, capture_latency=64, engine_cycles=2600, classifier_cycles=256,
                 pop_interval=1)
SLOW    = Timing(event_latency=320, capture_latency=256, engine_cycles=4096, classifier_cycles=4096,
                 pop_interval=2500)


def event_cycle(frame, timing):
    return FRAME_CYCLES * (frame + 1) + timing.event_latency


def stored_cycle(label, timing):
    # The DDC output labelled X is computed from delayed frame X + 34, which
    # arrives 32 frames after undelayed frame X + 34.
    lag = lane.DELAY_FRAMES + ddc.OUTPUT_DELAY_FRAMES
    return FRAME_CYCLES * (label + lag + 1) + timing.capture_latency


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def register_image(writes, image=None):
    image = dict(REGISTER_DEFAULTS if image is None else image)
    for address, data in writes:
        if address in REGISTER_MASKS:
            image[address] = data & REGISTER_MASKS[address]
    return image


def configuration(image):
    return {
        "enable":     image[REG_CTRL] & 1,
        "bin_on":     image[REG_BIN_THRESH] & 0xFFFF,
        "bin_off":    image[REG_BIN_THRESH] >> 16,
        "ch_enable":  [image[REG_CH_CTRL + 16 * n] & 1 for n in range(CHANNELS)],
        "ch_width":   [(image[REG_CH_CTRL + 16 * n] >> 1) & 3 for n in range(CHANNELS)],
        "ch_freq":    [image[REG_CH_FREQ + 16 * n] for n in range(CHANNELS)],
        "ch_thresh":  [image[REG_CH_THRESH + 16 * n] & 0xFFFF for n in range(CHANNELS)],
        "ch_confirm": [image[REG_CH_THRESH + 16 * n] >> 16 for n in range(CHANNELS)],
    }


def configuration_schedule(writes, frames, ahb_reset_frame):
    settings = configuration(register_image(writes))
    if ahb_reset_frame is None:
        return settings, (lambda frame: settings)
    defaults = configuration(register_image([]))
    schedule = [settings] * min(ahb_reset_frame, frames) + [defaults] * max(frames - ahb_reset_frame, 0)
    return schedule, (lambda frame: settings if frame < ahb_reset_frame else defaults)


# ----------------------------------------------------------------------------
# Captures
# ----------------------------------------------------------------------------

@dataclass
class Capture:
    lane:         int
    channel:      int
    freq:         int
    width:        int
    confirm:      int
    start_frame:  int
    end_frame:    int = None
    length:       int = None
    confirmed:    bool = None
    done_cycle:   int = None
    release:      int = None
    stored:       dict = None
    result:       dict = None
    report:       dict = None
    report_cycle: int = None


class Stream:
    def __init__(self, i, q):
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)
        self.frames = len(self.i) // channelizer.POINTS
        self.cache = {}

    def ddc_output(self, capture):
        key = (capture.freq, capture.width, capture.start_frame)
        if key not in self.cache:
            self.cache[key] = ddc.ddc(self.i, self.q, capture.freq, capture.width,
                                      lane.clear_frame(capture.start_frame))
        return self.cache[key]

    def holds(self, label):
        return label + lane.DELAY_FRAMES + ddc.OUTPUT_DELAY_FRAMES < self.frames


def close_window(capture, stream, timing):
    """Confirmation of a capture still open once its window has closed."""
    first, _last = lane.capture_frames(capture.start_frame, None)
    window = first + lane.CONFIRM_LAST
    output = stream.ddc_output(capture)
    samples_i = [output[f & FRAME_MASK][0] for f in range(first, window + 1)]
    samples_q = [output[f & FRAME_MASK][1] for f in range(first, window + 1)]
    capture.confirmed = lane.confirmed(samples_i, samples_q, len(samples_i), capture.confirm)
    if not capture.confirmed:
        capture.length = len(samples_i)
        capture.release = stored_cycle(window, timing)


def settle(capture, stream, timing):
    """Stored samples and completion of a capture whose end is known."""
    first, last = lane.capture_frames(capture.start_frame, capture.end_frame)
    if not stream.holds(last):
        return
    capture.stored = lane.capture(stream.ddc_output(capture), capture.start_frame, capture.end_frame,
                                  capture.confirm)
    capture.length = capture.stored["length"]
    capture.confirmed = capture.stored["confirmed"]
    if capture.confirmed:
        capture.done_cycle = stored_cycle(last, timing)
    else:
        capture.release = stored_cycle(first + lane.confirm_last(capture.length), timing)


def window_cycle(capture, timing):
    first, _last = lane.capture_frames(capture.start_frame, None)
    return stored_cycle(first + lane.CONFIRM_LAST, timing)


def schedule_back_end(captures, timing, ready):
    """Engine, classifier and report queue over the completed captures."""
    order = lane.CompletionQueue()
    for index, capture in enumerate(captures):
        if capture.confirmed and capture.done_cycle is not None:
            order.push(capture.done_cycle, (capture.lane, index))
    queued = []
    while True:
        entry = order.pop()
        if entry is None:
            break
        queued.append(captures[entry[1]])

    engine_free = 0
    result_free = 0
    classifier_free = 0
    pops = []
    for k, capture in enumerate(queued):
        # the engine holds a finished result until the result register is empty
        engine_start = max(capture.done_cycle, engine_free)
        handoff = max(engine_start + timing.engine_cycles, result_free)
        engine_free = handoff
        take = max(handoff, classifier_free)
        result_free = take
        push = take + timing.classifier_cycles
        if k >= QUEUE_DEPTH:
            push = max(push, pops[k - QUEUE_DEPTH] + 1)

        # rpt_ready low holds the queue until it is full, then drains it slowly
        if ready == "high":
            pops.append(push + 1)
        elif k < QUEUE_DEPTH - 1:
            pops.append(None)
        elif k == QUEUE_DEPTH - 1:
            for j in range(k):
                pops[j] = push + (j + 1) * timing.pop_interval
            pops.append(push + QUEUE_DEPTH * timing.pop_interval)
        else:
            pops.append(max(push, pops[-1]) + timing.pop_interval)

        classifier_free = push
        capture.release = push
        capture.report_cycle = pops[k]
    return queued


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

@dataclass
class FrontEnd:
    stream:      Stream
    frames:      list
    schedule:    object
    bins:        list
    events:      list
    settings_at: object


@dataclass
class Result:
    bins:      list
    events:    list
    captures:  list
    reports:   list
    counts:    dict
    pending:   list = field(default_factory=list)
    decisions: list = field(default_factory=list)


def front_end(i, q, writes, ahb_reset_frame=None):
    """Bin stream and channel events, which no back-end timing can change."""
    stream = Stream(i, q)
    frames = channelizer.channelize(stream.i, stream.q)
    schedule, settings_at = configuration_schedule(writes, len(frames), ahb_reset_frame)

    flags = detector.detect(frames, schedule)
    bins = [(power, index, flags[f][p]) for f, frame in enumerate(frames)
            for p, (index, _re, _im, power) in enumerate(frame)]
    events = detector.monitor(frames, schedule)
    return FrontEnd(stream=stream, frames=frames, schedule=schedule, bins=bins, events=events,
                    settings_at=settings_at)


def back_end(front, lanes=LANES, timing=NOMINAL, ready="high"):
    """Allocation, capture, engine, classifier and counters."""
    stream = front.stream
    captures = []
    open_capture = {}
    decisions = []
    counts = {"dropped": 0, "unconfirmed": 0, "reports": 0, "starts": 0}

    for frame, channel, is_start in front.events:
        cycle = event_cycle(frame, timing)
        if not is_start:
            capture = open_capture.pop(channel, None)
            if capture is not None and capture.done_cycle is None and capture.release is None:
                capture.end_frame = frame
                settle(capture, stream, timing)
            continue

        # open captures that have closed their window or reached 1,024 samples
        for capture in open_capture.values():
            if capture.confirmed is None and window_cycle(capture, timing) <= cycle:
                close_window(capture, stream, timing)
            first, last = lane.capture_frames(capture.start_frame, None)
            if capture.confirmed and capture.done_cycle is None and stored_cycle(last, timing) <= cycle:
                settle(capture, stream, timing)

        schedule_back_end(captures, timing, ready)
        busy = [False] * lanes
        for capture in captures:
            if capture.release is None or capture.release > cycle:
                busy[capture.lane] = True
        chosen = lane.allocate(busy)
        decisions.append((frame, channel, chosen))
        if chosen is None:
            counts["dropped"] += 1
            continue

        settings = front.settings_at(frame)
        capture = Capture(lane=chosen, channel=channel, freq=settings["ch_freq"][channel],
                          width=settings["ch_width"][channel], confirm=settings["ch_confirm"][channel],
                          start_frame=frame)
        captures.append(capture)
        open_capture[channel] = capture
        counts["starts"] += 1

    # captures with no end event before the stream stops
    for capture in open_capture.values():
        if capture.done_cycle is None and capture.release is None:
            settle(capture, stream, timing)

    reports = schedule_back_end(captures, timing, ready)
    for capture in reports:
        samples_i = capture.stored["samples_i"]
        samples_q = capture.stored["samples_q"]
        capture.result = engine.engine(samples_i, samples_q, capture.length, capture.stored["power_sum"],
                                       capture.width)
        capture.report = classifier.classify(samples_i, samples_q, capture.result, capture.length,
                                             capture.width, capture.channel, capture.lane,
                                             capture.start_frame & FRAME_MASK)

    counts["unconfirmed"] = sum(1 for c in captures if c.confirmed is False)
    counts["reports"] = len(reports)
    pending = [c for c in captures if c.confirmed is None or (c.confirmed and c.done_cycle is None)]
    return Result(bins=front.bins, events=front.events, captures=captures, reports=reports, counts=counts,
                  pending=pending, decisions=decisions)


def run(i, q, writes, lanes=LANES, timing=NOMINAL, ready="high", ahb_reset_frame=None):
    return back_end(front_end(i, q, writes, ahb_reset_frame), lanes, timing, ready)
