import numpy as np

AMPLITUDE = 8.0
SIGMA_EARLY = 0.40
SIGMA_LATE = 0.55
BAUD_HZ = 6.4e9
PULSE_SPAN = 40

GRAY_BITS = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}
BITS_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}


# PRBS SOURCES

def prbs13_bits(count, seed=0x1FFF):
    period = 8191
    state = [(seed >> k) & 1 for k in range(13)]
    bits = []
    for _ in range(period):
        new = state[-1] ^ state[-2] ^ state[-12] ^ state[-13]
        bits.append(new)
        state = state[1:] + [new]
    one = np.array(bits, dtype=np.uint8)
    return np.resize(one, count)


def prbs31_bits(count, seed=0x7FFFFFFF):
    total = count + 31
    bits = np.zeros(total, dtype=np.uint8)
    bits[:31] = [(seed >> k) & 1 for k in range(31)]
    n = 31

    # 28 bits at a time, because s(n) reaches back at least 28 bits
    while n < total:
        step = min(28, total - n)
        bits[n:n + step] = bits[n - 28:n - 28 + step] ^ bits[n - 31:n - 31 + step]
        n += step
    return bits[31:]


def bits_to_levels(bits):
    pairs = bits[: len(bits) // 2 * 2].reshape(-1, 2)
    code = (pairs[:, 0].astype(np.int64) << 1) | pairs[:, 1]
    table = np.array([BITS_LEVEL[c] for c in range(4)], dtype=np.int64)
    return table[code]


def pattern_levels(name, count, words=None):
    if name == "prbs13":
        return bits_to_levels(prbs13_bits(2 * count))
    if name == "prbs31":
        return bits_to_levels(prbs31_bits(2 * count))
    if name == "user":
        symbols = pattern_symbols(words)
        table = np.array([BITS_LEVEL[c] for c in range(4)], dtype=np.int64)
        return np.resize(table[symbols], count)
    raise ValueError(name)


def pattern_symbols(words):
    return np.array([(w >> (2 * k)) & 3 for w in words for k in range(32)], dtype=np.int64)


def random_pattern(word_count, seed):
    rng = np.random.default_rng(seed)
    high = rng.integers(0, 1 << 32, word_count, dtype=np.uint64)
    low = rng.integers(0, 1 << 32, word_count, dtype=np.uint64)
    return [int(h) << 32 | int(l) for h, l in zip(high, low)]


def inject_errors(levels, positions):
    out = levels.copy()
    for n in positions:
        out[n] = out[n] + 2 if out[n] < 3 else out[n] - 2
    return out


# REFERENCE CHANNEL

def pulse(t):
    # peak at t = 1, half-Gaussian flanks
    offset = t - 1.0
    sigma = np.where(offset < 0.0, SIGMA_EARLY, SIGMA_LATE)
    return np.exp(-0.5 * (offset / sigma) ** 2)


def sample(levels, first, count, phase=0.0, jitter=0.0, jitter_hz=0.0, noise=0.0, rng=None, gain=1.0):
    j = np.arange(first, first + count, dtype=np.float64)
    t = j + phase
    if jitter:
        t = t + jitter * np.sin(2.0 * np.pi * jitter_hz * j / BAUD_HZ)
    base = np.floor(t).astype(np.int64)
    r = np.zeros(count)
    for k in range(-2, PULSE_SPAN):
        n = base - k
        inside = (n >= 0) & (n < len(levels))
        a = np.where(inside, levels[np.clip(n, 0, len(levels) - 1)], 0)
        r += a * pulse(t - n)
    r *= AMPLITUDE * gain
    if noise:
        r += rng.normal(0.0, noise, count)
    return np.clip(np.floor(r + 0.5), -32, 31).astype(np.int64)


class Source:
    """ADC words of one lane, generated in blocks."""

    def __init__(self, levels, phase=0.0, jitter=0.0, jitter_hz=0.0, noise=0.0, seed=1, gain=1.0, loss=None):
        self.levels = levels
        self.gain = gain
        self.loss = loss                 # (first word, words, noise in codes rms) of a loss of signal
        self.loss_rng = np.random.default_rng(seed + 1000)
        self.phase = phase
        self.jitter = jitter
        self.jitter_hz = jitter_hz
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        self.word = 0

    def words(self, count):
        samples = sample(self.levels, 8 * self.word, 8 * count, self.phase, self.jitter,
                         self.jitter_hz, self.noise, self.rng, self.gain)
        words = samples.reshape(count, 8)
        if self.loss:
            first, length, rms = self.loss
            low = max(first - self.word, 0)
            high = min(first + length - self.word, count)
            if low < high:
                noise = self.loss_rng.normal(0.0, rms, (high - low, 8))
                words[low:high] = np.clip(np.floor(noise + 0.5), -32, 31).astype(np.int64)
        self.word += count
        return words


def pack_word(samples):
    value = 0
    for k, s in enumerate(samples):
        value |= (int(s) & 63) << (6 * k)
    return value
