#!/usr/bin/env python3
"""Self-check of the model, the resampler table and the committed vectors.

    python3 model/check_model.py            check the repository this script is in
    python3 model/check_model.py --root DIR check a copy of it instead

Exits with 1 when any check fails.
"""

import argparse
import copy
import filecmp
import os
import sys
import tempfile
from fractions import Fraction

import numpy as np

import gen_table
import gen_vectors
import orsay_model
from channel_sim import PULSE_SPAN, Link, raised_cosine
from orsay_model import (FF_TAPS, FRACTION_BITS, FRACTION_MASK, MODE_256QAM, NCO_MASK,
                         REFERENCE_TAP, Channel, Config, clamp, coefficient_words, expect_word,
                         initial_coefficients, rnd, run_channel, sat, wrap)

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

        if case.name == "leak":
            check_leak(case)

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


# Coefficient leakage, held passes and ties-to-even rounding
#
# The leak case is run again one symbol at a time. From the channel's state
# before each pass, the coefficient update and the loop filter are worked out
# afresh, with round() on fractions for the ties and with the pass count and
# the frozen symbols kept here, from the starts and the case's freeze ranges.
# Every result must be the model's. Every event below must occur in the case's
# own runs, except the FF leaks above MU 11, which only the longer streams in
# the model alone reach. A held or update pass counts only when the error
# would move a tap of its kind.
BANKS = ("FF", "DFE")
REGISTERS = {"FF": "MU_FF", "DFE": "MU_FB"}
HELD_MUS = (12, 13, 14, 15)
LEAK_EVENTS = (
    ("FF leak", "FF leak passes"),
    ("FF leak, MU_FF <= 4", "FF leak passes at an MU_FF of 4 or less"),
    ("DFE leak, MU_FB <= 4", "DFE leak passes at an MU_FB of 4 or less, where every pass leaks"),
    ("DFE leak, MU_FB 5-11", "DFE leak passes at an MU_FB of 5 to 11"),
    ("DFE leak, MU_FB 12", "DFE leak passes at MU_FB 12, every 256 passes"),
    ("DFE leak, MU_FB 13", "DFE leak passes at MU_FB 13, every 512 passes"),
    ("DFE leak, MU_FB 14", "DFE leak passes at MU_FB 14, every 1024 passes"),
    ("DFE leak, MU_FB 15", "DFE leak passes at MU_FB 15, every 2048 passes"),
    ("FF leak alone", "passes in which the FF taps leak and the DFE taps do not"),
    ("DFE leak alone", "passes in which the DFE taps leak and the FF taps do not"),
    ("FF and DFE leak", "passes in which both kinds of tap leak"),
    ("reference leak alone", "passes above MU_FF 10 in which the reference tap leaks and the other FF taps do not"),
    ("FF held, MU_FF 12", "held FF passes at MU_FF 12 in which the error would move a tap"),
    ("FF update, MU_FF 12", "FF update passes at MU_FF 12 in which the error moves a tap"),
    ("FF held, MU_FF 13", "held FF passes at MU_FF 13 in which the error would move a tap"),
    ("FF update, MU_FF 13", "FF update passes at MU_FF 13 in which the error moves a tap"),
    ("FF held, MU_FF 14", "held FF passes at MU_FF 14 in which the error would move a tap"),
    ("FF update, MU_FF 14", "FF update passes at MU_FF 14 in which the error moves a tap"),
    ("FF held, MU_FF 15", "held FF passes at MU_FF 15 in which the error would move a tap"),
    ("FF update, MU_FF 15", "FF update passes at MU_FF 15 in which the error moves a tap"),
    ("DFE held, MU_FB 12", "held DFE passes at MU_FB 12 in which the error would move a tap"),
    ("DFE update, MU_FB 12", "DFE update passes at MU_FB 12 in which the error moves a tap"),
    ("DFE held, MU_FB 13", "held DFE passes at MU_FB 13 in which the error would move a tap"),
    ("DFE update, MU_FB 13", "DFE update passes at MU_FB 13 in which the error moves a tap"),
    ("DFE held, MU_FB 14", "held DFE passes at MU_FB 14 in which the error would move a tap"),
    ("DFE update, MU_FB 14", "DFE update passes at MU_FB 14 in which the error moves a tap"),
    ("DFE held, MU_FB 15", "held DFE passes at MU_FB 15 in which the error would move a tap"),
    ("DFE update, MU_FB 15", "DFE update passes at MU_FB 15 in which the error moves a tap"),
    ("FF held, DFE update", "passes in which the FF taps hold and the DFE taps update"),
    ("DFE held, FF update", "passes in which the DFE taps hold and the FF taps update"),
    ("reference above", "reference I rail above 16384 in a reference leak pass"),
    ("reference at", "reference I rail at 16384 in a reference leak pass"),
    ("reference below", "reference I rail below 16384 in a reference leak pass"),
    ("FF above", "other FF rails above their initial value in an FF leak pass"),
    ("FF at", "other FF rails at their initial value in an FF leak pass"),
    ("FF below", "other FF rails below their initial value in an FF leak pass"),
    ("DFE above", "DFE rails above zero in a DFE leak pass"),
    ("DFE at", "DFE rails at zero in a DFE leak pass"),
    ("DFE below", "DFE rails below zero in a DFE leak pass"),
    ("leak from a limit", "leak passes with a leaking rail at a 16-bit limit"),
    ("leak clipped", "leak passes with a leaking rail saturated after the update"),
    ("frozen leak pass", "frozen symbols on a leak pass, which must not leak"),
    ("frozen held pass", "frozen symbols on a held pass"),
    ("leak after a freeze", "leak passes right after a frozen range"),
    ("leak after a restart", "leak passes counted from an MSE restart that a count from the enable would not give"),
    ("FF tie even", "FF ties with an even quotient"),
    ("FF tie odd", "FF ties with an odd quotient"),
    ("DFE tie even", "DFE ties with an even quotient"),
    ("DFE tie odd", "DFE ties with an odd quotient"),
    ("KP tie even", "KP ties with an even quotient"),
    ("KP tie odd", "KP ties with an odd quotient"),
    ("KI tie even", "KI ties with an even quotient"),
    ("KI tie odd", "KI ties with an odd quotient"),
)
MODEL_ONLY_EVENTS = tuple(
    ("FF leak, MU_FF %d" % mu, "FF leak passes at MU_FF %d, every %d passes" % (mu, 1 << mu)) for mu in HELD_MUS)
COEF_HIGH = (1 << 15) - 1
COEF_LOW = -(1 << 15)
STEP_MU_LIMIT = 11
DFE_PERIOD_SHIFT = 4
REFERENCE_FROM_MU = 11
SHORT_FF_MU = 4
PASS_MASK = (1 << 15) - 1

# An FF tap above MU 11 first leaks in pass 4096 or later, which no bench run
# can reach, so such a channel is also run on a longer stream of the same
# settings, in the model alone, for this many passes past its first FF leak
LONG_LEAK_MARGIN = 64


def tie_parity(value, shift):
    """'even' or 'odd' after the quotient of value >> shift when the remainder is exactly half, else None."""
    if shift == 0 or value % (1 << shift) != 1 << (shift - 1):
        return None
    return "odd" if (value >> shift) & 1 else "even"


def nearest_even(value, shift):
    return round(Fraction(value, 1 << shift))


def leak_periods(config):
    """Passes from one leak to the next for the FF taps, the DFE taps and the reference tap."""
    return {"FF": 1 << config.mu_ff, "DFE": 1 << max(config.mu_fb - DFE_PERIOD_SHIFT, 0),
            "reference": 1 << (config.mu_ff - (config.mu_ff >= REFERENCE_FROM_MU))}


def update_periods(config):
    """Passes from one update to the next: 1 up to MU 11, then 2, 4, 8 or 16."""
    return {bank: 1 << max(mu - STEP_MU_LIMIT, 0) for bank, mu in (("FF", config.mu_ff), ("DFE", config.mu_fb))}


def leak_trace(plan, samples):
    """The channel's symbols, its events (name: count) and the symbols at which the
    re-run arithmetic differs from the model."""
    config = plan.config
    ranges = plan.symbol_ranges()
    initial = initial_coefficients()
    mus = {"FF": config.mu_ff, "DFE": config.mu_fb}
    periods = leak_periods(config)
    update_every = update_periods(config)
    channel = Channel(config, samples)
    symbols = []
    events = {name: 0 for name, _ in LEAK_EVENTS + MODEL_ONLY_EVENTS}
    differences = []
    passes = 0
    integ = 0
    restarted = False
    next_tau = 0
    while channel.ready():
        number = len(symbols)
        frozen = any(first <= number < end for first, end in ranges)
        channel.frozen = frozen
        before = list(channel.coef)
        error_i, error_q = (0, 0) if frozen else channel.stored_error
        operands = channel.x + channel.d
        symbol = channel.step()
        symbols.append(symbol)

        # Update, hold and leak of each kind of tap, from the 15-bit pass counter
        expected = initial
        if passes > 0:
            count = passes & PASS_MASK
            update = {bank: count % update_every[bank] == 0 for bank in BANKS}
            due = {bank: count % periods[bank] == 0 for bank in BANKS}
            leak = {bank: due[bank] and not frozen for bank in BANKS}
            leak_reference = count % periods["reference"] == 0 and not frozen
            events["reference leak alone"] += leak_reference and not leak["FF"]
            if frozen:
                events["frozen leak pass"] += any(due.values())
                events["frozen held pass"] += not all(update.values())
            else:
                events["FF held, DFE update"] += update["DFE"] and not update["FF"]
                events["DFE held, FF update"] += update["FF"] and not update["DFE"]
            for bank in BANKS:
                if leak[bank] and mus[bank] > STEP_MU_LIMIT:
                    events["%s leak, %s %d" % (bank, REGISTERS[bank], mus[bank])] += 1
            events["FF leak"] += leak["FF"]
            events["FF leak, MU_FF <= 4"] += leak["FF"] and config.mu_ff <= SHORT_FF_MU
            events["DFE leak, MU_FB <= 4"] += leak["DFE"] and periods["DFE"] == 1
            events["DFE leak, MU_FB 5-11"] += leak["DFE"] and 1 < periods["DFE"] and mus["DFE"] <= STEP_MU_LIMIT
            events["FF leak alone"] += leak["FF"] and not leak["DFE"]
            events["DFE leak alone"] += leak["DFE"] and not leak["FF"]
            events["FF and DFE leak"] += leak["FF"] and leak["DFE"]
            if any(leak.values()):
                if number > 0 and any(first <= number - 1 < end for first, end in ranges):
                    events["leak after a freeze"] += 1
                if restarted and any(leak[bank] and number % periods[bank] for bank in BANKS):
                    events["leak after a restart"] += 1

            # Coefficient update, or the old coefficient where its kind holds
            from_limit = False
            clipped = False
            moved = {bank: False for bank in BANKS}
            expected = []
            for tap, (coefficient, start, (operand_i, operand_q)) in enumerate(zip(before, initial, operands)):
                bank = "FF" if tap < FF_TAPS else "DFE"
                shift = min(mus[bank], STEP_MU_LIMIT)
                gradient = (error_i * operand_i + error_q * operand_q, error_q * operand_i - error_i * operand_q)
                steps = [nearest_even(value, shift) for value in gradient]
                moved[bank] = moved[bank] or any(steps)
                if not update[bank]:
                    expected.append(coefficient)
                    continue
                rails = []
                for rail in (0, 1):
                    value = coefficient[rail]
                    parity = tie_parity(gradient[rail], shift)
                    if parity:
                        events["%s tie %s" % (bank, parity)] += 1
                    leaks = leak_reference if tap == REFERENCE_TAP else leak[bank]
                    if leaks:
                        place = "reference" if tap == REFERENCE_TAP and rail == 0 else bank
                        side = "above" if value > start[rail] else "below" if value < start[rail] else "at"
                        events["%s %s" % (place, side)] += 1
                        from_limit = from_limit or value in (COEF_LOW, COEF_HIGH)
                        value -= (value > start[rail]) - (value < start[rail])
                    value += steps[rail]
                    clipped = clipped or (leaks and not COEF_LOW <= value <= COEF_HIGH)
                    rails.append(clamp(value, COEF_LOW, COEF_HIGH))
                expected.append(tuple(rails))
            events["leak from a limit"] += from_limit
            events["leak clipped"] += clipped
            for bank in BANKS:
                if mus[bank] > STEP_MU_LIMIT and moved[bank]:
                    kind = "update" if update[bank] else "held"
                    events["%s %s, %s %d" % (bank, kind, REGISTERS[bank], mus[bank])] += 1
        if expected != symbol.coef:
            differences.append("coefficients at symbol %d" % number)

        # Loop filter
        for name, shift in (("KP", config.kp), ("KI", config.ki)):
            parity = tie_parity(symbol.te, shift)
            if parity:
                events["%s tie %s" % (name, parity)] += 1
        integ = clamp(integ + nearest_even(symbol.te, config.ki), -(1 << 21), (1 << 21) - 1)
        nudge = clamp(nearest_even(symbol.te, config.kp) + integ, -(1 << 19), (1 << 19) - 1)
        if symbol.integ != integ:
            differences.append("integrator at symbol %d" % number)
        if symbol.tau != next_tau:
            differences.append("NCO at symbol %d" % number)
        next_tau = (symbol.tau + config.step + nudge) & NCO_MASK

        passes += 1
        if symbol.restart:
            passes = 0
            integ = 0
            restarted = True
    return symbols, events, differences


def long_leak_plan(plan, symbols):
    """The plan on a stream that passes the first FF leak above the MU limit, counted from
    the last start of the case's run, or None when there is none or the case reaches it."""
    if plan.config.mu_ff <= STEP_MU_LIMIT:
        return None
    start = max([number + 1 for number, symbol in enumerate(symbols) if symbol.restart], default=0)
    first_leak = start + leak_periods(plan.config)["FF"]
    if first_leak < len(symbols):
        return None
    link = copy.copy(plan.link)
    link.symbols = first_leak + LONG_LEAK_MARGIN
    return gen_vectors.Plan(link, plan.config, plan.frozen, plan.burst)


def plan_stream(plan):
    """The plan's samples from pulse_stream, with its noise burst."""
    samples = pulse_stream(plan.link)
    if plan.burst is not None:
        samples = gen_vectors.noise_burst(samples, *plan.burst)
    return samples


def channel_results(symbols, channel):
    return [expect_word(symbol) for symbol in symbols], coefficient_words(channel), channel.mse


def leak_variant(runs, **changes):
    """Labels of the runs whose results (decisions, phase errors, final coefficients
    and mse) change when the model's names are given other values."""
    saved = {name: getattr(orsay_model, name) for name in changes}
    changed = []
    try:
        for name, value in changes.items():
            setattr(orsay_model, name, value)
        for label, plan, samples, results in runs:
            if channel_results(*run_channel(plan.config, samples, plan.symbol_ranges())) != results:
                changed.append(label)
    finally:
        for name, value in saved.items():
            setattr(orsay_model, name, value)
    return changed


# Rules that the leak case must tell from the model's
MODEL_LEAK_PASS = orsay_model.leak_pass
MODEL_UPDATE_PASS = orsay_model.update_pass


def leak_never(pass_index, mu, shift=0):
    return False


def leak_up_to_12(pass_index, mu, shift=0):
    return mu <= 12 and MODEL_LEAK_PASS(pass_index, mu, shift)


def update_always(pass_index, mu):
    return True


def update_as_specified(pass_index, mu):
    return mu <= STEP_MU_LIMIT or pass_index % (1 << (mu - STEP_MU_LIMIT)) == 0


def leak_12_bit_count(pass_index, mu, shift=0):
    return MODEL_LEAK_PASS(pass_index % 4096, mu, shift)


def update_12_bit_count(pass_index, mu):
    return MODEL_UPDATE_PASS(pass_index % 4096, mu)


def labels_with(counts, labels, names):
    return [label for label in labels if any(counts[label][name] for name in names)]


def check_leak(case):
    columns = []
    counts = {}
    runs = []
    for number, (plan, samples, symbols, channel) in enumerate(zip(case.plans, case.samples, case.symbols, case.channels)):
        if plan is None:
            continue
        traced, events, differences = leak_trace(plan, samples)
        label = "ch %d" % number
        columns.append(label)
        counts[label] = events
        runs.append((label, plan, samples, channel_results(symbols, channel)))
        check([expect_word(symbol) for symbol in traced] == [expect_word(symbol) for symbol in symbols],
              "leak channel %d: the traced run decides differently from the case" % number)
        check(not differences, "leak channel %d: the re-run arithmetic differs from the model at %s"
              % (number, ", ".join(differences[:3])))
    labels = list(columns)

    # Longer streams in the model alone
    long_runs = []
    for number, plan in enumerate(case.plans):
        long_plan = None if plan is None else long_leak_plan(plan, case.symbols[number])
        if long_plan is None:
            continue
        samples = plan_stream(long_plan)
        traced, events, differences = leak_trace(long_plan, samples)
        label = "%d long" % number
        columns.append(label)
        counts[label] = events
        long_runs.append((label, long_plan, samples,
                          channel_results(*run_channel(long_plan.config, samples, long_plan.symbol_ranges()))))
        print("  channel %d on a stream of %d symbols in the model alone: %d decided, restarts at %s"
              % (number, long_plan.link.symbols, len(traced),
                 [n for n, symbol in enumerate(traced) if symbol.restart] or "none"))
        check(not differences, "leak channel %d on the long stream: the re-run arithmetic differs from the model at %s"
              % (number, ", ".join(differences[:3])))
        check(events["FF leak, MU_FF %d" % plan.config.mu_ff] > 0,
              "leak channel %d on the long stream: no FF leak at MU_FF %d" % (number, plan.config.mu_ff))
    long_labels = columns[len(labels):]

    # The totals count the case's own runs, and for the FF leaks above MU 11 the longer streams
    print("  event                  " + "".join("%8s" % label for label in columns) + "    total")
    for events, owners, where in ((LEAK_EVENTS, labels, "in the case"), (MODEL_ONLY_EVENTS, long_labels, "in the model alone")):
        for name, meaning in events:
            total = sum(counts[label][name] for label in owners)
            print("  %-22s " % name + "".join("%8d" % counts[label][name] for label in columns) + "%9d" % total)
            check(total > 0, "leak: no %s %s" % (meaning, where))

    # The results must show the ties, the leakage, the held passes and both limits
    held = ["%s held, %s %d" % (bank, REGISTERS[bank], mu) for bank in BANKS for mu in HELD_MUS]
    leaks_above_12 = ["%s leak, %s %d" % (bank, REGISTERS[bank], mu) for bank in BANKS for mu in HELD_MUS if mu > 12]
    dfe_leaks_above_11 = ["DFE leak, MU_FB %d" % mu for mu in HELD_MUS]
    ff_leaks_above_12 = ["FF leak, MU_FF %d" % mu for mu in HELD_MUS if mu > 12]
    variants = (
        ("ties rounded up", {"rnd_even": rnd}, runs, labels),
        ("no leakage", {"leak_pass": leak_never}, runs, labels),
        ("no leakage above MU 12", {"leak_pass": leak_up_to_12}, runs + long_runs,
         labels_with(counts, columns, leaks_above_12)),
        ("DFE leakage twice as often", {"LEAK_FB_SHIFT": DFE_PERIOD_SHIFT + 1}, runs,
         labels_with(counts, labels, ["DFE leak, MU_FB 5-11"] + dfe_leaks_above_11)),
        ("an update in every pass above MU 11", {"update_pass": update_always}, runs,
         labels_with(counts, labels, held)),
        ("the held passes without the limit to 11", {"UPDATE_MAX_MU": 15, "update_pass": update_as_specified}, runs,
         labels_with(counts, labels, held)),
        ("no held passes and no limit to 11", {"UPDATE_MAX_MU": 15}, runs, labels_with(counts, labels, held)),
        ("the step limit at 12", {"UPDATE_MAX_MU": 12}, runs, labels_with(counts, labels, held)),
        ("a 12-bit pass counter", {"leak_pass": leak_12_bit_count, "update_pass": update_12_bit_count},
         runs + long_runs, labels_with(counts, columns, ff_leaks_above_12)),
        ("the reference tap leaking with the other FF taps", {"REFERENCE_LEAK_FROM_MU": 16}, runs,
         labels_with(counts, labels, ["reference leak alone"])),
    )
    for name, changes, variant_runs, expected in variants:
        changed = leak_variant(variant_runs, **changes)
        print("  with %s, the results of %s change" % (name, ", ".join(changed) or "no run"))
        check(changed == expected, "leak: with %s the results of %s change, expected %s"
              % (name, changed or "no run", expected))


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


def pulse_stream(link):
    """Link.run's samples, with the pulses summed per offset from the nearest symbol so
    that a long stream takes seconds. The draws and the arithmetic are Link's, and only
    the order of the sums differs."""
    generator = np.random.RandomState(link.seed)
    lead = PULSE_SPAN + 4
    total = link.symbols + 2 * lead
    codes_i = generator.randint(0, link.levels, total)
    codes_q = generator.randint(0, link.levels, total)
    values = (2 * codes_i - (link.levels - 1)) + 1j * (2 * codes_q - (link.levels - 1))

    count = int(link.symbols * link.samples_per_symbol)
    times = lead + link.phase + np.arange(count) / link.samples_per_symbol
    signal = np.zeros(count, dtype=complex)
    for delay, gain in link.echoes:
        shifted = times - delay
        nearest = np.floor(shifted).astype(int)
        for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
            index = nearest + offset
            inside = (index >= 0) & (index < total)
            pulse = raised_cosine(np.where(inside, shifted - index, 2.0 * PULSE_SPAN), link.rolloff)
            signal += gain * np.where(inside, values[np.clip(index, 0, total - 1)], 0.0) * pulse
    signal *= link.carrier

    nominal = 2.0 * (link.levels ** 2 - 1) / 3.0
    signal *= link.unit * np.sqrt(nominal / np.mean(np.abs(signal) ** 2))
    sigma = link.unit * np.sqrt(nominal / 2.0 / 10.0 ** (link.snr_db / 10.0))
    signal += sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    signal *= link.gain
    samples_i = np.clip(np.floor(signal.real + 0.5), -512, 511).astype(int)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -512, 511).astype(int)
    return [(int(a), int(b)) for a, b in zip(samples_i, samples_q)]


def clean_stream(symbols, seed, phase, rate=2.4, rolloff=0.12):
    """A 256-QAM Link with one path and no noise."""
    return pulse_stream(Link(mode=MODE_256QAM, symbols=symbols, samples_per_symbol=rate, phase=phase,
                             rolloff=rolloff, snr_db=np.inf, seed=seed))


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
