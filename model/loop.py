from multiprocessing import Pool

import numpy as np

from .interpolator import residual_isi
from .lane import Lane, Config, RESET_LOOP_GAIN, STEP_MAX
from .run import make_source, run_lane, first_lock

# jitter periods in cycles of the testbench's jitter run, 0.5 to 7.0 MHz
PERIODS = (1600, 400, 320, 267, 229, 200, 160, 114)
NOISE = 0.5


def signed_phase(value):
    return value - 256 if value > 127 else value


# ACQUISITION

def acquire(args):
    phase, seed, cycles, word = args
    lane = Lane(Config(loop_gain=word))
    source = make_source("prbs13", words=cycles + 64, phase=phase, noise=NOISE, seed=seed)
    stream = run_lane(lane, source, cycles)
    lock = first_lock(stream)
    held = lock is not None and all(row[6] for row in stream[lock:])
    point = (lane.phase / (1 << 22) + phase + 0.5) % 1.0 - 0.5
    return phase, seed, lock, held, point, lane.taps()


# JITTER TRANSFER AS THE TESTBENCH MEASURES IT

def jitter_lane(args):
    index, amplitude, seed, word = args
    period = PERIODS[index]
    cycles = 4000
    lane = Lane(Config(loop_gain=word))
    source = make_source("prbs13", words=cycles + 64, phase=0.01 * index, jitter=amplitude,
                         jitter_hz=800e6 / period, noise=NOISE, seed=seed)
    stream = run_lane(lane, source, cycles)
    start = 1500
    count = period * (1600 // period)
    t = np.arange(start, start + count)
    angle = 2 * np.pi * t / period
    value = np.array([signed_phase(row[4]) for row in stream[start:start + count]], dtype=float)
    response = 2 * np.hypot(np.sum(value * np.sin(angle)), np.sum(value * np.cos(angle))) / count / (64 * amplitude)
    return response, all(row[6] for row in stream[500:])


def bench_corner(responses):
    freqs = [800.0 / p for p in PERIODS]
    for k in range(1, len(freqs)):
        high = responses[k] / responses[0]
        if high < 0.70711:
            low = responses[k - 1] / responses[0]
            fraction = (low - 0.70711) / (low - high)
            return float(np.exp(np.log(freqs[k - 1]) + fraction * (np.log(freqs[k]) - np.log(freqs[k - 1]))))
    return float("nan")


# LARGEST ADAPTATION STEPS

def largest_steps(args):
    index, seed, word = args
    lane = Lane(Config(loop_gain=word))
    source = make_source("prbs13", words=9100, phase=0.01 * index, noise=NOISE, seed=seed)
    stream = run_lane(lane, source, 3000)
    reference = np.mean([signed_phase(row[4]) for row in stream[-256:]])

    # the host write of ADAPT_STEP = 0xBBBBB
    lane.steps = [STEP_MAX] * 5
    worst = 0
    unlocked = 0
    for samples in source.words(6000).tolist():
        _, _, phase, _, lock = lane.step(samples, 1)
        worst = max(worst, int(abs(signed_phase(phase) - reference) + 0.5))
        unlocked += 0 if lock else 1
    return index, seed, worst, unlocked


def main(word=RESET_LOOP_GAIN):
    pool = Pool(3)
    phases = np.arange(-0.5, 0.5001, 1 / 16)
    print(f"LOOP_GAIN 0x{word:04X}")
    print("residual ISI of the best balanced four-tap set, relative to the main cursor")
    for phase in phases:
        print(f"  phase {phase:+.4f} UI  {residual_isi(phase):.3f}")

    rows = pool.map(acquire, [(p, seed, 8000, word) for seed in (1, 2) for p in phases])
    print("acquisition, PRBS13Q, 0.5 codes noise, reset settings otherwise, 8000 cycles")
    for phase, seed, lock, held, point, taps in rows:
        state = "no lock" if lock is None else f"lock at line {lock}" + ("" if held else ", not held")
        print(f"  phase {phase:+.4f} UI seed {seed}  {state:28s} sampling point {point:+.3f} UI  taps {taps}")
    good = sorted({round(float(r[0]), 4) for r in rows if r[2] is not None and r[3]} -
                  {round(float(r[0]), 4) for r in rows if r[2] is None or not r[3]})
    print(f"  locks and holds with both seeds from {len(good)} of {len(phases)} phases: {good}")

    print("jitter transfer, 0.1 UI, lane k at phase 0.01 k UI, rx_phase fitted over 1600 cycles")
    for seed in (1, 2):
        results = pool.map(jitter_lane, [(k, 0.1, seed, word) for k in range(len(PERIODS))])
        responses = [r[0] for r in results]
        lost = "" if all(r[1] for r in results) else ", lock lost"
        print(f"  seed {seed}: " + " ".join(f"{800.0 / p:.2f} MHz {g:.3f}" for p, g in zip(PERIODS, responses)))
        print(f"  seed {seed}: slow-jitter gain {responses[0]:.3f}, corner {bench_corner(responses):.2f} MHz{lost}")

    print("largest adaptation steps (0xBBBBB) from lock, 6000 cycles, rx_phase movement in 1/64 UI")
    results = pool.map(largest_steps, [(k, seed, word) for seed in (1, 2) for k in range(8)])
    for index, seed, worst, unlocked in results:
        print(f"  lane phase {0.01 * index:.2f} UI seed {seed}: {worst}/64 UI, unlocked cycles {unlocked}")
    print(f"  worst {max(r[2] for r in results)}/64 UI")
    pool.close()
