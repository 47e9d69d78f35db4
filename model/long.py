import time
from multiprocessing import Pool

import numpy as np

from .lane import Lane, Config, LOCKED
from .run import make_source, run_lane

SYMBOLS = 10_000_000


def stability(args):
    name, step, cycles = args
    started = time.time()
    config = Config(pattern=1, adapt_freeze=0x00, adapt_step=step)
    lane = Lane(config)
    source = make_source("prbs31", words=cycles + 64, phase=0.0, noise=0.5, seed=11)
    settle = 20_000
    track = {"lock": None, "min": None, "max": None, "unlocked": 0, "reference": None}

    def watch(t, l, out):
        if t == settle:
            track["reference"] = l.phase
        if t > settle:
            p = l.phase - track["reference"]
            track["min"] = p if track["min"] is None else min(track["min"], p)
            track["max"] = p if track["max"] is None else max(track["max"], p)
            if not l.locked:
                track["unlocked"] += 1

    run_lane(lane, source, cycles, record=False, on_cycle=watch)
    ui = float(1 << 22)
    return (name, cycles * 8, track["reference"] / ui, track["min"] / ui, track["max"] / ui,
            track["unlocked"], lane.taps(), time.time() - started)


def amplitude(args):
    fraction, cycles = args
    nominal = 67
    main = min(int(round(nominal * fraction)), 127)
    lane = Lane(Config(taps=(0, main, 0, 0, 0)))
    source = make_source("prbs13", words=cycles + 64, phase=0.0, seed=5)
    stream = run_lane(lane, source, cycles)
    lock = next((t for t, row in enumerate(stream) if row[6]), None)
    held = lock is not None and all(row[6] for row in stream[lock:])
    return fraction, main, lock, held, lane.taps()


def lock_time(args):
    name, mode, phase, cycles = args
    words = None
    if mode == 2:
        from .channel import random_pattern
        words = random_pattern(512, 21)
    lane = Lane(Config(pattern=mode, pattern_words=words or []))
    pattern = ("prbs13", "prbs31", "user")[mode]
    source = make_source(pattern, words=cycles + 60_000, phase=phase, pattern_words=words, seed=9)
    stream = run_lane(lane, source, cycles)
    first = next((t for t, row in enumerate(stream) if row[6]), None)

    # restart the converged lane at random word offsets and count words to lock
    restarts = []
    rng = np.random.default_rng(4)
    for _ in range(8):
        lane.restart()
        gap = int(rng.integers(0, 4096))
        run_lane_more(lane, source, gap)
        lane.restart()
        count = 0
        while not lane.checker.state == LOCKED and count < 2000:
            lane.step(source.words(1)[0].tolist(), 1)
            count += 1
        restarts.append(count)
    return name, first, restarts


def run_lane_more(lane, source, cycles):
    for w in source.words(cycles).tolist() if cycles else []:
        lane.step(w, 1)


def main(quick=False):
    cycles = SYMBOLS // 8 // (10 if quick else 1)
    pool = Pool(3)
    jobs = [
        pool.apply_async(stability, (("reset steps", 0x44444, cycles),)),
        pool.apply_async(stability, (("largest steps", 0xBBBBB, cycles),)),
    ]
    amplitudes = pool.map_async(amplitude, [(f, 20_000) for f in (0.4, 0.5, 0.6, 1.9)])
    locks = pool.map_async(lock_time, [("PRBS13Q", 0, 0.0, 3000), ("PRBS31Q", 1, 0.0, 3000),
                                       ("user pattern", 2, 0.0, 3000)])

    print("stability, PRBS31Q, noise 0.5 codes, ADAPT_FREEZE 0x00, channel phase 0")
    for job in jobs:
        name, symbols, ref, low, high, unlocked, taps, seconds = job.get()
        print(f"  {name:14s} {symbols:9d} symbols  lock P {ref:+.3f} UI  excursion {low:+.3f} to {high:+.3f} UI  "
              f"unlocked cycles {unlocked}  taps {taps}  ({seconds:.0f} s)")
    print("amplitude start, PRBS13Q, channel phase 0, nominal main tap 67")
    for fraction, main_tap, lock, held, taps in amplitudes.get():
        print(f"  {fraction:.1f} of nominal (TAP_MAIN {main_tap:3d})  lock at cycle {lock}  "
              f"{'held' if held else 'not held'}  taps {taps}")
    print("lock time, channel phase 0 (cycles from the first line, then valid words after each restart)")
    for name, first, restarts in locks.get():
        print(f"  {name:12s} first lock at line {first}  restarts {restarts}")
    pool.close()
