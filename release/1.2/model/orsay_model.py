"""Bit-exact reference model of one Orsay-EQ channel.

A channel is run on its own from its enable start, over the samples it is
sent, and every symbol whose two windows those samples fill is decided. The
arithmetic follows the channel processing section of the specification and
uses integers only, so the result does not depend on the lane count, on
starvation or on the interleaving of channels.
"""

from gen_table import H

FF_TAPS = 24
DFE_TAPS = 24
REFERENCE_TAP = 6
COEF_UNITY = 16384
NCO_BITS = 24
NCO_MASK = (1 << NCO_BITS) - 1
FRACTION_BITS = 20
FRACTION_MASK = (1 << FRACTION_BITS) - 1
RING_BITS = 4

MODE_64QAM = 0
MODE_256QAM = 1

# Reset values of the per-channel registers
RESET_MODE = MODE_256QAM
RESET_STEP = 0x266666
RESET_MU_FF = 10
RESET_MU_FB = 11
RESET_KP = 1
RESET_KI = 10
RESET_LOCK_THR = 160
RESET_RESTART_THR = 1200
RESET_SETTLE = 160

# Step sizes above 11 update with the step size 11 in every 2**(MU - 11)-th pass and hold the
# taps in the other passes. Coefficient leakage: an FF tap leaks one LSB towards its initial value
# every 2**MU_FF passes and a DFE tap every 2**max(MU_FB - 4, 0), at every step size. The pass
# counter has 15 bits, and every period divides 2**15, so counting without a wrap is the same.
# Above MU_FF 10 the reference tap leaks every 2**(MU_FF - 1) passes, twice as often as the other
# FF taps and once in 1024 update passes, so that it holds the FF response's delay against the
# sampling instant as firmly as at the reset step size.
UPDATE_MAX_MU = 11
LEAK_FB_SHIFT = 4
REFERENCE_LEAK_FROM_MU = 11


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnd_even(value, shift):
    """Round to nearest with ties to even: the unbiased rounding of the adaptive loops."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def update_pass(pass_index, mu):
    return mu <= UPDATE_MAX_MU or pass_index % (1 << (mu - UPDATE_MAX_MU)) == 0


def leak_pass(pass_index, mu, shift=0):
    return pass_index % (1 << max(mu - shift, 0)) == 0


def sign(value):
    return (value > 0) - (value < 0)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return min(max(value, low), high)


class Config:
    """One channel's register settings, as written to the register file."""

    def __init__(self, enable=1, mode=RESET_MODE, step=RESET_STEP,
                 mu_ff=RESET_MU_FF, mu_fb=RESET_MU_FB, kp=RESET_KP, ki=RESET_KI,
                 lock_thr=RESET_LOCK_THR, restart_thr=RESET_RESTART_THR,
                 settle=RESET_SETTLE):
        self.enable = enable
        self.mode = mode
        self.step = step
        self.mu_ff = mu_ff
        self.mu_fb = mu_fb
        self.kp = kp
        self.ki = ki
        self.lock_thr = lock_thr
        self.restart_thr = restart_thr
        self.settle = settle

    @property
    def gain(self):
        return self.mu_ff | self.mu_fb << 4 | self.kp << 8 | self.ki << 12

    @property
    def mse_thr(self):
        return self.lock_thr | self.restart_thr << 16

    def registers(self):
        return [self.enable, self.mode, self.step, self.gain, self.mse_thr, self.settle]


def interpolate(samples, start, phase):
    row = H[phase]
    acc_i = 0
    acc_q = 0
    for k in range(8):
        sample_i, sample_q = samples[start + k]
        acc_i += row[k] * sample_i
        acc_q += row[k] * sample_q
    return sat(rnd(acc_i, 11), 10), sat(rnd(acc_q, 11), 10)


def slice_rail(y, mode):
    if mode == MODE_256QAM:
        code = clamp((y + 1024) >> 7, 0, 15)
        return code, 128 * code - 960, 32 * code - 240
    code = clamp((y + 1024) >> 8, 0, 7)
    return code, 256 * code - 896, 64 * code - 224


def stop_and_go(e, e8, y, mode):
    gamma = 680 if mode == MODE_256QAM else 672
    sato = (gamma if y >= 0 else -gamma) - y
    if (e < 0) == (sato < 0):
        return e8
    return 0


def initial_coefficients():
    coef = [(0, 0)] * (FF_TAPS + DFE_TAPS)
    coef[REFERENCE_TAP] = (COEF_UNITY, 0)
    return coef


class Symbol:
    __slots__ = ("perr", "lock", "code_i", "code_q", "y", "dv", "tau", "start",
                 "mse", "restart", "integ", "te", "need", "frozen", "locked", "coef")


class Channel:
    """State of one channel between symbols."""

    def __init__(self, config, samples):
        self.config = config
        self.samples = samples
        self.tau = 0
        self.window = 0
        self.coef = initial_coefficients()
        self.frozen = False
        self.start()

    def start(self):
        self.pass_index = 0
        self.stored_error = (0, 0)
        self.previous_y = (0, 0)
        self.previous_dv = (0, 0)
        self.integ = 0
        self.mse = 0
        self.lock = 0
        self.count = 0
        self.x = [(0, 0)] * FF_TAPS
        self.d = [(0, 0)] * DFE_TAPS

    def windows(self):
        half_step = self.config.step >> 1
        fraction = self.tau & FRACTION_MASK
        later = fraction + half_step
        offset_b = later >> FRACTION_BITS
        return fraction >> 15, offset_b, (later >> 15) & 31

    def ready(self):
        _, offset_b, _ = self.windows()
        return self.window + offset_b + 8 <= len(self.samples)

    def step(self):
        config = self.config
        phase_a, offset_b, phase_b = self.windows()
        sample_a = interpolate(self.samples, self.window, phase_a)
        sample_b = interpolate(self.samples, self.window + offset_b, phase_b)

        # Regressors of this symbol
        old_x = self.x
        old_d = self.d
        x = [sample_b, sample_a] + old_x[:FF_TAPS - 2]
        d = [self.previous_dv] + old_d[:DFE_TAPS - 1]

        # Filter with the stored coefficients, then update them
        if self.pass_index == 0:
            self.coef = initial_coefficients()
        operands = x + d
        acc_i = 0
        acc_q = 0
        for (c_i, c_q), (o_i, o_q) in zip(self.coef, operands):
            c12_i = c_i >> 4
            c12_q = c_q >> 4
            acc_i += c12_i * o_i - c12_q * o_q
            acc_q += c12_i * o_q + c12_q * o_i
        y_i = sat(rnd(wrap(acc_i, 24), 8), 12)
        y_q = sat(rnd(wrap(acc_q, 24), 8), 12)

        # A frozen symbol issues with a zero error and no leakage, so every coefficient is
        # written back unchanged, and so is every tap of a kind that holds in this pass
        if self.pass_index > 0:
            e_i, e_q = (0, 0) if self.frozen else self.stored_error
            leak_ff = leak_pass(self.pass_index, config.mu_ff) and not self.frozen
            leak_fb = leak_pass(self.pass_index, config.mu_fb, LEAK_FB_SHIFT) and not self.frozen
            reference_mu = config.mu_ff - 1 if config.mu_ff >= REFERENCE_LEAK_FROM_MU else config.mu_ff
            leak_reference = leak_pass(self.pass_index, reference_mu) and not self.frozen
            update_ff = update_pass(self.pass_index, config.mu_ff)
            update_fb = update_pass(self.pass_index, config.mu_fb)
            old_operands = old_x + old_d
            initial = initial_coefficients()
            updated = []
            for tap, ((c_i, c_q), (o_i, o_q)) in enumerate(zip(self.coef, old_operands)):
                mu = min(config.mu_ff if tap < FF_TAPS else config.mu_fb, UPDATE_MAX_MU)
                leak = leak_reference if tap == REFERENCE_TAP else leak_ff if tap < FF_TAPS else leak_fb
                if not (update_ff if tap < FF_TAPS else update_fb):
                    updated.append((c_i, c_q))
                    continue
                g_i = e_i * o_i + e_q * o_q
                g_q = e_q * o_i - e_i * o_q
                if leak:
                    c_i -= sign(c_i - initial[tap][0])
                    c_q -= sign(c_q - initial[tap][1])
                updated.append((sat(c_i + rnd_even(g_i, mu), 16), sat(c_q + rnd_even(g_q, mu), 16)))
            self.coef = updated

        # Slicer and error
        code_i, dy_i, dv_i = slice_rail(y_i, config.mode)
        code_q, dy_q, dv_q = slice_rail(y_q, config.mode)
        e_i = dy_i - y_i
        e_q = dy_q - y_q
        e8_i = sat(rnd(e_i, 1), 8)
        e8_q = sat(rnd(e_q, 1), 8)
        if self.lock:
            stored = (e8_i, e8_q)
        else:
            stored = (stop_and_go(e_i, e8_i, y_i, config.mode),
                      stop_and_go(e_q, e8_q, y_q, config.mode))
        perr = sat(rnd(y_q * dv_i - y_i * dv_q, 9), 10)

        symbol = Symbol()
        symbol.perr = perr
        symbol.lock = self.lock
        symbol.code_i = code_i
        symbol.code_q = code_q
        symbol.y = (y_i, y_q)
        symbol.dv = (dv_i, dv_q)
        symbol.tau = self.tau
        symbol.start = self.window
        symbol.need = self.window + offset_b + 8
        symbol.frozen = self.frozen

        # Timing loop
        old_y_i, old_y_q = self.previous_y
        old_dv_i, old_dv_q = self.previous_dv
        te = y_i * old_dv_i + y_q * old_dv_q - old_y_i * dv_i - old_y_q * dv_q
        self.integ = clamp(self.integ + rnd_even(te, config.ki), -(1 << 21), (1 << 21) - 1)
        v = clamp(rnd_even(te, config.kp) + self.integ, -(1 << 19), (1 << 19) - 1)
        new_tau = (self.tau + config.step + v) & NCO_MASK
        advance = ((new_tau >> FRACTION_BITS) - (self.tau >> FRACTION_BITS)) % (1 << RING_BITS)
        self.tau = new_tau
        self.window += advance
        symbol.integ = self.integ
        symbol.te = te

        # MSE monitor and lock
        power = e8_i * e8_i + e8_q * e8_q
        self.mse = self.mse + ((power - self.mse) >> 5)
        self.count = min(self.count + 1, 255)
        restart = self.count >= config.settle and self.mse > config.restart_thr and not self.frozen
        if not restart and self.count >= config.settle and self.mse < config.lock_thr:
            self.lock = 1
        symbol.mse = self.mse
        symbol.restart = restart
        symbol.locked = self.lock
        symbol.coef = self.coef

        # State kept for the next symbol
        self.stored_error = stored
        self.previous_y = (y_i, y_q)
        self.previous_dv = (dv_i, dv_q)
        self.x = x
        self.d = d
        self.pass_index += 1
        if restart:
            self.start()
        return symbol


def run_channel(config, samples, frozen=()):
    """Decide every symbol that the samples fill; return the symbols and the channel.

    frozen lists (first, end) pairs of symbol numbers, counted from the enable
    start: symbols first to end - 1 issue with the channel's adaptation frozen.
    """
    channel = Channel(config, samples)
    symbols = []
    if not config.enable:
        return symbols, channel
    while channel.ready():
        number = len(symbols)
        channel.frozen = any(first <= number < end for first, end in frozen)
        symbols.append(channel.step())
    return symbols, channel


def expect_word(symbol):
    return (symbol.perr & 0x3FF) << 9 | symbol.lock << 8 | symbol.code_i << 4 | symbol.code_q


def coefficient_words(channel):
    return [(c_i & 0xFFFF) << 16 | (c_q & 0xFFFF) for c_i, c_q in channel.coef]
