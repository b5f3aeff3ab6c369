# ---------------------------------------------------------------
# stimulus.py  PM beacon stimulus for ttr_monitor
# ---------------------------------------------------------------

import numpy as np

# Generator taps of the CCSDS basic convolutional code, from the
# recommendation "TM Synchronization and Channel Coding", section 3.
# Tap i multiplies the input bit of i steps ago.
G1_TAPS = (1, 1, 1, 1, 0, 0, 1)
G2_TAPS = (1, 0, 1, 1, 0, 1, 1)


# ---------------------------------------------------------------
# Convolutional encoder
# ---------------------------------------------------------------

def encode(bits):
    register = [0] * 7
    symbols = []
    for bit in bits:
        register = [int(bit)] + register[:6]
        c1 = sum(t * r for t, r in zip(G1_TAPS, register)) & 1
        c2 = sum(t * r for t, r in zip(G2_TAPS, register)) & 1
        symbols.append(c1)
        symbols.append(c2 ^ 1)
    return symbols


# ---------------------------------------------------------------
# Beacon
# ---------------------------------------------------------------

class Beacon:
    """Frequencies are in cycles per sample and rates in cycles per sample squared."""

    def __init__(self, **settings):
        self.samples = 15000
        self.amplitude = 20000.0
        self.noise = 0.0
        self.carrier_freq = 0.0
        self.doppler = 0.0
        self.doppler_rate = 0.0
        self.carrier_phase = 0.0
        self.tone_freq = []
        self.tone_index = []
        self.tone_aid = []
        self.sub_freq = 0.25
        self.sub_index = 0.8
        self.sub_aid = 0.0
        self.samples_per_symbol = 8.0
        self.symbol_delay = 0.0
        self.drop_symbols = 0
        self.slip_symbols = []
        self.seed = 1
        for name, value in settings.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)

    def generate(self):
        rng = np.random.default_rng(self.seed)
        n = np.arange(self.samples, dtype=np.float64)

        # Doppler and carrier phase
        doppler = self.doppler + self.doppler_rate * n
        doppler_phase = np.concatenate(([0.0], np.cumsum(doppler)[:-1]))
        carrier = self.carrier_phase + self.carrier_freq * n + doppler_phase

        # ranging tones
        modulation = np.zeros(self.samples)
        for freq, index, aid in zip(self.tone_freq, self.tone_index, self.tone_aid):
            phase = freq * n + aid * doppler_phase
            modulation += index * np.sin(2 * np.pi * phase)

        # coded symbols on the subcarrier
        symbol_time = (n + self.sub_aid / self.sub_freq * doppler_phase
                       - self.symbol_delay) / self.samples_per_symbol
        symbol_index = np.floor(symbol_time).astype(np.int64)
        bits = rng.integers(0, 2, int(symbol_index.max()) // 2 + 2 + self.drop_symbols
                            + len(self.slip_symbols))
        code = np.array(encode(bits), dtype=np.int64)[self.drop_symbols:]

        # A symbol lost in mid-stream shifts the code pairs by one from there on.
        code = np.delete(code, self.slip_symbols)
        idle = int(rng.integers(0, 2))
        levels = np.where(symbol_index < 0, 1 - 2 * idle,
                          1 - 2 * code[np.maximum(symbol_index, 0)])
        cycles_per_symbol = self.sub_freq * self.samples_per_symbol
        sub_phase = cycles_per_symbol * symbol_time
        modulation += self.sub_index * levels * np.sin(2 * np.pi * sub_phase)

        # phase modulation, noise and 16-bit quantization
        signal = self.amplitude * np.exp(1j * (2 * np.pi * carrier + modulation))
        signal += self.noise * (rng.standard_normal(self.samples)
                                + 1j * rng.standard_normal(self.samples))
        dc_i = np.clip(np.floor(signal.real + 0.5), -32768, 32767).astype(np.int64)
        dc_q = np.clip(np.floor(signal.imag + 0.5), -32768, 32767).astype(np.int64)

        self.bits = [int(b) for b in bits]
        self.code = [int(c) for c in code]
        self.levels = levels
        return list(zip(dc_i.tolist(), dc_q.tolist()))
