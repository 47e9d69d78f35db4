import itertools
from math import erfc, sqrt

import numpy as np

from .interpolator import CURSORS, NOISE_VARIANCE, SYMBOL_VARIANCE, TAPS, sample_response, solve
from .channel import AMPLITUDE, BAUD_HZ, pulse
from .loop import PERIODS

LONG_TAPS = tuple(range(-4, 5))
LEVELS = (-3.0, -1.0, 1.0, 3.0)
AMPLITUDES = (0.1, 0.05)   # UI, the second is 0.1 UI peak to peak
CLOCK_HZ = 800e6
CORNER_HZ = 4.22e6       # highest corner that the requirement allows
LOOP_DELAY = 11          # cycles, sample to coefficient registers
CYCLES = 4000            # the testbench's hold after a lock
ANGLES = 24


# TRACKING ERROR OF A LOOP AT THE CORNER

def residual_swing(frequency, amplitude):
    # A first-order loop with the given corner and delay leaves 1 / (1 + L) of the jitter.
    omega = 2 * np.pi * frequency
    loop = 2 * np.pi * CORNER_HZ * np.exp(-1j * omega * LOOP_DELAY / CLOCK_HZ) / (1j * omega)
    return amplitude * abs(1 / (1 + loop))


# BEST FIXED EQUALIZER FOR A SWING

def robust_weights(phase, main_cursor, swing):
    # Least squares over the sampling offsets that the swing visits, for the nine FFE taps
    # and one DFE tap shared by every offset. The DFE takes the first post-cursor.
    main = list(CURSORS).index(main_cursor)
    offsets = swing * np.sin(np.linspace(0, 2 * np.pi, ANGLES, endpoint=False))
    rows = []
    target = []
    for offset in offsets:
        response = sample_response(phase + offset, LONG_TAPS)
        for cursor in range(len(CURSORS)):
            feedback = -1.0 if cursor == main + 1 else 0.0
            rows.append(np.concatenate([response[cursor], [feedback]]))
            target.append(1.0 if cursor == main else 0.0)
    rows = np.array(rows)
    regularization = NOISE_VARIANCE / (SYMBOL_VARIANCE * AMPLITUDE ** 2) * len(offsets)
    penalty = np.diag([regularization] * len(LONG_TAPS) + [0.0])
    solution = np.linalg.solve(rows.T @ rows + penalty, rows.T @ np.array(target))
    return solution[:-1], solution[-1], main


def symbol_error_rate(phase, weights, feedback, main, offset):
    # The slicer levels stay where the taps put them at no offset, so a change of the
    # main cursor counts as an error too. The four largest ISI terms are counted
    # exactly, the rest and the noise as Gaussian.
    output = sample_response(phase + offset, LONG_TAPS) @ weights * AMPLITUDE
    main_cursor = output[main]
    isi = output.copy()
    isi[main] = 0.0
    isi[main + 1] -= feedback * AMPLITUDE
    order = np.argsort(-np.abs(isi))
    large = isi[order[:4]]
    sigma = sqrt(NOISE_VARIANCE * np.sum(weights ** 2) + SYMBOL_VARIANCE * np.sum(isi[order[4:]] ** 2))
    rate = 0.0
    for levels in itertools.product(LEVELS, repeat=4):
        shift = float(np.dot(large, levels))
        for level in LEVELS:
            centre = main_cursor * level + shift
            if level < 3:
                rate += 0.5 * erfc(((level + 1) * AMPLITUDE - centre) / (sigma * sqrt(2)))
            if level > -3:
                rate += 0.5 * erfc((centre - (level - 1) * AMPLITUDE) / (sigma * sqrt(2)))
    return rate / (len(LEVELS) * 4 ** 4)


def expected_errors(phase, swing):
    best = None
    angles = np.linspace(0, 2 * np.pi, 32, endpoint=False)
    for main_cursor in range(-3, 5):
        weights, feedback, main = robust_weights(phase, main_cursor, swing)
        rate = np.mean([symbol_error_rate(phase, weights, feedback, main, swing * np.sin(a)) for a in angles])
        best = rate if best is None else min(best, rate)
    return best * 8 * CYCLES


# TIME-DOMAIN CHECK
# Symbols through the channel with the tracking error as a sampling offset, the
# fixed equalizer and the DFE on the true previous symbol.
def simulate(phase, frequency, amplitude, seed, symbols=8 * CYCLES):
    rng = np.random.default_rng(seed)
    swing = residual_swing(frequency, amplitude)
    best = None
    for main_cursor in range(-3, 5):
        weights, feedback, main = robust_weights(phase, main_cursor, swing)
        rate = np.mean([symbol_error_rate(phase, weights, feedback, main, swing * np.sin(a))
                        for a in np.linspace(0, 2 * np.pi, 32, endpoint=False)])
        if best is None or rate < best[0]:
            best = (rate, weights, feedback, main_cursor)
    rate, weights, feedback, main_cursor = best

    margin = 60
    count = symbols + 2 * margin
    levels = rng.choice(np.array(LEVELS), size=count)
    j = np.arange(count)
    t = j + phase + swing * np.sin(2 * np.pi * frequency * j / BAUD_HZ + rng.uniform(0, 2 * np.pi))
    samples = np.zeros(count)
    for back in range(-3, 41):
        n = np.floor(t).astype(int) - back
        inside = (n >= 0) & (n < count)
        samples[inside] += AMPLITUDE * levels[n[inside]] * pulse(t[inside] - n[inside])
    samples = np.clip(np.floor(samples + rng.normal(0, 0.5, count) + 0.5), -32, 31)

    symbol = np.arange(margin, margin + symbols)
    output = sum(w * samples[symbol + main_cursor + k] for w, k in zip(weights, LONG_TAPS)) / AMPLITUDE
    output -= feedback * levels[symbol - 1]
    decisions = np.array(LEVELS)[np.argmin(np.abs(output[:, None] - np.array(LEVELS)[None, :]), axis=1)]
    return int(np.sum(decisions != levels[symbol])), rate * symbols


# DETECTOR ON THE FIRST PRECURSOR ALONE

def precursor_set(phase):
    # Four-tap set with the main cursor at 1 and the first precursor at zero, every other
    # cursor but the post-cursor as small as the noise allows.
    main = list(CURSORS).index(1)
    response = sample_response(phase)
    rows = np.delete(np.arange(len(CURSORS)), [main, main + 1])
    weights = solve(response, rows, np.zeros(len(CURSORS)), [response[main], response[main - 1]], [1.0, 0.0])
    output = response @ weights
    isi = float(np.sqrt(np.sum(output[rows] ** 2)))
    step = 1e-4
    slope = (sample_response(phase + step)[main - 1] - sample_response(phase - step)[main - 1]) @ weights / (2 * step)
    return isi, float(output[main + 1]), float(slope)


def main():
    frequencies = [CLOCK_HZ / p for p in PERIODS]
    for amplitude in AMPLITUDES:
        print(f"tracking error of a first-order loop at {CORNER_HZ / 1e6:.2f} MHz with {LOOP_DELAY} cycles of delay, "
              f"sinusoidal jitter of {amplitude} UI amplitude")
        print("  " + "  ".join(f"{f / 1e6:.2f} MHz {residual_swing(f, amplitude):.3f} UI" for f in frequencies))
        print(f"errored symbols expected in {CYCLES} cycles with the nine-tap FFE and one-tap DFE fitted to that error by least squares")
        print("(0.5 codes rms of noise and ADC rounding, ADC limits ignored)")
        print("channel phase (UI)  " + " ".join(f"{f / 1e6:8.2f}" for f in frequencies))
        for step in range(-8, 8):
            phase = step / 16
            cells = " ".join(f"{expected_errors(phase, residual_swing(f, amplitude)):8.2g}" for f in frequencies)
            print(f"  {phase:+.4f}          {cells}", flush=True)
    print(f"the same cases simulated, {8 * CYCLES} symbols, ADC limits included, against the expected count")
    for phase, frequency, amplitude in ((-0.5, 4e6, 0.1), (-0.4375, 3e6, 0.1), (-0.25, 5e6, 0.1), (-0.4375, 7e6, 0.05)):
        for seed in (1, 2):
            errors, expected = simulate(phase, frequency, amplitude, seed)
            print(f"  {phase:+.4f} UI, {frequency / 1e6:.2f} MHz, {amplitude} UI, seed {seed}: "
                  f"{errors} errored symbols, {expected:.3g} expected")
    print("four-tap sets with the first precursor at zero (post-cursor to the DFE)")
    print("channel phase (UI)  residual ISI  post-cursor  precursor slope (main cursors per UI)")
    for step in range(-8, 8):
        phase = step / 16
        isi, post, slope = precursor_set(phase)
        print(f"  {phase:+.4f}          {isi:6.3f}       {post:6.2f}       {slope:6.3f}")
