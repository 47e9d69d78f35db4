import sys
from multiprocessing import Pool

import numpy as np

from .channel import random_pattern
from .lane import Lane, Config, UI
from .run import make_source, run_lane

NOISE = 0.5
SETTLE = 1000                            # cycles after the lock in which the taps settle
HOLD = 5000                              # cycles that a lock must hold, the last 4,000 with no errored word
LIMITS = {"prbs13": 61500, "prbs31": 61500, "user": 235100}
MODES = {"prbs13": 0, "prbs31": 1, "user": 2}


def settle(stream):
    # first line from which rx_lock stays high to the end of the run
    line = None
    for t, row in enumerate(stream):
        if row[6]:
            if line is None:
                line = t
        else:
            line = None
    return line


def acquire(args):
    phase, pattern, seed, gain = args
    words = random_pattern(512, 21) if pattern == "user" else None
    config = Config(pattern=MODES[pattern], pattern_words=words or [])
    lane = Lane(config)
    source = make_source(pattern, words=LIMITS[pattern] + HOLD + 64, phase=phase, noise=NOISE,
                         pattern_words=words, seed=seed, gain=gain)
    stream = []
    held = 0
    for row in run_lane(lane, source, 4, record=True):
        stream.append(row)
    while len(stream) < LIMITS[pattern] + HOLD and held < HOLD:
        for samples in source.words(256).tolist():
            out = lane.step(samples, 1)
            stream.append((tuple(samples), 1) + out)
            held = held + 1 if out[4] and lane.acquisition == 0 else 0
    line = settle(stream)
    errored = 0 if line is None else sum(1 for row in stream[line + SETTLE:] if row[3])
    point = (lane.phase / UI + phase + 0.5) % 1.0 - 0.5
    return phase, pattern, seed, gain, line, errored, lane.offset_on, point, lane.taps()[1]


def main(argv):
    patterns = ("prbs13", "prbs31", "user")
    seeds = (1, 2)
    gains = (1.0,)
    step = 64
    for arg in argv:
        name, _, value = arg.partition("=")
        if name == "patterns":
            patterns = tuple(value.split(","))
        elif name == "seeds":
            seeds = tuple(int(v) for v in value.split(","))
        elif name == "gains":
            gains = tuple(float(v) for v in value.split(","))
        elif name == "grid":
            step = int(value)
    phases = [k / step for k in range(-step // 2, step // 2)]
    jobs = [(p, pattern, seed, gain) for gain in gains for pattern in patterns for seed in seeds for p in phases]
    with Pool(3) as pool:
        rows = pool.map(acquire, jobs, chunksize=1)

    print(f"acquisition over the UI, 1/{step} UI grid, {NOISE} codes noise, lock held {HOLD} cycles, no errored word after the first {SETTLE}")
    failed = []
    for gain in gains:
        for pattern in patterns:
            group = [r for r in rows if r[1] == pattern and r[3] == gain]
            for phase in phases:
                cells = []
                for r in (r for r in group if r[0] == phase):
                    state = "no lock" if r[4] is None else f"{r[4]:6d}{'s' if r[6] else 'p'} {r[5]:3d} err"
                    cells.append(f"{state:16s} {r[7]:+.3f} {r[8]:3d}")
                print(f"  amplitude {gain:.2f} {pattern:6s} {phase * 64:+4.0f}/64 UI  " + "  ".join(cells))
            bad = [r for r in group if r[4] is None or r[5]]
            failed += bad
            locked = [r for r in group if r[4] is not None]
            worst = sorted(locked, key=lambda r: -r[4])[:3]
            print(f"  amplitude {gain:.2f} {pattern}: worst lock lines "
                  + ", ".join(f"{r[4]} at {r[0] * 64:+.0f}/64 UI" for r in worst)
                  + f"; {len(bad)} of {len(group)} runs without a clean lock"
                  + (": " + ", ".join(f"{r[0] * 64:+.0f}/64 seed {r[2]}" for r in bad) if bad else ""))
    return 1 if failed else 0
