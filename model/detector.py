from math import erfc, exp, lgamma, log, sqrt

import numpy as np

from .channel import pattern_levels, sample
from .lane import BLOCK_WORDS, HALF_SAMPLES, HALF_WORDS, LARGE_SAMPLE, SIGNAL_SAMPLES

NOISE = 0.5
BLOCKS = 200
BLOCKS_PER_HOUR = 800e6 / BLOCK_WORDS * 3600
HALVES_PER_HOUR = 800e6 / HALF_WORDS * 3600


def large_rate(levels, phase, gain, seed):
    count = 8 * BLOCK_WORDS * BLOCKS
    x = sample(levels, 0, count, phase, 0.0, 0.0, NOISE, np.random.default_rng(seed), gain)
    magnitude = np.where(x < 0, -x - 1, x)
    return float(np.mean(magnitude >= LARGE_SAMPLE))


def noise_rate(rms):
    # floor(r + 0.5) is large for r >= 5.5 or r < -6.5
    tail = lambda v: 0.5 * erfc(v / sqrt(2))
    return tail((LARGE_SAMPLE - 0.5) / rms) + tail((LARGE_SAMPLE + 0.5) / rms)


def binomial(k, n, p):
    if p <= 0.0 or p >= 1.0:
        return 1.0 if k == round(n * p) else 0.0
    return exp(lgamma(n + 1) - lgamma(k + 1) - lgamma(n - k + 1) + k * log(p) + (n - k) * log(1 - p))


def below(n, p, limit):
    return sum(binomial(k, n, p) for k in range(limit))


def above(n, p, limit):
    return sum(binomial(k, n, p) for k in range(limit, n + 1))


def false_losses(p):
    # a loss is taken on a half block below its count or a block below its own
    block = below(8 * BLOCK_WORDS, p, SIGNAL_SAMPLES) * BLOCKS_PER_HOUR
    half = below(8 * HALF_WORDS, p, HALF_SAMPLES) * HALVES_PER_HOUR
    return block + half


def main():
    n = 8 * BLOCK_WORDS
    rng = np.random.default_rng(7)
    words = 8 * BLOCK_WORDS * BLOCKS + 64
    inner = rng.choice([-1, 1], words)
    sparse = inner.copy()
    sparse[::16] *= 3
    patterns = {
        "PRBS13Q": pattern_levels("prbs13", words),
        "PRBS31Q": pattern_levels("prbs31", words),
        "inner levels only": inner,
        "one outer symbol in 16": sparse,
        "alternating inner levels": np.resize([-1, 1], words),
    }
    print(f"signal detector: samples of magnitude {LARGE_SAMPLE} or more (one's complement), "
          f"{SIGNAL_SAMPLES} of {n} in a block of {BLOCK_WORDS} words and {HALF_SAMPLES} in each half, "
          f"{NOISE} codes rms of channel noise")
    print("signal: lowest rate of large samples over the UI (1/64 UI grid), false losses an hour (binomial)")
    for gain in (0.8, 1.0, 1.2):
        for name, levels in patterns.items():
            rates = [(large_rate(levels, k / 64, gain, 100 + k), k) for k in range(-32, 32)]
            rate, phase = min(rates)
            print(f"  amplitude {gain:.1f} {name:24s} {rate:.3f} at {phase:+d}/64 UI, "
                  f"{false_losses(rate):.1e} an hour")
    print("noise alone: rate of large samples, false returns an hour and a block, half blocks that miss the loss (binomial)")
    for rms in (3.0, 4.0, 4.5, 5.0, 6.0):
        rate = noise_rate(rms)
        returns = above(n, rate, SIGNAL_SAMPLES)
        print(f"  {rms:.1f} codes rms {rate:.3f}, returns {returns * BLOCKS_PER_HOUR:.1e} an hour ({returns:.1e} a block), "
              f"missed {above(8 * HALF_WORDS, rate, HALF_SAMPLES):.1e}")
