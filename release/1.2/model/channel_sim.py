"""Cable channel simulator that feeds the model and the test vectors.

The received signal is a raised-cosine pulse train of random QAM symbols with
a few micro-reflections, sampled at about 2.4 samples per symbol with a fixed
phase and a small rate offset, then gain-controlled to the specification's
input levels, with a little noise, and rounded and clipped to 10 bits.
"""

import numpy as np

from orsay_model import MODE_256QAM

PULSE_SPAN = 12


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    singular = np.isclose(np.abs(2.0 * rolloff * t), 1.0)
    denominator = np.where(singular, 1.0, 1.0 - (2.0 * rolloff * t) ** 2)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t) / denominator
    edge = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    value = np.where(singular, edge, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


class Link:
    """One channel's transmitter, cable and channelizer output."""

    def __init__(self, mode=MODE_256QAM, symbols=400, samples_per_symbol=2.4,
                 offset_ppm=0.0, phase=0.3, echoes=(), rolloff=0.12,
                 snr_db=38.0, carrier_deg=0.0, gain_db=0.0, seed=1):
        self.mode = mode
        self.levels = 16 if mode == MODE_256QAM else 8
        self.unit = 16 if mode == MODE_256QAM else 32
        self.symbols = symbols
        self.samples_per_symbol = samples_per_symbol * (1.0 + offset_ppm * 1e-6)
        self.phase = phase
        self.echoes = [(0.0, 1.0 + 0j)] + [(delay, complex(gain)) for delay, gain in echoes]
        self.rolloff = rolloff
        self.snr_db = snr_db
        self.carrier = np.exp(1j * np.deg2rad(carrier_deg))
        self.gain = 10.0 ** (gain_db / 20.0)
        self.seed = seed

    def run(self, sample_count=None):
        generator = np.random.RandomState(self.seed)

        # Symbols, with a lead-in so that the first samples are in steady state
        lead = PULSE_SPAN + 4
        self.lead = lead
        total = self.symbols + 2 * lead
        codes_i = generator.randint(0, self.levels, total)
        codes_q = generator.randint(0, self.levels, total)
        values = (2 * codes_i - (self.levels - 1)) + 1j * (2 * codes_q - (self.levels - 1))
        self.codes = np.stack([codes_i[lead:], codes_q[lead:]], axis=1)

        # Pulse train through the echoes at the sample instants
        if sample_count is None:
            sample_count = int(self.symbols * self.samples_per_symbol)
        times = lead + self.phase + np.arange(sample_count) / self.samples_per_symbol
        signal = np.zeros(sample_count, dtype=complex)
        for delay, gain in self.echoes:
            for m in range(total):
                near = np.abs(times - delay - m) <= PULSE_SPAN
                if near.any():
                    signal[near] += gain * values[m] * raised_cosine(times[near] - delay - m, self.rolloff)
        signal *= self.carrier

        # Gain control to the nominal constellation power, then noise and any gain error
        nominal = 2.0 * (self.levels ** 2 - 1) / 3.0
        signal *= self.unit * np.sqrt(nominal / np.mean(np.abs(signal) ** 2))
        sigma = self.unit * np.sqrt(nominal / 2.0 / 10.0 ** (self.snr_db / 10.0))
        signal += sigma * (generator.standard_normal(sample_count) + 1j * generator.standard_normal(sample_count))
        signal *= self.gain

        samples_i = np.clip(np.floor(signal.real + 0.5), -512, 511).astype(int)
        samples_q = np.clip(np.floor(signal.imag + 0.5), -512, 511).astype(int)
        self.clipped = int(np.sum((np.abs(signal.real) > 511.5) | (np.abs(signal.imag) > 511.5)))
        return [(int(a), int(b)) for a, b in zip(samples_i, samples_q)]

    def symbol_time(self, position):
        """Time in symbols, from the first kept symbol, of a fractional sample position."""
        return self.phase + position / self.samples_per_symbol
