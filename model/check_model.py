#!/usr/bin/env python3
"""Self-check of the model, the resampler table and the committed vectors.

    python3 model/check_model.py            check the repository this script is in
    python3 model/check_model.py --root DIR check a copy of it instead

Exits with 1 when any check fails.
"""

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

import gen_table
import gen_vectors
from channel_sim import PULSE_SPAN, raised_cosine
from orsay_model import (FRACTION_BITS, FRACTION_MASK, MODE_256QAM, Config,
                         clamp, rnd, run_channel, sat, wrap)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


# Arithmetic primitives

def check_arithmetic():
    cases = [
        (rnd(3, 1), 2, "rnd(3, 1)"),
        (rnd(-3, 1), -1, "rnd(-3, 1) rounds the tie up"),
        (rnd(-5, 1), -2, "rnd(-5, 1)"),
        (rnd(5, 2), 1, "rnd(5, 2)"),
        (rnd(6, 2), 2, "rnd(6, 2)"),
        (rnd(-6, 2), -1, "rnd(-6, 2)"),
        (rnd(-7, 2), -2, "rnd(-7, 2)"),
        (rnd(-7, 0), -7, "rnd(v, 0)"),
        (rnd((1 << 23) - 1, 8), 1 << 15, "rnd at the top of the 24-bit range"),
        (sat(600, 10), 511, "sat10 high"),
        (sat(-600, 10), -512, "sat10 low"),
        (sat(-512, 10), -512, "sat10 edge"),
        (sat(2048, 12), 2047, "sat12 high"),
        (sat(-129, 8), -128, "sat8 low"),
        (wrap(1 << 23, 24), -(1 << 23), "wrap at 2**23"),
        (wrap(-(1 << 23) - 1, 24), (1 << 23) - 1, "wrap below -2**23"),
        (clamp(5, 0, 3), 3, "clamp"),
    ]
    for value, expected, name in cases:
        check(value == expected, "%s gives %d, expected %d" % (name, value, expected))


def check_table():
    rows = gen_table.table()
    check(len(rows) == 32 and all(len(row) == 8 for row in rows), "table is 32 by 8")
    for phase, row in enumerate(rows):
        check(sum(row) == 2048, "table row %d sums to %d" % (phase, sum(row)))
        check(max(abs(tap) for tap in row) <= 2047, "table row %d has a tap beyond 12 bits" % phase)
        check(sum(abs(tap) for tap in row) <= 8191, "table row %d is too large" % phase)


# Generated files against the repository

def compare_tree(expected_root, actual_root, relative):
    expected = os.path.join(expected_root, relative)
    actual = os.path.join(actual_root, relative)
    if os.path.isfile(expected):
        if not os.path.isfile(actual):
            check(False, "%s is missing" % relative)
        else:
            check(filecmp.cmp(expected, actual, shallow=False), "%s differs from its generator's output" % relative)
        return
    expected_names = set(os.listdir(expected))
    actual_names = set(os.listdir(actual)) if os.path.isdir(actual) else set()
    for name in sorted(actual_names - expected_names):
        check(False, "%s is not made by the generator" % os.path.join(relative, name))
    for name in sorted(expected_names):
        compare_tree(expected_root, actual_root, os.path.join(relative, name))


def check_generated(root, cases):
    with tempfile.TemporaryDirectory(prefix="orsay_model_") as scratch:
        gen_table.write(scratch)
        for case in cases:
            case.write(scratch)
        compare_tree(scratch, root, gen_table.VERILOG_PATH)
        compare_tree(scratch, root, gen_vectors.CASE_DIRECTORY)


# Convergence of the equalizer and the timing loop

def decision_errors(link, symbols, begin):
    """Best alignment of decisions begin.. with the sent symbols: (errors, count)."""
    best = None
    for lag in range(-8, 9):
        errors = 0
        count = 0
        for n in range(begin, len(symbols)):
            m = n - lag
            if 0 <= m < len(link.codes):
                count += 1
                sent_i, sent_q = link.codes[m]
                if symbols[n].code_i != sent_i or symbols[n].code_q != sent_q:
                    errors += 1
        if count and (best is None or errors * best[1] < best[0] * count):
            best = (errors, count)
    return best


def sampling_offset(link, config, symbol):
    """Offset in symbols of the B point from its own symbol grid position."""
    position = symbol.start + 3 + ((symbol.tau & FRACTION_MASK) + (config.step >> 1)) / (1 << FRACTION_BITS)
    return link.symbol_time(position)


def channel_summary(plan, symbols):
    locked_at = next((n for n, symbol in enumerate(symbols) if symbol.lock), None)
    summary = {
        "mode": "256" if plan.config.mode == MODE_256QAM else "64",
        "decided": len(symbols),
        "mse_early": symbols[min(64, len(symbols) - 1)].mse,
        "mse_final": symbols[-1].mse,
        "locked_at": locked_at,
        "restarts": sum(symbol.restart for symbol in symbols),
        "errors": None,
        "timing_span": None,
    }
    if locked_at is not None:
        summary["errors"] = decision_errors(plan.link, symbols, locked_at)
        offsets = [sampling_offset(plan.link, plan.config, symbols[n]) - n for n in range(locked_at, len(symbols))]
        summary["timing_span"] = max(offsets) - min(offsets)
    return summary


def print_summary(name, plans, summaries):
    print("case %s" % name)
    print("  ch  QAM  symbols  mse@64  mse end  lock at  restarts  errors after lock  timing span")
    for channel, (plan, summary) in enumerate(zip(plans, summaries)):
        if summary is None:
            print("  %d   disabled" % channel)
            continue
        errors = summary["errors"]
        error_text = "%d of %d" % errors if errors else "-"
        span = summary["timing_span"]
        print("  %d   %-4s %7d  %6d  %7d  %7s  %8d  %17s  %11s" % (
            channel, summary["mode"], summary["decided"], summary["mse_early"], summary["mse_final"],
            "-" if summary["locked_at"] is None else summary["locked_at"], summary["restarts"],
            error_text, "-" if span is None else "%.3f T" % span))


def check_convergence(cases):
    for case in cases:
        summaries = []
        for plan, symbols in zip(case.plans, case.symbols):
            summaries.append(None if plan is None else channel_summary(plan, symbols))
        print_summary(case.name, case.plans, summaries)
        active = [summary for summary in summaries if summary is not None]

        if case.name == "mixed":
            locked = [summary for summary in active if summary["locked_at"] is not None]
            check(len(locked) >= 6, "mixed: only %d of 8 channels lock" % len(locked))
            for channel, summary in enumerate(summaries):
                if summary["locked_at"] is None:
                    continue
                errors, count = summary["errors"]
                check(errors * 100 <= count, "mixed channel %d: %d of %d decisions wrong after lock" % (channel, errors, count))
                check(summary["mse_final"] * 4 < summary["mse_early"], "mixed channel %d: mse does not fall" % channel)
                check(summary["timing_span"] < 0.1, "mixed channel %d: timing moves %.3f T after lock" % (channel, summary["timing_span"]))
                check(summary["restarts"] == 0, "mixed channel %d restarts" % channel)

        if case.name == "restart":
            for channel, (symbols, summary) in enumerate(zip(case.symbols, summaries)):
                early = sum(symbol.restart for symbol in symbols[:150])
                check(early >= 1, "restart channel %d takes no restart within 150 symbols" % channel)
            several = sum(1 for summary in active if summary["restarts"] >= 3)
            check(several >= 2, "restart: only %d channels restart three times or more" % several)
            locked_then_restarted = sum(
                1 for symbols in case.symbols
                if any(symbols[n].restart and symbols[n].lock for n in range(len(symbols))))
            check(locked_then_restarted >= 1, "restart: no channel restarts from lock")

        if case.name == "freeze":
            check_freeze(case)

        if case.name == "clamp":
            check_clamp(case)

        if case.name == "steady":
            check_steady(case)

        if case.name == "lone":
            check(len(active) == 1, "lone: %d channels enabled" % len(active))
            check(all(len(symbols) == 0 for plan, symbols in zip(case.plans, case.symbols) if plan is None),
                  "lone: a disabled channel decides")


def check_freeze(case):
    for channel, (plan, symbols) in enumerate(zip(case.plans, case.symbols)):
        if not plan.frozen:
            continue
        free, _ = run_channel(plan.config, plan.samples())
        check(any(a.perr != b.perr or a.code_i != b.code_i or a.code_q != b.code_q for a, b in zip(free, symbols)),
              "freeze channel %d: its outputs do not depend on the freeze" % channel)
        for first, end in plan.symbol_ranges():
            inside = symbols[first:end]
            check(not any(symbol.restart for symbol in inside), "freeze channel %d restarts in %d to %d" % (channel, first, end))
            if end < len(symbols) and plan.config.settle > 1:
                held = symbols[end - 1].mse > plan.config.restart_thr
                check(symbols[end].restart == held, "freeze channel %d: the clear at %d takes no held restart" % (channel, end))
    burst = case.symbols[6]
    check(any(symbol.mse > case.plans[6].config.restart_thr for symbol in burst[130:185]) and burst[185].restart,
          "freeze channel 6: no restart held off by the freeze")


def check_clamp(case):
    """The loop integrator's sum must pass both of its limits somewhere in the case."""
    high = False
    low = False
    for plan, symbols in zip(case.plans, case.symbols):
        if plan is None:
            continue
        integ = 0
        for symbol in symbols:
            total = integ + rnd(symbol.te, plan.config.ki)
            high = high or total > (1 << 21) - 1
            low = low or total < -(1 << 21)
            integ = 0 if symbol.restart else symbol.integ
    check(high and low, "%s: the loop integrator passes its upper limit %s and its lower limit %s"
          % (case.name, "yes" if high else "no", "yes" if low else "no"))


# Sampling instant on a clean channel
#
# The instant of symbol n is its window start plus the NCO fraction, less 2.4
# samples per symbol, and its walk is how far a running mean of it moves from
# the mean just after lock. With floor shifts in the loop filter every update
# is biased by half an LSB, and on the clean streams below the instant walks
# about 0.04 samples per 1,000 symbols until an MSE restart at symbol 120,203.
# With rounding it stays within 0.06 samples for 150,000 symbols. The bounds
# sit between the two: in the steady case's 3,000 symbols the walk reaches
# 0.015 with rounding and 0.09 to 0.11 with floor shifts.
STEADY_WALK_LIMIT = 0.04
STEADY_WALK_WIDTH = 64
LONG_SYMBOLS = 150000
LONG_WALK_LIMIT = 0.1
LONG_WALK_WIDTH = 256


def sampling_instants(symbols, rate=2.4):
    return np.array([symbol.start + (symbol.tau & FRACTION_MASK) / (1 << FRACTION_BITS) - rate * n
                     for n, symbol in enumerate(symbols)])


def timing_walk(instants, first, width):
    """Running means over width symbols from first on, less the first of them."""
    sums = np.cumsum(np.concatenate(([0.0], instants[first:])))
    means = (sums[width:] - sums[:-width]) / width
    return means - means[0]


def lock_history(symbols):
    """First locked symbol, the first one after it that is not locked, and the restarts."""
    locked_at = next((n for n, symbol in enumerate(symbols) if symbol.lock), None)
    lost_at = None
    if locked_at is not None:
        lost_at = next((n for n in range(locked_at, len(symbols)) if not symbols[n].lock), None)
    restarts = [n for n, symbol in enumerate(symbols) if symbol.restart]
    return locked_at, lost_at, restarts


def check_steady(case):
    for channel, (plan, symbols) in enumerate(zip(case.plans, case.symbols)):
        if plan is None:
            continue
        locked_at, lost_at, restarts = lock_history(symbols)
        check(locked_at is not None, "steady channel %d never locks" % channel)
        check(not restarts, "steady channel %d restarts at symbol %s" % (channel, restarts[:1]))
        check(lost_at is None, "steady channel %d loses lock at symbol %s" % (channel, lost_at))
        if locked_at is None:
            continue
        walk = timing_walk(sampling_instants(symbols), locked_at, STEADY_WALK_WIDTH)
        print("  channel %d: sampling instant walks %+.4f samples by symbol %d, %.4f at most"
              % (channel, walk[-1], len(symbols) - 1, np.abs(walk).max()))
        check(np.abs(walk).max() <= STEADY_WALK_LIMIT,
              "steady channel %d: sampling instant walks %.4f samples, at most %.2f allowed"
              % (channel, np.abs(walk).max(), STEADY_WALK_LIMIT))


def clean_stream(symbols, seed, phase, rate=2.4, rolloff=0.12):
    """channel_sim's Link with one path and no noise, summed per pulse offset so that a
    long stream takes seconds; on equal lengths it gives Link's samples."""
    generator = np.random.RandomState(seed)
    levels = 16
    unit = 16
    lead = PULSE_SPAN + 4
    total = symbols + 2 * lead
    codes_i = generator.randint(0, levels, total)
    codes_q = generator.randint(0, levels, total)
    values = (2 * codes_i - (levels - 1)) + 1j * (2 * codes_q - (levels - 1))

    count = int(symbols * rate)
    times = lead + phase + np.arange(count) / rate
    nearest = np.floor(times).astype(int)
    signal = np.zeros(count, dtype=complex)
    for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
        index = nearest + offset
        inside = (index >= 0) & (index < total)
        pulse = raised_cosine(np.where(inside, times - index, 2.0 * PULSE_SPAN), rolloff)
        signal += np.where(inside, values[np.clip(index, 0, total - 1)], 0.0) * pulse

    nominal = 2.0 * (levels ** 2 - 1) / 3.0
    signal *= unit * np.sqrt(nominal / np.mean(np.abs(signal) ** 2))
    samples_i = np.clip(np.floor(signal.real + 0.5), -512, 511).astype(int)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -512, 511).astype(int)
    return [(int(a), int(b)) for a, b in zip(samples_i, samples_q)]


def check_long_walk():
    """A clean 256-QAM stream like the steady case's (phase 0.3, every register at reset),
    run for LONG_SYMBOLS symbols."""
    symbols, _ = run_channel(Config(), clean_stream(LONG_SYMBOLS, 1, 0.30))
    locked_at, lost_at, restarts = lock_history(symbols)
    print("long clean channel: %d symbols, lock at %s, restarts %s" % (len(symbols), locked_at, restarts[:3] or "none"))
    check(locked_at is not None, "long clean channel never locks")
    check(not restarts, "long clean channel restarts at symbol %s" % restarts[:1])
    check(lost_at is None, "long clean channel loses lock at symbol %s" % lost_at)
    if locked_at is None:
        return
    instants = sampling_instants(symbols)
    walk = timing_walk(instants, locked_at, LONG_WALK_WIDTH)
    for number in (20000, 60000, 100000, len(symbols) - 1):
        if number < len(symbols):
            print("  instant at symbol %6d: %+.4f samples from lock" % (number, instants[number] - instants[locked_at]))
    print("  walk of the %d-symbol mean: %.4f samples at most" % (LONG_WALK_WIDTH, np.abs(walk).max()))
    beyond = np.flatnonzero(np.abs(walk) > LONG_WALK_LIMIT)
    check(beyond.size == 0, "long clean channel: sampling instant walks %.4f samples, past %.2f from symbol %d"
          % (np.abs(walk).max(), LONG_WALK_LIMIT, locked_at + beyond[0] + LONG_WALK_WIDTH - 1 if beyond.size else 0))


def check_window_rule():
    # A channel decides exactly the symbols whose two windows its samples fill
    link = gen_vectors.qam64(60, 401, 0.3, 0, []).link
    samples = link.run()
    symbols, _ = run_channel(Config(mode=0), samples)
    for cut in range(len(samples) - 12, len(samples) + 1):
        shorter, channel = run_channel(Config(mode=0), samples[:cut])
        check(shorter == [] or [s.perr for s in shorter] == [s.perr for s in symbols[:len(shorter)]],
              "window rule: a cut at %d changes earlier symbols" % cut)
        check(not channel.ready(), "window rule: a cut at %d leaves a decidable symbol" % cut)
        if len(shorter) < len(symbols):
            _, offset_b, _ = channel.windows()
            check(channel.window + offset_b + 8 > cut, "window rule: symbol %d was decidable" % len(shorter))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    arguments = parser.parse_args()

    check_arithmetic()
    check_table()
    check_window_rule()
    cases = gen_vectors.build_all()
    check_generated(arguments.root, cases)
    check_convergence(cases)
    check_long_walk()

    if failures:
        print("MODEL CHECK FAIL (%d)" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
