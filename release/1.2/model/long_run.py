#!/usr/bin/env python3
"""Long runs of one channel with long_run.c, the model's arithmetic in C.

    python3 model/long_run.py cross-check            the C program against orsay_model, symbol by symbol
    python3 model/long_run.py long [--symbols N] [-j J]
    python3 model/long_run.py sweep [--symbols N] [-j J]
    python3 model/long_run.py bias [-j J]          mean pw with and without the coefficient leakage
    python3 model/long_run.py steps [--symbols N] [-j J]   step sizes 12 to 15, clean and noisy
    python3 model/long_run.py echoes [--symbols N] [-j J]  a clean channel with an echo, 1 billion symbols
                                                           at every step size above the reset MU_FF

Exits with 1 when a check fails.
"""

import argparse
import math
import os
import statistics
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor

import numpy as np

from channel_sim import PULSE_SPAN, Link, raised_cosine
from gen_table import H
from orsay_model import MODE_64QAM, MODE_256QAM, Config, run_channel

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIRECTORY)
BUILD = os.path.join(ROOT, "build", "long_run")
PROGRAM = os.path.join(BUILD, "long_run")
SOURCE = os.path.join(MODEL_DIRECTORY, "long_run.c")

# The C source numbers sample k at LEAD_SYMBOLS + instant + k / 2.4 symbols
LEAD_SYMBOLS = PULSE_SPAN + 4
REFERENCE_TAP = 6

CHECK_INTERVAL = 1000000
DEFAULT_SYMBOLS = 50000000

# Trend: from TREND_FROM on, the mean over the last half of the checkpoints may exceed the mean
# over the first half by at most a rise limit, and no checkpoint may pass a ceiling
TREND_FROM = 5000000
TREND_POINTS = 4


class Limits:
    """What a stream may show from the start of its trend on."""

    def __init__(self, energy_ceiling, energy_rise, energy_ratio, ripple_ceiling, ripple_rise, instant_move,
                 center_move, power_ratio, instant_offset=0.5, center_offset=1.5, energy_floor=0.0):
        self.energy_ceiling = energy_ceiling
        self.energy_floor = energy_floor
        self.instant_offset = instant_offset
        self.center_offset = center_offset
        self.energy_rise = energy_rise
        self.energy_ratio = energy_ratio
        self.ripple_ceiling = ripple_ceiling
        self.ripple_rise = ripple_rise
        self.instant_move = instant_move
        self.center_move = center_move
        self.power_ratio = power_ratio


# A settled channel holds a feedback energy of about 1e-6 clean and 1e-5 with noise of sigma 2,
# and its FF ripple over |f| <= 0.5/T is 0.1 to 0.2 dB, whose mean over half a run moves by less
# than 0.03 dB. The sampling instant and the centre of the FF response (its taps' energy-weighted
# mean index) may move only as far as a drift of the FF response's delay against the instant
# never stays: half a symbol and one tap from the start of the trend, and half a symbol from the
# first lock and one and a half taps from the reference tap at any time after it.
LONG_LIMITS = Limits(energy_ceiling=1e-3, energy_rise=1e-5, energy_ratio=1.0, ripple_ceiling=1.0, ripple_rise=0.05,
                     instant_move=0.5, center_move=1.0, power_ratio=1.03)

FIELDS = ("y_i", "y_q", "code_i", "code_q", "perr", "tau", "start", "integ", "te", "mse",
          "lock", "locked", "restart", "need")


def build():
    os.makedirs(BUILD, exist_ok=True)
    rows = ",\n".join("    {%s}" % ", ".join(str(tap) for tap in row) for row in H)
    # Both are written beside their place and renamed, so that commands started together never
    # read a half-written header or run a half-written program
    header = os.path.join(BUILD, "resampler_table.h")
    with open("%s.%d" % (header, os.getpid()), "w") as handle:
        handle.write("static const int16_t resampler_table[32][8] = {\n%s\n};\n" % rows)
    os.replace("%s.%d" % (header, os.getpid()), header)
    building = "%s.%d" % (PROGRAM, os.getpid())
    subprocess.run(["gcc", "-std=c99", "-O2", "-Wall", "-Wextra", "-Werror", "-I", BUILD, "-o", building, SOURCE, "-lm"],
                   check=True)
    os.replace(building, PROGRAM)


def register_options(config):
    return ["--mode", str(config.mode), "--step", str(config.step), "--mu-ff", str(config.mu_ff),
            "--mu-fb", str(config.mu_fb), "--kp", str(config.kp), "--ki", str(config.ki),
            "--lock-thr", str(config.lock_thr), "--restart-thr", str(config.restart_thr),
            "--settle", str(config.settle)]


def run_program(arguments):
    result = subprocess.run([PROGRAM] + arguments, stdout=subprocess.PIPE, universal_newlines=True)
    if result.returncode != 0:
        raise RuntimeError("long_run exits with %d: %s" % (result.returncode, " ".join(arguments)))
    return result.stdout


def parse_trace(text):
    symbols = []
    coefficients = []
    final_mse = None
    for line in text.splitlines():
        words = line.split()
        if words[0] == "sym":
            symbols.append(tuple(int(word) for word in words[2:]))
        elif words[0] == "coef":
            coefficients.append((int(words[2]), int(words[3])))
        elif words[0] == "final":
            final_mse = int(words[1].split("=")[1])
    return symbols, coefficients, final_mse


def model_record(symbol):
    return (symbol.y[0], symbol.y[1], symbol.code_i, symbol.code_q, symbol.perr, symbol.tau, symbol.start,
            symbol.integ, symbol.te, symbol.mse, symbol.lock, symbol.locked, int(symbol.restart), symbol.need)


def write_samples(path, samples):
    with open(path, "w") as handle:
        handle.write("".join("%d %d\n" % sample for sample in samples))


def read_pairs(path):
    with open(path) as handle:
        return [tuple(int(word) for word in line.split()) for line in handle]


def compare(name, config, samples, frozen, text):
    """First difference between the C trace and the model on the same samples, or None."""
    expected, channel = run_channel(config, samples, frozen)
    symbols, coefficients, final_mse = parse_trace(text)
    for n, (actual, symbol) in enumerate(zip(symbols, expected)):
        reference = model_record(symbol)
        if actual != reference:
            field = next(k for k in range(len(FIELDS)) if actual[k] != reference[k])
            return "%s: symbol %d differs first in %s, C %d, model %d" % (
                name, n, FIELDS[field], actual[field], reference[field])
    if len(symbols) != len(expected):
        return "%s: the C program decides %d symbols, the model %d" % (name, len(symbols), len(expected))
    for tap, (actual, reference) in enumerate(zip(coefficients, channel.coef)):
        if actual != tuple(reference):
            return "%s: final coefficient %d is %s in C, %s in the model" % (name, tap, actual, tuple(reference))
    if len(coefficients) != len(channel.coef) or final_mse != channel.mse:
        return "%s: final state differs (mse %s in C, %d in the model)" % (name, final_mse, channel.mse)
    return None


# Cross-check streams from channel_sim

def step_register(rate):
    return int(round(rate * (1 << 20)))


def cross_streams():
    streams = []

    def add(name, link, config, frozen=()):
        streams.append((name, link, config, list(frozen)))

    add("256-QAM echoes", Link(mode=MODE_256QAM, symbols=4000, offset_ppm=150, phase=0.25,
                               echoes=[(1.3, 0.05j), (4.2, -0.03)], snr_db=36.0, carrier_deg=1.5, seed=11),
        Config(mode=MODE_256QAM, step=step_register(2.4)))
    add("64-QAM echoes, 2.3 samples", Link(mode=MODE_64QAM, symbols=4000, samples_per_symbol=2.3, offset_ppm=-200,
                                           phase=0.3, echoes=[(0.8, 0.10), (2.9, -0.05j)], rolloff=0.15,
                                           snr_db=32.0, carrier_deg=-2.0, seed=12),
        Config(mode=MODE_64QAM, step=step_register(2.3), lock_thr=640, restart_thr=4800, settle=100))
    add("256-QAM fast loops, 2.5 samples", Link(mode=MODE_256QAM, symbols=3500, samples_per_symbol=2.5,
                                                offset_ppm=300, phase=0.45, echoes=[(2.1, 0.04 + 0.03j)],
                                                rolloff=0.18, snr_db=33.0, seed=13),
        Config(mode=MODE_256QAM, step=step_register(2.5), mu_ff=9, mu_fb=10, kp=2, ki=9))
    add("256-QAM restarts", Link(mode=MODE_256QAM, symbols=3000, offset_ppm=80, phase=0.4,
                                 echoes=[(1.9, -0.05j)], snr_db=30.0, seed=14),
        Config(mode=MODE_256QAM, step=step_register(2.4), settle=45, lock_thr=400, restart_thr=420))
    add("64-QAM restarts", Link(mode=MODE_64QAM, symbols=2500, offset_ppm=-120, phase=0.1,
                                echoes=[(0.9, 0.09)], rolloff=0.18, snr_db=22.0, seed=15),
        Config(mode=MODE_64QAM, step=step_register(2.4), settle=40, lock_thr=1200, restart_thr=1300))
    add("64-QAM restarts, frozen", Link(mode=MODE_64QAM, symbols=2500, offset_ppm=-120, phase=0.1,
                                        echoes=[(0.9, 0.09)], rolloff=0.18, snr_db=22.0, seed=15),
        Config(mode=MODE_64QAM, step=step_register(2.4), settle=40, lock_thr=1200, restart_thr=1300),
        frozen=[(300, 420), (1500, 1650)])
    add("64-QAM freeze", Link(mode=MODE_64QAM, symbols=3000, offset_ppm=100, phase=0.22,
                              echoes=[(0.6, 0.12), (3.7, 0.03j)], rolloff=0.18, snr_db=30.0, seed=16),
        Config(mode=MODE_64QAM, step=step_register(2.4), lock_thr=640, restart_thr=2400, settle=100),
        frozen=[(0, 70), (500, 700), (1023, 1090), (1200, 1201), (2600, 1 << 30)])
    add("256-QAM overdriven", Link(mode=MODE_256QAM, symbols=2000, offset_ppm=250, phase=0.3,
                                   echoes=[(1.2, 0.06)], snr_db=36.0, gain_db=7.0, seed=17),
        Config(mode=MODE_256QAM, step=step_register(2.4), mu_ff=2, mu_fb=3, kp=0, ki=0, settle=255,
               restart_thr=65535))
    add("64-QAM clean", Link(mode=MODE_64QAM, symbols=3000, phase=0.6, rolloff=0.15, snr_db=math.inf, seed=18),
        Config(mode=MODE_64QAM, lock_thr=640, restart_thr=2400))
    add("256-QAM step sizes 15 and 14", Link(mode=MODE_256QAM, symbols=4500, offset_ppm=60, phase=0.35,
                                             echoes=[(1.7, 0.05)], snr_db=31.0, seed=19),
        Config(mode=MODE_256QAM, step=step_register(2.4), mu_ff=15, mu_fb=14))
    add("64-QAM step sizes 13 and 15", Link(mode=MODE_64QAM, symbols=8600, offset_ppm=-40, phase=0.15,
                                            echoes=[(2.2, -0.04j)], rolloff=0.15, snr_db=27.0, seed=20),
        Config(mode=MODE_64QAM, step=step_register(2.4), mu_ff=13, mu_fb=15, lock_thr=640, restart_thr=2400),
        frozen=[(3000, 3101)])
    return streams


def pulse_scale(instant, rolloff, unit):
    """Scale from unit-variance symbols to the nominal level, from the pulse's mean power over the 12 phases."""
    power = 0.0
    for phase in range(12):
        time_offset = instant + 5.0 * phase / 12.0
        nearest = math.floor(time_offset)
        offsets = time_offset - np.arange(nearest - PULSE_SPAN, nearest + PULSE_SPAN + 2)
        power += np.sum(raised_cosine(offsets, rolloff) ** 2)
    return unit / math.sqrt(power / 12.0)


def source_errors(samples, symbols, mode, rolloff, instant):
    """Count of samples of the C source that differ from channel_sim's pulse on the same symbols."""
    levels_unit = 16.0 if mode == MODE_256QAM else 32.0
    values = np.array([complex(a, b) for a, b in symbols])
    count = len(samples)
    times = LEAD_SYMBOLS + instant + np.arange(count) / 2.4
    signal = np.zeros(count, dtype=complex)
    nearest = np.floor(times).astype(int)
    for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
        index = np.clip(nearest + offset, 0, len(values) - 1)
        signal += np.where(index == nearest + offset, values[index], 0.0) * raised_cosine(times - (nearest + offset), rolloff)
    signal *= pulse_scale(instant, rolloff, levels_unit)

    errors = 0
    for value, (sample_i, sample_q) in zip(signal, samples):
        for rail, sample in ((value.real, sample_i), (value.imag, sample_q)):
            expected = int(np.clip(math.floor(rail + 0.5), -512, 511))
            near_tie = abs(rail - math.floor(rail) - 0.5) < 1e-6
            if sample != expected and not near_tie:
                errors += 1
    return errors


def cross_check(arguments):
    failures = []
    checked = 0
    with tempfile.TemporaryDirectory(prefix="long_run_") as scratch:
        path = os.path.join(scratch, "samples.txt")

        # channel_sim streams through both
        for name, link, config, frozen in cross_streams():
            samples = link.run()
            write_samples(path, samples)
            options = ["--samples", path, "--trace"] + register_options(config)
            for first, end in frozen:
                options += ["--freeze", "%d:%d" % (first, end)]
            text = run_program(options)
            symbols, _, _ = parse_trace(text)
            restarts = sum(record[FIELDS.index("restart")] for record in symbols)
            locked = sum(record[FIELDS.index("lock")] for record in symbols)
            problem = compare(name, config, samples, frozen, text)
            checked += len(symbols)
            print("  %-40s %5d symbols  %4d restarts  %5d locked  %s" % (
                name, len(symbols), restarts, locked, "FAIL" if problem else "match"))
            if problem:
                failures.append(problem)

        # The C source: its samples against channel_sim's pulse, then the channel on them
        symbols_path = os.path.join(scratch, "symbols.txt")
        for mode, rolloff, instant, sigma, seed in ((MODE_256QAM, 0.12, 0.0, 0.0, 21), (MODE_64QAM, 0.18, 0.75, 0.0, 22),
                                                    (MODE_256QAM, 0.15, 0.5, 2.0, 23)):
            config = Config(mode=mode, lock_thr=160 if mode == MODE_256QAM else 640,
                            restart_thr=1200 if mode == MODE_256QAM else 2400)
            name = "source %s-QAM r %.2f p %.2f sigma %g" % ("256" if mode == MODE_256QAM else "64", rolloff, instant, sigma)
            source = ["--symbols", "3000", "--every", "0", "--rolloff", str(rolloff), "--instant", str(instant),
                      "--seed", str(seed)] + register_options(config)
            text = run_program(source + ["--sigma", str(sigma), "--trace", "--dump", path, "--dump-symbols", symbols_path])
            samples = read_pairs(path)
            problem = compare(name, config, samples, [], text)
            if sigma == 0.0:
                wrong = source_errors(samples, read_pairs(symbols_path), mode, rolloff, instant)
                if wrong:
                    problem = problem or "%s: %d sample rails differ from channel_sim's pulse" % (name, wrong)
            else:
                run_program(source + ["--sigma", "0", "--dump", path])
                clean = read_pairs(path)
                length = min(len(samples), len(clean))
                noise = np.array(samples[:length], dtype=float) - np.array(clean[:length], dtype=float)
                spread = float(np.std(noise))
                # Rounding both streams adds 1/6 to the variance
                expected = math.sqrt(sigma ** 2 + 1.0 / 6.0)
                if abs(spread / expected - 1.0) > 0.05 or abs(float(np.mean(noise))) > 0.1:
                    problem = problem or "%s: noise spread %.3f, expected %.3f" % (name, spread, expected)
            checked += len(parse_trace(text)[0])
            print("  %-40s %5d symbols  %s" % (name, len(parse_trace(text)[0]), "FAIL" if problem else "match"))
            if problem:
                failures.append(problem)

    for problem in failures:
        print("FAIL", problem)
    print("CROSS-CHECK %s (%d symbols)" % ("FAIL" if failures else "PASS", checked))
    return 1 if failures else 0


# Long runs

def long_streams():
    qam64 = ["--mode", str(MODE_64QAM), "--lock-thr", "640", "--restart-thr", "2400"]
    return [
        ("256-clean-a", ["--rolloff", "0.12", "--instant", "0.00", "--seed", "1"]),
        ("256-clean-b", ["--rolloff", "0.15", "--instant", "0.50", "--seed", "2"]),
        ("256-clean-c", ["--rolloff", "0.18", "--instant", "0.75", "--seed", "3"]),
        ("256-noise-a", ["--rolloff", "0.12", "--instant", "0.25", "--sigma", "2", "--seed", "4"]),
        ("256-noise-b", ["--rolloff", "0.18", "--instant", "0.60", "--sigma", "2", "--seed", "5"]),
        ("64-clean-a", qam64 + ["--rolloff", "0.12", "--instant", "0.25", "--seed", "6"]),
        ("64-clean-b", qam64 + ["--rolloff", "0.15", "--instant", "0.75", "--seed", "7"]),
        ("64-clean-c", qam64 + ["--rolloff", "0.18", "--instant", "0.00", "--seed", "8"]),
        ("64-noise-a", qam64 + ["--rolloff", "0.15", "--instant", "0.40", "--sigma", "2", "--seed", "9"]),
        ("64-noise-b", qam64 + ["--rolloff", "0.18", "--instant", "0.10", "--sigma", "2", "--seed", "10"]),
    ]


def parse_log(text):
    events = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        values = {}
        for word in words[1:]:
            key, _, value = word.partition("=")
            values[key] = value
        events.append((words[0], values))
    return events


def run_logged(name, arguments):
    log = os.path.join(BUILD, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run([PROGRAM] + arguments, stdout=handle).returncode
    with open(log) as handle:
        return status, handle.read()


def ripple_db(values):
    return 20.0 * math.log10(float(values["ff_max"]) / float(values["ff_min"]))


def judge(name, status, text, trend_from=TREND_FROM, limits=LONG_LIMITS):
    """Figures of one long stream and the reasons it fails."""
    events = parse_log(text)
    reasons = []
    result = {"name": name}
    stream = next((values for tag, values in events if tag == "stream"), {})
    end = next((values for tag, values in events if tag == "end"), None)
    result["mode"] = "256" if stream.get("mode") == str(MODE_256QAM) else "64"
    result["rolloff"] = float(stream.get("rolloff", "nan"))
    result["instant"] = float(stream.get("instant", "nan"))
    result["sigma"] = float(stream.get("sigma", "nan"))
    if status != 0 or end is None:
        return result, ["the program stops (status %d) before its end line" % status]

    for key in ("symbols", "first_lock", "restarts", "lost_lock", "slips", "wrong", "checked", "clipped"):
        result[key] = int(end[key])
    result["rate"] = float(end["rate"])
    first_lock = result["first_lock"]
    if first_lock < 0:
        return result, ["never locks"]

    locks = [values for tag, values in events if tag == "lock"]
    result["restarts_before"] = int(locks[0]["restarts"])
    after = result["restarts"] - result["restarts_before"]
    if after:
        reasons.append("%d restarts after lock" % after)
    if result["lost_lock"]:
        reasons.append("loses lock %d times" % result["lost_lock"])
    if result["slips"]:
        reasons.append("%d timing slips" % result["slips"])

    # Checkpoints from the start of the trend on
    checks = [values for tag, values in events if tag == "check"]
    late = [values for values in checks if int(values["symbol"]) >= trend_from]
    if len(late) < TREND_POINTS:
        reasons.append("trend not checked: %d checkpoints from symbol %d, %d needed" % (len(late), trend_from, TREND_POINTS))
        return result, reasons
    energy = [float(values["fb_energy"]) for values in late]
    ripple = [ripple_db(values) for values in late]
    instant = [float(values["instant"]) for values in late]
    center = [float(values["ff_center"]) for values in late]
    power = [float(values["mean_pw"]) for values in late]
    if not all(math.isfinite(value) for value in center + power):
        reasons.append("a checkpoint has no FF response energy or no mean pw")
        return result, reasons
    result["ff_peak"] = max(int(values["ff_peak"]) for values in late)
    result["dfe_peak"] = max(int(values["dfe_peak"]) for values in late)
    result["energy_max"] = max(energy)
    result["ripple_max"] = max(ripple)
    result["instant_move"] = max(abs(value - instant[0]) for value in instant)
    result["center_move"] = max(abs(value - center[0]) for value in center)
    after_lock = [values for values in checks if int(values["symbol"]) > first_lock]
    result["instant_offset"] = max(abs(float(values["instant"])) for values in after_lock)
    result["center_offset"] = max(abs(float(values["ff_center"]) - REFERENCE_TAP) for values in after_lock)
    result["energy_min"] = min(energy)
    if result["energy_max"] > limits.energy_ceiling:
        reasons.append("feedback energy reaches %.2e" % result["energy_max"])
    if result["energy_min"] < limits.energy_floor:
        reasons.append("feedback energy falls to %.2e" % result["energy_min"])
    if result["instant_offset"] > limits.instant_offset:
        reasons.append("sampling instant lies %.3f T from its value at the first lock" % result["instant_offset"])
    if result["center_offset"] > limits.center_offset:
        reasons.append("FF response centre lies %.2f taps from the reference tap" % result["center_offset"])
    if result["ripple_max"] > limits.ripple_ceiling:
        reasons.append("FF ripple reaches %.2f dB" % result["ripple_max"])
    if result["instant_move"] > limits.instant_move:
        reasons.append("sampling instant moves by %.3f T" % result["instant_move"])
    if result["center_move"] > limits.center_move:
        reasons.append("FF response centre moves by %.2f taps" % result["center_move"])

    half = len(late) // 2

    def halves(values):
        return [statistics.mean(values[:half]), statistics.mean(values[half:])]

    result["energy"] = halves(energy)
    result["ripple"] = halves(ripple)
    result["instant_halves"] = halves(instant)
    result["center"] = halves(center)
    result["power"] = halves(power)
    if result["energy"][1] > limits.energy_ratio * result["energy"][0] + limits.energy_rise:
        reasons.append("feedback energy rises from %.2e to %.2e" % tuple(result["energy"]))
    if result["ripple"][1] - result["ripple"][0] > limits.ripple_rise:
        reasons.append("FF ripple rises from %.3f to %.3f dB" % tuple(result["ripple"]))
    if result["power"][1] > limits.power_ratio * result["power"][0]:
        reasons.append("mean pw rises from %.2f to %.2f" % tuple(result["power"]))
    return result, reasons


def summary_table(rows):
    lines = [
        "stream       QAM  roll-off  instant  sigma    symbols  lock at  restarts  slips   wrong"
        "  fb energy first / last (max)    FF ripple dB first / last (max)  instant move  ksym/s  result",
    ]
    for result, reasons in rows:
        energy = result.get("energy")
        ripple = result.get("ripple")
        lines.append("%-11s  %-3s  %8.2f  %7.2f  %5.1f  %9s  %7s  %8s  %5s  %6s  %29s  %31s  %12s  %6s  %s" % (
            result["name"], result["mode"], result["rolloff"], result["instant"], result["sigma"],
            result.get("symbols", "-"), result.get("first_lock", "-"),
            "%d+%d" % (result["restarts_before"], result["restarts"] - result["restarts_before"])
            if "restarts_before" in result else "-",
            result.get("slips", "-"), result.get("wrong", "-"),
            "%.2e / %.2e (%.2e)" % (energy[0], energy[1], result["energy_max"]) if energy else "-",
            "%.3f / %.3f (%.3f)" % (ripple[0], ripple[1], result["ripple_max"]) if ripple else "-",
            "%.4f T" % result["instant_move"] if "instant_move" in result else "-",
            "%.0f" % (result["rate"] / 1000.0) if "rate" in result else "-",
            "FAIL: " + "; ".join(reasons) if reasons else "pass"))
    return "\n".join(lines)


def long_run(arguments):
    streams = long_streams()
    every = ["--symbols", str(arguments.symbols), "--every", str(CHECK_INTERVAL)]
    begin = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(name, pool.submit(run_logged, name, every + options)) for name, options in streams]
        rows = []
        for name, future in futures:
            status, text = future.result()
            rows.append(judge(name, status, text))
    elapsed = time.time() - begin

    table = summary_table(rows)
    note = ("%d streams of %d symbols, %d at a time, in %.0f s. Restarts are counted before + after the first lock. "
            "First and last are the means over the halves of the checkpoints from symbol %d on."
            % (len(streams), arguments.symbols, arguments.jobs, elapsed, TREND_FROM))
    with open(os.path.join(BUILD, "summary.txt"), "w") as handle:
        handle.write(table + "\n" + note + "\n")
    print(table)
    print(note)
    failed = sum(1 for _, reasons in rows if reasons)
    print("LONG RUN %s (%d of %d streams fail)" % ("FAIL" if failed else "PASS", failed, len(rows)))
    return 1 if failed else 0


# Step sizes 12 to 15

STEP_SYMBOLS = 200000000
STEP_TREND_FROM = 20000000

# Noise moves a channel's coefficients and instant more, and more slowly at a small step size.
# With noise an FF response that minimises the mse is no longer flat, so its ripple reaches
# about 1.2 dB at sigma 5, and the taps wander for tens of millions of symbols. A drift is
# told from that wander by these limits, which no stream at step size 12, whose arithmetic
# release 1.6 had too, comes near.
STEP_LIMITS = Limits(energy_ceiling=2e-3, energy_rise=1e-5, energy_ratio=1.5, ripple_ceiling=1.5, ripple_rise=0.2,
                     instant_move=0.5, center_move=1.0, power_ratio=1.05)

# An echo of 0.08 at 10 symbols (phase 0.7 rad) on a 256-QAM channel at no noise, 45 dB and 38 dB
# SNR. Its DFE tap must keep the echo, whose energy is 6.4e-3, and not hand it to the last FF taps.
STEP_ECHO = ["--echo-delay", "10", "--echo-i", "0.0612", "--echo-q", "0.0515"]
STEP_ECHO_SIGMAS = (0, 0.83, 1.85)
STEP_ECHO_GAINS = ((10, 11), (10, 12), (10, 13), (10, 14), (10, 15), (12, 11), (15, 11), (12, 12), (13, 13), (15, 15))
STEP_ECHO_LIMITS = Limits(energy_ceiling=1.3e-2, energy_rise=1e-5, energy_ratio=1.5, ripple_ceiling=1.5,
                          ripple_rise=0.2, instant_move=0.5, center_move=1.0, power_ratio=1.05, energy_floor=3.2e-3)
STEP_SIZES = (12, 13, 14, 15)
STEP_SIGMAS = (0, 2, 3, 4, 5)
STEP_ROLLOFFS = (0.12, 0.15, 0.18)
STEP_INSTANTS = (0.1, 0.35, 0.6)


def step_streams():
    """Every step size from 12 to 15 for MU_FF and MU_FB together and for each alone with the other at
    its reset value, clean and with noise, in both modes; then streams named by their settings, and
    a channel with an echo at large step sizes."""
    reset = Config()
    qam64 = ["--mode", str(MODE_64QAM), "--lock-thr", "640", "--restart-thr", "2400"]
    streams = []
    index = 0
    for mode in (MODE_256QAM, MODE_64QAM):
        for size in STEP_SIZES:
            for mu_ff, mu_fb in ((size, size), (size, reset.mu_fb), (reset.mu_ff, size)):
                for sigma in STEP_SIGMAS:
                    name = "%s-%d/%d-s%d" % ("256" if mode == MODE_256QAM else "64", mu_ff, mu_fb, sigma)
                    options = (qam64 if mode == MODE_64QAM else []) + [
                        "--mu-ff", str(mu_ff), "--mu-fb", str(mu_fb), "--sigma", str(sigma),
                        "--rolloff", str(STEP_ROLLOFFS[index % 3]), "--instant", str(STEP_INSTANTS[index // 3 % 3]),
                        "--seed", str(1000 + index)]
                    streams.append((name, options))
                    index += 1
    for name, mu_ff, mu_fb, sigma, rolloff, instant in (("256-13/13-s5-a", 13, 13, 5, 0.18, 0.1),
                                                        ("256-13/13-s3-a", 13, 13, 3, 0.15, 0.6),
                                                        ("256-13/11-s3-a", 13, 11, 3, 0.15, 0.6),
                                                        ("256-12/13-s4-a", 12, 13, 4, 0.15, 0.3)):
        streams.append((name, ["--mu-ff", str(mu_ff), "--mu-fb", str(mu_fb), "--sigma", str(sigma),
                               "--rolloff", str(rolloff), "--instant", str(instant), "--seed", str(1000 + index)]))
        index += 1
    for mu_ff, mu_fb in STEP_ECHO_GAINS:
        for sigma in STEP_ECHO_SIGMAS:
            name = "echo-%d/%d-s%g" % (mu_ff, mu_fb, sigma)
            streams.append((name, STEP_ECHO + ["--mu-ff", str(mu_ff), "--mu-fb", str(mu_fb), "--sigma", str(sigma),
                                               "--rolloff", "0.12", "--instant", "0.3", "--seed", str(1000 + index)]))
            index += 1
    return streams


# Clean channels with the specification's echo of 0.08 at 10 symbols, for 1 billion symbols at every
# step size above the reset MU_FF: MU_FF 11 to 15 with MU_FB 11, MU_FB equal to MU_FF from 12 to 15,
# and, for comparison, the reset gains and the smallest usable step sizes. Each pair runs the stream
# of the echo rows of steps with other seeds, sampling instants and roll-offs. Without noise the
# channel must make no wrong decision once locked, keep the echo in its DFE tap and hold its FF
# response and sampling instant: release 1.7 moved them by 3 to 6 symbols at MU_FF 11 and 12.
ECHO_SYMBOLS_LONG = 1000000000
ECHO_EVERY = 10000000
ECHO_TREND_FROM = 10000000
ECHO_LONG_LIMITS = Limits(energy_ceiling=1.3e-2, energy_rise=1e-5, energy_ratio=1.5, ripple_ceiling=1.5,
                          ripple_rise=0.2, instant_move=0.2, center_move=0.25, power_ratio=1.05,
                          energy_floor=3.2e-3)
ECHO_LONG_STREAMS = (("a", 1, 0.3, 0.12), ("b", 3, 0.6, 0.15), ("c", 1139, 0.1, 0.18), ("d", 2, 0.3, 0.12))
ECHO_LONG_GAINS = (((11, 11), "abcd"), ((12, 11), "abcd"), ((13, 11), "abc"), ((14, 11), "abc"), ((15, 11), "abc"),
                   ((12, 12), "abc"), ((13, 13), "abc"), ((14, 14), "abc"), ((15, 15), "abc"),
                   ((10, 11), "a"), ((8, 11), "a"), ((9, 11), "a"), ((10, 8), "a"), ((10, 9), "a"), ((10, 10), "a"))


def echo_long_streams():
    streams = []
    for (mu_ff, mu_fb), letters in ECHO_LONG_GAINS:
        for letter, seed, instant, rolloff in ECHO_LONG_STREAMS:
            if letter not in letters:
                continue
            streams.append(("%d/%d-%s" % (mu_ff, mu_fb, letter),
                            STEP_ECHO + ["--mu-ff", str(mu_ff), "--mu-fb", str(mu_fb), "--sigma", "0",
                                         "--rolloff", str(rolloff), "--instant", str(instant), "--seed", str(seed)]))
    return streams


def echoes(arguments):
    streams = echo_long_streams()
    every = ["--symbols", str(arguments.symbols), "--every", str(ECHO_EVERY)]
    trend_from = min(ECHO_TREND_FROM, arguments.symbols // 10)
    begin = time.time()

    # An experiment's logs go beside the specified arithmetic's, never over them
    folder = "echoes"
    if arguments.reference_leak_from is not None:
        every += ["--reference-leak-from", str(arguments.reference_leak_from)]
        folder += "-reference-%d" % arguments.reference_leak_from
    if arguments.dither:
        every += ["--dither"]
        folder += "-dither"
    if arguments.only:
        streams = [(name, options) for name, options in streams if name in arguments.only.split(",")]
    os.makedirs(os.path.join(BUILD, folder), exist_ok=True)

    def one(name, options):
        log = os.path.join(folder, name.replace("/", "-"))
        return read_logged(log) if arguments.judge else run_logged(log, every + options)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(name, pool.submit(one, name, options)) for name, options in streams]
        rows = []
        for name, future in futures:
            status, text = future.result()
            result, reasons = judge(name, status, text, trend_from, ECHO_LONG_LIMITS)
            if result.get("symbols", arguments.symbols) != arguments.symbols:
                reasons.append("%d symbols run, %d asked" % (result["symbols"], arguments.symbols))
            # Any wrong decision in lock fails; those after the first checkpoint of the trend are
            # counted apart, since a slow DFE can still be cancelling the echo just after lock
            checks = [values for tag, values in parse_log(text) if tag == "check"
                      and int(values["symbol"]) >= trend_from and "wrong" in values]
            if checks:
                result["late_wrong"] = int(checks[-1]["wrong"]) - int(checks[0]["wrong"])
                if result.get("wrong"):
                    reasons.append("%d wrong decisions in lock, %d after symbol %d" % (
                        result["wrong"], result["late_wrong"], trend_from))
            elif not reasons:
                reasons.append("no checkpoint with decisions from symbol %d on" % trend_from)
            rows.append((result, reasons))
    elapsed = time.time() - begin

    lines = ["stream      roll-off  instant  lock at  restarts  wrong (late)  fb energy min / max   "
             "instant first / last (move)  FF centre first / last (move)  mean pw first / last  result"]
    for result, reasons in rows:
        lines.append("%-10s  %8.2f  %7.2f  %7s  %8s  %12s  %19s  %27s  %30s  %20s  %s" % (
            result["name"], result["rolloff"], result["instant"], result.get("first_lock", "-"),
            "%d+%d" % (result["restarts_before"], result["restarts"] - result["restarts_before"])
            if "restarts_before" in result else "-",
            "%s (%s)" % (result.get("wrong", "-"), result.get("late_wrong", "-")),
            "%.2e / %.2e" % (result["energy_min"], result["energy_max"]) if "energy_min" in result else "-",
            "%+.3f / %+.3f (%.3f)" % (result["instant_halves"][0], result["instant_halves"][1], result["instant_move"])
            if "instant_halves" in result else "-",
            "%.2f / %.2f (%.2f)" % (result["center"][0], result["center"][1], result["center_move"])
            if "center" in result else "-",
            "%.2f / %.2f" % tuple(result["power"]) if "power" in result else "-",
            "FAIL: " + "; ".join(reasons) if reasons else "pass"))
    note = ("%d clean echo streams of %d symbols, %s in %.0f s. Restarts are counted before + after the first "
            "lock, wrong decisions in lock in all and from symbol %d on. First and last are the means over the "
            "halves of the checkpoints from symbol %d on, and a move is counted from the first of them; the "
            "instant is in symbols." % (
                len(streams), arguments.symbols,
                "judged again from their logs" if arguments.judge else "%d at a time," % arguments.jobs,
                elapsed, trend_from, trend_from))
    table = "\n".join(lines)
    with open(os.path.join(BUILD, folder, "summary.txt"), "w") as handle:
        handle.write(table + "\n" + note + "\n")
    print(table)
    print(note)
    failed = sum(1 for _, reasons in rows if reasons)
    print("ECHOES %s (%d of %d streams fail)" % ("FAIL" if failed else "PASS", failed, len(rows)))
    return 1 if failed else 0


def read_logged(name):
    path = os.path.join(BUILD, name + ".log")
    if not os.path.exists(path):
        return 2, ""
    with open(path) as handle:
        return 0, handle.read()


def steps(arguments):
    streams = step_streams()
    trend_from = min(STEP_TREND_FROM, arguments.symbols // 10)
    every = ["--symbols", str(arguments.symbols), "--every", str(CHECK_INTERVAL)]
    begin = time.time()
    os.makedirs(os.path.join(BUILD, "steps"), exist_ok=True)

    # With --judge the logs of an earlier run are judged again; one that misses its end line fails
    def one(name, options):
        log = os.path.join("steps", name.replace("/", "-"))
        return read_logged(log) if arguments.judge else run_logged(log, every + options)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(name, pool.submit(one, name, options)) for name, options in streams]
        rows = []
        for name, future in futures:
            status, text = future.result()
            limits = STEP_ECHO_LIMITS if name.startswith("echo-") else STEP_LIMITS
            result, reasons = judge(name, status, text, trend_from, limits)
            if result.get("symbols", arguments.symbols) != arguments.symbols:
                reasons.append("%d symbols run, %d asked" % (result["symbols"], arguments.symbols))
            rows.append((result, reasons))
    elapsed = time.time() - begin

    lines = ["stream          sigma  lock at  restarts  fb energy first / last (max)  FF ripple dB first / last"
             "  instant first / last (move)  FF centre first / last (move)  mean pw first / last  result"]
    for result, reasons in rows:
        lines.append("%-14s  %5.1f  %7s  %8s  %29s  %26s  %27s  %29s  %20s  %s" % (
            result["name"], result["sigma"], result.get("first_lock", "-"),
            "%d+%d" % (result["restarts_before"], result["restarts"] - result["restarts_before"])
            if "restarts_before" in result else "-",
            "%.2e / %.2e (%.2e)" % (result["energy"][0], result["energy"][1], result["energy_max"])
            if "energy" in result else "-",
            "%.3f / %.3f" % tuple(result["ripple"]) if "ripple" in result else "-",
            "%+.3f / %+.3f (%.3f)" % (result["instant_halves"][0], result["instant_halves"][1], result["instant_move"])
            if "instant_halves" in result else "-",
            "%.2f / %.2f (%.2f)" % (result["center"][0], result["center"][1], result["center_move"])
            if "center" in result else "-",
            "%.2f / %.2f" % tuple(result["power"]) if "power" in result else "-",
            "FAIL: " + "; ".join(reasons) if reasons else "pass"))
    note = ("%d streams of %d symbols, %s in %.0f s. Restarts are counted before + after the first lock. "
            "First and last are the means over the halves of the checkpoints from symbol %d on, and a move is "
            "counted from the first of them; the instant is in symbols." % (
                len(streams), arguments.symbols,
                "judged again from their logs" if arguments.judge else "%d at a time," % arguments.jobs,
                elapsed, trend_from))
    table = "\n".join(lines)
    with open(os.path.join(BUILD, "steps", "summary.txt"), "w") as handle:
        handle.write(table + "\n" + note + "\n")
    print(table)
    print(note)
    failed = sum(1 for _, reasons in rows if reasons)
    print("STEPS %s (%d of %d streams fail)" % ("FAIL" if failed else "PASS", failed, len(rows)))
    return 1 if failed else 0


# Acquisition sweep

SWEEP_ROLLOFFS = (0.12, 0.15, 0.18)
SWEEP_INSTANTS = (0.0, 0.25, 0.5, 0.75)
SWEEP_SEEDS = (101, 102, 103)
SWEEP_SYMBOLS = 4000


def sweep_one(mode, rolloff, instant, seed, symbols):
    options = ["--mode", str(mode), "--rolloff", str(rolloff), "--instant", str(instant), "--seed", str(seed),
               "--symbols", str(symbols), "--every", "0"]
    if mode == MODE_64QAM:
        options += ["--lock-thr", "640", "--restart-thr", "2400"]
    end = next(values for tag, values in parse_log(run_program(options)) if tag == "end")
    first_lock = int(end["first_lock"])
    return (None if first_lock < 0 else first_lock), int(end["restarts"])


def sweep(arguments):
    grid = [(mode, rolloff, instant) for mode in (MODE_256QAM, MODE_64QAM)
            for rolloff in SWEEP_ROLLOFFS for instant in SWEEP_INSTANTS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(mode, rolloff, instant, seed): pool.submit(sweep_one, mode, rolloff, instant, seed, arguments.symbols)
                   for mode, rolloff, instant in grid for seed in SWEEP_SEEDS}
        results = {key: future.result() for key, future in futures.items()}

    print("QAM  roll-off  instant  lock symbol (restarts) for seeds %s" % ", ".join(str(seed) for seed in SWEEP_SEEDS))
    for mode, rolloff, instant in grid:
        cells = []
        for seed in SWEEP_SEEDS:
            first_lock, restarts = results[(mode, rolloff, instant, seed)]
            cells.append("%12s" % ("%s (%d)" % ("none" if first_lock is None else first_lock, restarts)))
        print("%-3s  %8.2f  %7.2f  %s" % ("256" if mode == MODE_256QAM else "64", rolloff, instant, " ".join(cells)))

    print()
    print("QAM  runs  locked  min  median  max")
    missing = 0
    for mode in (MODE_256QAM, MODE_64QAM):
        values = [first_lock for (run_mode, _, _, _), (first_lock, _) in results.items() if run_mode == mode]
        locked = sorted(value for value in values if value is not None)
        missing += len(values) - len(locked)
        if locked:
            print("%-3s  %4d  %6d  %4d  %6.0f  %4d" % ("256" if mode == MODE_256QAM else "64", len(values), len(locked),
                                                      locked[0], statistics.median(locked), locked[-1]))
        else:
            print("%-3s  %4d  %6d     -       -     -" % ("256" if mode == MODE_256QAM else "64", len(values), 0))
    echo_sweep(arguments)
    print("SWEEP %s (%d of %d runs lock within %d symbols)" % (
        "FAIL" if missing else "PASS", len(results) - missing, len(results), arguments.symbols))
    return 1 if missing else 0


# Acquisition with an echo of 0.08 at 10 symbols (256-QAM, 38 dB), whose DFE tap must grow before
# the MSE monitor restarts the channel, at large MU_FB. Reported, not judged: at MU_FB 15 no run
# locks within the stream.
ECHO_SWEEP_SEEDS = tuple(range(61, 71))
ECHO_SWEEP_GAINS = ((10, 11), (10, 12), (10, 13), (10, 14), (10, 15))
ECHO_SWEEP_SYMBOLS = 400000


def echo_sweep_one(path, mu_ff, mu_fb):
    config = bias_config(MODE_256QAM, mu_ff=mu_ff, mu_fb=mu_fb)
    end = next(values for tag, values in parse_log(run_program(["--samples", path, "--every", "0"] + register_options(config)))
               if tag == "end")
    first_lock = int(end["first_lock"])
    return (None if first_lock < 0 else first_lock), int(end["restarts"])


def echo_sweep(arguments):
    directory = os.path.join(BUILD, "echo_sweep")
    os.makedirs(directory, exist_ok=True)
    paths = {}
    for seed in ECHO_SWEEP_SEEDS:
        samples = echo_samples(MODE_256QAM, [(10.0, 0.08)], 38.0, ECHO_SWEEP_SYMBOLS + ECHO_MARGIN, seed)
        paths[seed] = os.path.join(directory, "seed-%d.txt" % seed)
        write_samples(paths[seed], zip(samples[:, 0].tolist(), samples[:, 1].tolist()))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {(gains, seed): pool.submit(echo_sweep_one, paths[seed], *gains)
                   for gains in ECHO_SWEEP_GAINS for seed in ECHO_SWEEP_SEEDS}
        results = {key: future.result() for key, future in futures.items()}

    print()
    print("Echo of 0.08 at 10 symbols, 256-QAM, 38 dB, %d symbols: lock symbol (restarts) for seeds %s" % (
        ECHO_SWEEP_SYMBOLS, ", ".join(str(seed) for seed in ECHO_SWEEP_SEEDS)))
    print("MU_FF/MU_FB  locked  median  max     runs")
    for gains in ECHO_SWEEP_GAINS:
        runs = [results[(gains, seed)] for seed in ECHO_SWEEP_SEEDS]
        locked = sorted(first_lock for first_lock, _ in runs if first_lock is not None)
        print("%-11s  %6d  %6s  %6s  %s" % (
            "%d/%d" % gains, len(locked), "%.0f" % statistics.median(locked) if locked else "-",
            locked[-1] if locked else "-",
            " ".join("%s(%d)" % ("none" if first_lock is None else first_lock, restarts) for first_lock, restarts in runs)))
    print("Echo runs are reported, not judged.")


# Cost of the coefficient leakage

BIAS_DIRECTORY = os.path.join(BUILD, "bias")
BIAS_INTERVAL = 100000
NOISE_SYMBOLS = 2000000
NOISE_AVERAGED = 1500000
NOISE_SIGMAS = (2, 4, 6)
ECHO_SYMBOLS = 400000
ECHO_AVERAGED = 200000
ECHO_CHECK_SYMBOLS = 300
BIAS_ROLLOFF = 0.15
BIAS_INSTANT = 0.3

# A file of exactly ECHO_SYMBOLS symbols fills the windows of a few less, so a few more are sent
ECHO_MARGIN = 16

# Micro-reflections as (delay in symbols, gain), SNR in dB and seed
ECHO_CHANNELS = (
    ("echo-a", MODE_256QAM, [(1.3, 0.1j), (4.2, -0.05)], 38.0, 51),
    ("echo-b", MODE_256QAM, [(10.0, 0.08)], 38.0, 52),
    ("echo-c", MODE_256QAM, [(2.1, 0.06 + 0.05j), (6.5, 0.03j)], 35.0, 53),
    ("echo-d", MODE_64QAM, [(0.8, 0.12), (2.9, -0.06j)], 32.0, 54),
)
ECHO_STEP_STREAMS = ("echo-b", "echo-a")
ECHO_STEP_GAINS = ((10, 12), (10, 13), (10, 14), (10, 15), (12, 11), (13, 11), (15, 11))

# Step sizes above 12 on the 256-QAM noise streams of these sigmas
NOISE_STEP_SIGMAS = (2, 4)
NOISE_STEP_GAINS = ((13, 13), (15, 15))


RESET_GAINS = Config()


def bias_config(mode, **gains):
    if mode == MODE_64QAM:
        return Config(mode=mode, lock_thr=640, restart_thr=2400, **gains)
    return Config(mode=mode, **gains)


def echo_samples(mode, echoes, snr_db, symbols, seed):
    """channel_sim's Link at 2.4 samples per symbol with no carrier or gain error, summed per
    pulse offset so that it takes seconds; on equal lengths it gives Link's samples."""
    generator = np.random.RandomState(seed)
    levels = 16 if mode == MODE_256QAM else 8
    unit = 16 if mode == MODE_256QAM else 32
    lead = PULSE_SPAN + 4
    total = symbols + 2 * lead
    codes_i = generator.randint(0, levels, total)
    codes_q = generator.randint(0, levels, total)
    values = (2 * codes_i - (levels - 1)) + 1j * (2 * codes_q - (levels - 1))

    count = int(symbols * 2.4)
    signal = np.zeros(count, dtype=complex)
    for delay, gain in [(0.0, 1.0 + 0j)] + [(delay, complex(gain)) for delay, gain in echoes]:
        times = lead + BIAS_INSTANT + np.arange(count) / 2.4 - delay
        nearest = np.floor(times).astype(int)
        for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
            index = nearest + offset
            inside = (index >= 0) & (index < total)
            pulse = raised_cosine(np.where(inside, times - index, 2.0 * PULSE_SPAN), BIAS_ROLLOFF)
            signal += gain * np.where(inside, values[np.clip(index, 0, total - 1)], 0.0) * pulse

    nominal = 2.0 * (levels ** 2 - 1) / 3.0
    signal *= unit * np.sqrt(nominal / np.mean(np.abs(signal) ** 2))
    sigma = unit * np.sqrt(nominal / 2.0 / 10.0 ** (snr_db / 10.0))
    signal += sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    samples_i = np.clip(np.floor(signal.real + 0.5), -512, 511).astype(int)
    samples_q = np.clip(np.floor(signal.imag + 0.5), -512, 511).astype(int)
    return np.stack([samples_i, samples_q], axis=1)


def echo_generator_problems():
    problems = []
    for name, mode, echoes, snr_db, seed in ECHO_CHANNELS:
        link = Link(mode=mode, symbols=ECHO_CHECK_SYMBOLS, phase=BIAS_INSTANT, echoes=echoes, rolloff=BIAS_ROLLOFF,
                    snr_db=snr_db, seed=seed)
        expected = np.array(link.run())
        actual = echo_samples(mode, echoes, snr_db, ECHO_CHECK_SYMBOLS, seed)
        if expected.shape != actual.shape:
            problems.append("%s: %d samples, channel_sim's Link gives %d" % (name, len(actual), len(expected)))
            continue
        differ = int(np.count_nonzero(np.any(expected != actual, axis=1)))
        if differ:
            problems.append("%s: %d of %d samples differ from channel_sim's Link" % (name, differ, len(expected)))
    return problems


def noise_snr_db(mode, sigma):
    levels = 16 if mode == MODE_256QAM else 8
    unit = 16 if mode == MODE_256QAM else 32
    return 10.0 * math.log10(unit ** 2 * (levels ** 2 - 1) / 3.0 / sigma ** 2)


def bias_streams():
    """(name, SNR, config, source options, averaged symbols first and end) of every stream."""
    streams = []
    seed = 41
    for mode in (MODE_256QAM, MODE_64QAM):
        for sigma in NOISE_SIGMAS:
            source = ["--symbols", str(NOISE_SYMBOLS), "--rolloff", str(BIAS_ROLLOFF), "--instant", str(BIAS_INSTANT),
                      "--sigma", str(sigma), "--seed", str(seed)]
            name = "%s-sigma-%d" % ("256" if mode == MODE_256QAM else "64", sigma)
            gains = [(RESET_GAINS.mu_ff, RESET_GAINS.mu_fb)]
            if mode == MODE_256QAM and sigma in NOISE_STEP_SIGMAS:
                gains += list(NOISE_STEP_GAINS)
            for mu_ff, mu_fb in gains:
                streams.append((name, noise_snr_db(mode, sigma), bias_config(mode, mu_ff=mu_ff, mu_fb=mu_fb), source,
                                NOISE_SYMBOLS - NOISE_AVERAGED, NOISE_SYMBOLS))
            seed += 1

    steps = [(RESET_GAINS.mu_ff, RESET_GAINS.mu_fb)]
    for name, mode, _, snr_db, _ in ECHO_CHANNELS:
        source = ["--samples", os.path.join(BIAS_DIRECTORY, name + ".txt")]
        variants = steps + list(ECHO_STEP_GAINS) if name in ECHO_STEP_STREAMS else steps
        for mu_ff, mu_fb in variants:
            streams.append((name, snr_db, bias_config(mode, mu_ff=mu_ff, mu_fb=mu_fb), source,
                            ECHO_SYMBOLS - ECHO_AVERAGED, ECHO_SYMBOLS))
    return streams


def bias_figures(status, text, first, end):
    """Lock, restarts and mean pw over symbols first .. end - 1 of one run, and what went wrong."""
    if status != 0:
        return None, "the program exits with %d" % status
    events = parse_log(text)
    final = next((values for tag, values in events if tag == "end"), None)
    if final is None:
        return None, "no end line"
    try:
        figures = {"first_lock": int(final["first_lock"]), "restarts": int(final["restarts"])}
        total = 0.0
        covered = 0
        start = 0
        locked_from = None
        for tag, values in events:
            if tag == "restart" and int(values["symbol"]) < end:
                locked_from = None
            if tag not in ("lock", "check"):
                continue
            if tag == "lock" and locked_from is None:
                locked_from = int(values["symbol"])

            # A lock line includes its own symbol, a checkpoint only the symbols before it
            stop = int(values["symbol"]) + (1 if tag == "lock" else 0)
            if start >= first and start < stop <= end:
                total += float(values["mean_pw"]) * (stop - start)
                covered += stop - start
            start = stop
    except (KeyError, ValueError) as error:
        return None, "a status line cannot be read (%s)" % error
    if covered != end - first or not math.isfinite(total):
        return None, "the status lines give mean_pw over %d of symbols %d to %d" % (covered, first, end - 1)
    figures["mean_pw"] = total / covered
    figures["locked_from"] = locked_from
    return figures, None


def bias_run(name, config, source, first, end, leak):
    log = os.path.join("bias", "%s-%d-%d-%s" % (name, config.mu_ff, config.mu_fb, "leak" if leak else "no-leak"))
    options = source + register_options(config) + ["--every", str(BIAS_INTERVAL)] + ([] if leak else ["--no-leak"])
    return bias_figures(*run_logged(log, options), first, end)


def bias_row(name, snr_db, config, first, pair):
    """The table line of one stream, whether it fails, and whether it held lock over the averaged symbols."""
    arithmetics = ("no leak", "leak")
    reasons = ["%s: %s" % (arithmetic, reason) for arithmetic, (_, reason) in zip(arithmetics, pair) if reason]
    plain, leaky = (figures or {} for figures, _ in pair)
    for arithmetic, figures in zip(arithmetics, (plain, leaky)):
        if figures.get("first_lock", 0) < 0:
            reasons.append("never locks with %s" % arithmetic)

    # A lock taken inside the averaged symbols means that the mean includes acquisition
    unsettled = []
    for arithmetic, figures in zip(arithmetics, (plain, leaky)):
        if "mean_pw" not in figures or figures["first_lock"] < 0:
            continue
        if figures["locked_from"] is None:
            unsettled.append("%s is out of lock at the end" % arithmetic)
        elif figures["locked_from"] >= first:
            unsettled.append("%s locks at %d" % (arithmetic, figures["locked_from"]))
    rise = "-"
    if "mean_pw" in plain and "mean_pw" in leaky and not unsettled and not reasons:
        rise = "%+.2f" % (100.0 * (leaky["mean_pw"] / plain["mean_pw"] - 1.0))
    if reasons:
        result = "FAIL: " + "; ".join(reasons)
    elif unsettled:
        result = "unsettled: " + "; ".join(unsettled)
    else:
        result = "ok"
    line = "%-12s  %-3s  %6.1f  %11s  %15s  %12s  %6s  %19s  %23s  %s" % (
        name, "256" if config.mode == MODE_256QAM else "64", snr_db, "%d/%d" % (config.mu_ff, config.mu_fb),
        "%.2f" % plain["mean_pw"] if "mean_pw" in plain else "-",
        "%.2f" % leaky["mean_pw"] if "mean_pw" in leaky else "-", rise,
        "%s / %s" % (plain.get("first_lock", "-"), leaky.get("first_lock", "-")),
        "%s / %s" % (plain.get("restarts", "-"), leaky.get("restarts", "-")), result)
    return line, bool(reasons), bool(unsettled) and not reasons


def bias(arguments):
    begin = time.time()
    os.makedirs(BIAS_DIRECTORY, exist_ok=True)
    problems = echo_generator_problems()
    for name, mode, echoes, snr_db, seed in ECHO_CHANNELS:
        samples = echo_samples(mode, echoes, snr_db, ECHO_SYMBOLS + ECHO_MARGIN, seed)
        path = os.path.join(BIAS_DIRECTORY, name + ".txt")
        write_samples(path, zip(samples[:, 0].tolist(), samples[:, 1].tolist()))
    generated = time.time() - begin

    streams = bias_streams()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [[pool.submit(bias_run, name, config, source, first, end, leak) for leak in (False, True)]
                   for name, _, config, source, first, end in streams]
        results = [[future.result() for future in pair] for pair in futures]
    elapsed = time.time() - begin

    lines = ["stream        QAM  SNR dB  MU_FF/MU_FB  mean pw no leak  mean pw leak  rise %  lock no leak / leak"
             "  restarts no leak / leak  result"]
    failed = 0
    unsettled = 0
    for (name, snr_db, config, _, first, _), pair in zip(streams, results):
        line, failure, late = bias_row(name, snr_db, config, first, pair)
        lines.append(line)
        failed += failure
        unsettled += late

    note = ("Mean pw over symbols %d to %d of the %s-sigma streams (roll-off %.2f, instant %.1f) and over symbols "
            "%d to %d of the echo streams (%d symbols at 2.4 samples per symbol, roll-off %.2f, instant %.1f). "
            "%d runs, %d at a time, in %.0f s (%.0f s to write the echo samples)."
            % (NOISE_SYMBOLS - NOISE_AVERAGED, NOISE_SYMBOLS - 1, "/".join(str(sigma) for sigma in NOISE_SIGMAS),
               BIAS_ROLLOFF, BIAS_INSTANT, ECHO_SYMBOLS - ECHO_AVERAGED, ECHO_SYMBOLS - 1, ECHO_SYMBOLS, BIAS_ROLLOFF,
               BIAS_INSTANT, 2 * len(streams), arguments.jobs, elapsed, generated))
    table = "\n".join(lines)
    with open(os.path.join(BIAS_DIRECTORY, "summary.txt"), "w") as handle:
        handle.write(table + "\n" + note + "\n")
    print(table)
    print(note)
    for problem in problems:
        print("FAIL", problem)
    failing = failed or problems
    print("BIAS %s (%d of %d streams fail, %d lock inside the averaged symbols%s)" % (
        "FAIL" if failing else "PASS", failed, len(streams), unsettled,
        ", the echo generator differs from channel_sim" if problems else ""))
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("cross-check")
    long_parser = commands.add_parser("long")
    long_parser.add_argument("--symbols", type=int, default=DEFAULT_SYMBOLS)
    long_parser.add_argument("-j", "--jobs", type=int, default=4)
    sweep_parser = commands.add_parser("sweep")
    sweep_parser.add_argument("--symbols", type=int, default=SWEEP_SYMBOLS)
    sweep_parser.add_argument("-j", "--jobs", type=int, default=4)
    bias_parser = commands.add_parser("bias")
    bias_parser.add_argument("-j", "--jobs", type=int, default=4)
    steps_parser = commands.add_parser("steps")
    steps_parser.add_argument("--symbols", type=int, default=STEP_SYMBOLS)
    steps_parser.add_argument("-j", "--jobs", type=int, default=4)
    steps_parser.add_argument("--judge", action="store_true", help="judge the logs of the last run again")
    echoes_parser = commands.add_parser("echoes")
    echoes_parser.add_argument("--symbols", type=int, default=ECHO_SYMBOLS_LONG)
    echoes_parser.add_argument("-j", "--jobs", type=int, default=4)
    echoes_parser.add_argument("--judge", action="store_true", help="judge the logs of the last run again")
    echoes_parser.add_argument("--only", help="the named streams alone, separated by commas")
    echoes_parser.add_argument("--reference-leak-from", type=int,
                               help="experiment: the MU_FF from which the reference tap leaks twice as often (16: never)")
    echoes_parser.add_argument("--dither", action="store_true", help="experiment: dithered rounding")
    arguments = parser.parse_args()
    if arguments.command is None:
        parser.print_help()
        return 2

    build()
    if arguments.command == "cross-check":
        return cross_check(arguments)
    if arguments.command == "long":
        return long_run(arguments)
    if arguments.command == "bias":
        return bias(arguments)
    if arguments.command == "steps":
        return steps(arguments)
    if arguments.command == "echoes":
        return echoes(arguments)
    return sweep(arguments)


if __name__ == "__main__":
    sys.exit(main())
