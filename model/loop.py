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
    drops = sum(1 for before, after in zip(stream, stream[1:]) if before[6] and not after[6])
    point = (lane.phase / (1 << 22) + phase + 0.5) % 1.0 - 0.5
    return phase, seed, lock, drops, stream[8000][6], lane.offset_on, point, lane.taps()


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


# JITTER AFTER A SEARCH

def searched_jitter_lane(args):
    index, phase, seed = args
    period = PERIODS[index]
    lane = Lane(Config())
    source = make_source("prbs13", words=13100, phase=phase, noise=NOISE, seed=seed)
    run_lane(lane, source, 9000, record=False)
    source.jitter, source.jitter_hz = 0.1, 800e6 / period
    stream = [lane.step(w, 1) for w in source.words(4000).tolist()]
    start = 1500
    count = period * (1600 // period)
    angle = 2 * np.pi * np.arange(start, start + count) / period
    value = np.array([signed_phase(row[2]) for row in stream[start:start + count]], dtype=float)
    response = 2 * np.hypot(np.sum(value * np.sin(angle)), np.sum(value * np.cos(angle))) / count / (64 * 0.1)
    unlocked = sum(1 for row in stream[500:] if not row[4])
    return response, unlocked, lane.offset_on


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

    rows = pool.map(acquire, [(p, seed, 20000, word) for seed in (1, 2, 3) for p in phases])
    print("acquisition, PRBS13Q, 0.5 codes noise, reset settings otherwise, 20000 cycles")
    for phase, seed, lock, drops, at_8000, searched, point, taps in rows:
        state = "no lock" if lock is None else f"lock at line {lock}, {drops} drops"
        how = "after a search" if searched else "plain"
        print(f"  phase {phase:+.4f} UI seed {seed}  {state:26s} {how:14s} locked at 8000: {at_8000}"
              f"  sampling point {point:+.3f} UI  taps {taps}")
    bad = sorted({round(float(r[0]), 4) for r in rows if r[2] is None or not r[4]})
    print(f"  phases not locked at line 8000 with every seed: {bad}")

    print("jitter transfer, 0.1 UI, lane k at phase 0.01 k UI, rx_phase fitted over 1600 cycles")
    for seed in (1, 2):
        results = pool.map(jitter_lane, [(k, 0.1, seed, word) for k in range(len(PERIODS))])
        responses = [r[0] for r in results]
        lost = "" if all(r[1] for r in results) else ", lock lost"
        print(f"  seed {seed}: " + " ".join(f"{800.0 / p:.2f} MHz {g:.3f}" for p, g in zip(PERIODS, responses)))
        print(f"  seed {seed}: slow-jitter gain {responses[0]:.3f}, corner {bench_corner(responses):.2f} MHz{lost}")

    print("jitter of 0.1 UI after a search, seed 1, 9000 cycles to lock, then 4000 with jitter")
    for phase in (-0.5, -0.375, -0.25):
        results = pool.map(searched_jitter_lane, [(k, phase, 1) for k in range(len(PERIODS))])
        searched = "after a search" if all(r[2] for r in results) else "plain lock in some runs"
        print(f"  phase {phase:+.3f} UI ({searched}): " + " ".join(
            f"{800.0 / p:.2f} MHz {r[0]:.3f}" for p, r in zip(PERIODS, results)))
        print(f"  phase {phase:+.3f} UI: unlocked cycles of 3500 {[r[1] for r in results]}")

    print("largest adaptation steps (0xBBBBB) from lock, 6000 cycles, rx_phase movement in 1/64 UI")
    results = pool.map(largest_steps, [(k, seed, word) for seed in (1, 2) for k in range(8)])
    for index, seed, worst, unlocked in results:
        print(f"  lane phase {0.01 * index:.2f} UI seed {seed}: {worst}/64 UI, unlocked cycles {unlocked}")
    print(f"  worst {max(r[2] for r in results)}/64 UI")
    pool.close()


# EDGES OF THE PLAIN RANGE ON A FINE GRID

def edge_run(args):
    phase, seed, pattern = args
    lane = Lane(Config(pattern={"prbs13": 0, "prbs31": 1}[pattern]))
    source = make_source(pattern, words=30064, phase=phase, noise=NOISE, seed=seed)
    stream = run_lane(lane, source, 30000)
    lock = first_lock(stream)
    drops = [t for t, (before, after) in enumerate(zip(stream, stream[1:])) if before[6] and not after[6]]
    return phase, seed, pattern, lock, drops, stream[8000][6], lane.offset_on


def edges():
    pool = Pool(3)
    phases = [k / 32 for k in range(-16, -7)] + [k / 32 for k in range(12, 17)]
    jobs = [(p, seed, pattern) for pattern in ("prbs13", "prbs31") for seed in (1, 2, 3) for p in phases]
    print("acquisition at the edges of the plain range, 1/32 UI grid, 0.5 codes noise, 30000 cycles")
    for phase, seed, pattern, lock, drops, at_8000, searched in pool.map(edge_run, jobs):
        how = "after a search" if searched else "plain"
        state = "no lock" if lock is None else f"lock at line {lock}"
        later = ", ".join(str(t) for t in drops[:6]) + (" ..." if len(drops) > 6 else "")
        print(f"  {pattern} phase {phase:+.5f} UI seed {seed}  {state:18s} {how:14s} locked at 8000: {at_8000}"
              f"  {len(drops)} drops ({later})")
    pool.close()
