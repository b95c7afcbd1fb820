#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# burst_study.py
# Rate and constellation of full-length 5.12 Msym/s bursts
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys
import time

# one core for the whole study
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import auriga_ubd
import classifier
import engine
import stimulus
from stimulus import Burst

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT_FILE = os.path.join(ROOT, "build", "study", "burst_study.txt")

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

RATE           = 5.12e6
RATE_CODE      = 5
SYMBOLS        = 336
LEVEL          = -14.0
FREQUENCY      = 62.5e6
WIDTH_CODE     = 2
MONITOR_ON     = 0x0200
CONFIRM        = 0x0040
BIN_THRESH     = 0x02000400
CAPTURE_LENGTH = 1024
LEAD_FRAMES    = 64
TAIL_FRAMES    = 140

CONSTELLATIONS = ("16qam", "64qam")
SEED_BASE      = {"16qam": 10000, "64qam": 20000}
NAMES          = {0: "-", 1: "qpsk", 2: "16qam", 3: "64qam"}


# ----------------------------------------------------------------------------
# Stimulus and configuration
# ----------------------------------------------------------------------------

def channel_writes():
    word = stimulus.frequency_word(FREQUENCY)
    return [(auriga_ubd.REG_CH_CTRL, 1 | WIDTH_CODE << 1),
            (auriga_ubd.REG_CH_FREQ, word),
            (auriga_ubd.REG_CH_THRESH, CONFIRM << 16 | MONITOR_ON),
            (auriga_ubd.REG_BIN_THRESH, BIN_THRESH),
            (auriga_ubd.REG_CTRL, 1)]


def make_burst(constellation, seed):
    # The seed draws the symbols and also the burst's place in its frame,
    # timing phase and carrier phase, so no burst is picked by hand.
    rng = np.random.default_rng(seed)
    offset = int(rng.integers(stimulus.FRAME_SAMPLES))
    phase = float(rng.random())
    carrier = float(2.0 * np.pi * rng.random())
    frequency = stimulus.word_frequency(stimulus.frequency_word(FREQUENCY))
    return Burst(frequency=frequency, rate=RATE, constellation=constellation,
                 start=LEAD_FRAMES * stimulus.FRAME_SAMPLES + offset, symbols=SYMBOLS, level=LEVEL,
                 timing_phase=phase, carrier_phase=carrier, seed=seed)


# The stimulus draws every constellation point equally often, which holds a
# burst's moments at the constellation's own. Independent symbols, as on a
# line, spread the metric further.
def independent_symbols(name, count, rng):
    return rng.choice(stimulus.constellation_points(name), count)


def stream_frames(burst):
    return int(np.ceil(burst.last_center / stimulus.FRAME_SAMPLES)) + TAIL_FRAMES


# ----------------------------------------------------------------------------
# Engine windows
# ----------------------------------------------------------------------------

def window_scores(capture):
    """Score of every rate window of a capture, as the engine forms them."""
    stored = capture.stored
    mean = engine.divide_mean(stored["power_sum"], capture.length)
    real, imag = engine.load(stored["samples_i"], stored["samples_q"], capture.length, mean)
    real, imag = engine.transform(real, imag)
    scores = {}
    for code in range(engine.WIDTH_LAST_RATE[capture.width & 3] + 1):
        line = []
        for k in engine.WINDOW_BINS[code]:
            x_real, x_imag = engine.split_bin(real, imag, k)
            line.append((x_real * x_real + x_imag * x_imag, k))
        floor = 0
        for k in engine.REFERENCE_BINS[code]:
            x_real, x_imag = engine.split_bin(real, imag, k)
            floor += x_real * x_real + x_imag * x_imag
        power, peak = max(line, key=lambda item: (item[0], -item[1]))
        scores[code] = (engine.window_score(power, floor), peak)
    return scores


# ----------------------------------------------------------------------------
# One burst
# ----------------------------------------------------------------------------

def run_burst(constellation, seed, writes):
    burst = make_burst(constellation, seed)
    generated = stimulus.synthesize([burst], stream_frames(burst) * stimulus.FRAME_SAMPLES)
    result = auriga_ubd.run(generated.i, generated.q, writes)

    row = {"constellation": constellation, "seed": seed, "burst": burst, "clipped": generated.clipped,
           "problem": None, "report": None}
    starts = [event for event in result.events if event[2]]
    if len(result.reports) != 1 or len(starts) != 1 or result.pending:
        row["problem"] = "%d starts, %d reports, %d pending, counts %s" % (
            len(starts), len(result.reports), len(result.pending), result.counts)
        return row

    capture = result.reports[0]
    row["report"] = capture.report
    row["length"] = capture.length
    row["peak_bin"] = capture.result["peak_bin"]
    row["score"] = capture.result["score"]
    row["windows"] = window_scores(capture)
    if capture.length != CAPTURE_LENGTH:
        row["problem"] = "capture of %d samples" % capture.length
    elif row["report"]["rate"] in row["windows"] and row["windows"][row["report"]["rate"]][0] != row["score"]:
        row["problem"] = "window scores differ from the engine's"
    return row


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary_lines(rows, count, seconds):
    word = stimulus.frequency_word(FREQUENCY)
    samples = SYMBOLS * stimulus.SAMPLE_RATE / RATE
    lines = [
        "Auriga-UBD reference model, clean %.2f Msym/s bursts that fill a %d-sample capture"
        % (RATE / 1.0e6, CAPTURE_LENGTH),
        "",
        "burst       %d symbols (%.0f wideband samples, %.1f frames), roll-off %.2f, level %.1f dBFS, no noise"
        % (SYMBOLS, samples, samples / stimulus.FRAME_SAMPLES, stimulus.ROLL_OFF, LEVEL),
        "channel     0 only, CH_FREQ 0x%06x (%.4f MHz), width code %d (6.4 MHz), CH_THRESH 0x%08x"
        % (word, stimulus.word_frequency(word) / 1.0e6, WIDTH_CODE, CONFIRM << 16 | MONITOR_ON),
        "detector    BIN_THRESH 0x%08x, %d lanes, nominal back-end timing" % (BIN_THRESH, auriga_ubd.LANES),
        "seeds       %s, %d each; start offset, timing and carrier phase drawn from the seed"
        % (", ".join("%s %d to %d" % (name, SEED_BASE[name], SEED_BASE[name] + count - 1)
                     for name in CONSTELLATIONS), count),
        "",
    ]

    header = "%-6s %6s %8s %7s %7s %-14s %7s %6s %5s %5s %8s %8s" % (
        "const", "bursts", "missing", "other", "const0", "rate not 5", "mean", "std", "min", "max",
        "to 649", "symbols")
    lines += [header, "-" * len(header)]
    for name in CONSTELLATIONS:
        own = [row for row in rows if row["constellation"] == name]
        reported = [row for row in own if row["report"] is not None]
        truth = stimulus.CONSTELLATION_CODES[name]
        other = sum(1 for row in reported if row["report"]["constellation"] not in (0, truth))
        zero = sum(1 for row in reported if row["report"]["constellation"] == 0)
        codes = collections.Counter(row["report"]["rate"] for row in reported
                                    if row["report"]["rate"] != RATE_CODE)
        wrong = sum(codes.values())
        seen = "%d" % wrong
        if codes:
            seen += " (" + ", ".join("%d x%d" % (code, codes[code]) for code in sorted(codes)) + ")"

        # metric over the bursts read at the right rate only
        metrics = np.array([row["report"]["metric"] for row in reported
                            if row["report"]["rate"] == RATE_CODE], dtype=float)
        symbols = [row["report"]["symbols"] for row in reported if row["report"]["rate"] == RATE_CODE]
        if metrics.size > 1:
            figures = "%7.1f %6.1f %5d %5d %+8.1f %8.1f" % (
                metrics.mean(), metrics.std(ddof=1), metrics.min(), metrics.max(),
                metrics.mean() - classifier.METRIC_16QAM, np.mean(symbols))
        else:
            figures = "%7s %6s %5s %5s %8s %8s" % (("n/a",) * 6)
        lines.append("%-6s %6d %8d %7d %7d %-14s %s" % (name, len(own), len(own) - len(reported), other,
                                                       zero, seen, figures))

    lines += [
        "",
        "other: reported with a constellation other than its own and not 0. const0: reported as undecided.",
        "The metric (-C42 / C21^2 in 1/1,024, from the classifier's report) is taken over the bursts read at",
        "rate code 5, with the sample standard deviation. to 649: class mean minus the 16-QAM decision level.",
        "symbols: mean count of symbols that the classifier accumulated.",
    ]

    # margin of the rate decision
    lines += ["", "Engine scores, the 5.12 Msym/s window against the best of the other windows:",
              "%-6s %22s %22s %8s" % ("const", "5.12 min/median/max", "other min/median/max", "within 2x")]
    for name in CONSTELLATIONS:
        scored = [row["windows"] for row in rows if row["constellation"] == name and row.get("windows")]
        if not scored:
            lines.append("%-6s %22s %22s %8s" % (name, "n/a", "n/a", "n/a"))
            continue
        line = np.array([windows[RATE_CODE][0] for windows in scored])
        other = np.array([max(score for code, (score, _peak) in windows.items() if code != RATE_CODE)
                          for windows in scored])
        lines.append("%-6s %22s %22s %8d" % (
            name, "%d / %.0f / %d" % (line.min(), np.median(line), line.max()),
            "%d / %.0f / %d" % (other.min(), np.median(other), other.max()), np.sum(2 * other >= line)))
    lines.append("within 2x: bursts whose best other window scored at least half the 5.12 Msym/s window.")

    problems = [row for row in rows if row["problem"]]
    clipped = sum(row["clipped"] for row in rows)
    lines.append("")
    lines.append("%d bursts, %d without a single full report, %d wideband samples clipped, %.0f s"
                 % (len(rows), len(problems), clipped, seconds))
    for row in problems:
        lines.append("PROBLEM %s seed %d: %s" % (row["constellation"], row["seed"], row["problem"]))

    wrong_rate = [row for row in rows if row["report"] is not None and row["report"]["rate"] != RATE_CODE]
    if wrong_rate:
        lines += ["", "Rate misreports, score of the winning window against the 5.12 Msym/s window:"]
        for row in wrong_rate:
            line_score, line_peak = row["windows"][RATE_CODE]
            lines.append("  %s seed %d: rate %d, peak bin %d, score %d; 5.12 Msym/s window peak bin %d, score %d"
                         % (row["constellation"], row["seed"], row["report"]["rate"], row["peak_bin"],
                            row["score"], line_peak, line_score))
    return lines


def burst_lines(rows):
    lines = ["", "Bursts:", "%-6s %6s %6s %7s %7s %5s %6s %5s %7s %7s" % (
        "const", "seed", "offset", "timing", "carrier", "rate", "const", "peak", "metric", "symbols")]
    for row in rows:
        burst = row["burst"]
        report = row["report"]
        if report is None:
            lines.append("%-6s %6d %6d %7.3f %7.3f  no report" % (
                row["constellation"], row["seed"], burst.start % stimulus.FRAME_SAMPLES,
                burst.timing_phase, burst.carrier_phase))
            continue
        lines.append("%-6s %6d %6d %7.3f %7.3f %5d %6s %5d %7d %7d" % (
            row["constellation"], row["seed"], burst.start % stimulus.FRAME_SAMPLES, burst.timing_phase,
            burst.carrier_phase, report["rate"], NAMES[report["constellation"]], row["peak_bin"],
            report["metric"], report["symbols"]))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Rate and constellation of full-length 5.12 Msym/s bursts")
    parser.add_argument("--count", type=int, default=80, help="bursts of each constellation")
    parser.add_argument("--symbols", choices=("balanced", "independent"), default="balanced",
                        help="every point equally often, as the stimulus gives, or drawn independently")
    arguments = parser.parse_args()
    if arguments.count < 1:
        parser.error("--count must be at least 1")
    output_file = OUTPUT_FILE
    if arguments.symbols == "independent":
        stimulus.balanced_symbols = independent_symbols
        output_file = OUTPUT_FILE.replace(".txt", "_independent.txt")
    print("symbols: %s" % arguments.symbols)

    began = time.time()
    writes = channel_writes()
    rows = []
    for name in CONSTELLATIONS:
        for seed in range(SEED_BASE[name], SEED_BASE[name] + arguments.count):
            try:
                rows.append(run_burst(name, seed, writes))
            except Exception as error:
                rows.append({"constellation": name, "seed": seed, "burst": make_burst(name, seed),
                             "clipped": 0, "problem": "model failed: %r" % error, "report": None})

    summary = summary_lines(rows, arguments.count, time.time() - began)
    print("\n".join(summary))
    os.makedirs(os.path.dirname(output_file), exist_ok=True)
    with open(output_file, "w") as handle:
        handle.write("\n".join(["symbols: %s" % arguments.symbols] + summary + burst_lines(rows)) + "\n")
    print("written to %s" % os.path.relpath(output_file, ROOT))

    # a burst without its report, or one that was clipped, leaves the study incomplete
    incomplete = any(row["problem"] for row in rows) or any(row["clipped"] for row in rows)
    return 1 if incomplete else 0


if __name__ == "__main__":
    sys.exit(main())
