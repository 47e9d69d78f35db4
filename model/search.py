from multiprocessing import Pool

import numpy as np

from .channel import random_pattern
from .gains import mean_ted
from .lane import Lane, Config, UI, STEP_MAX
from .loop import PERIODS, NOISE, signed_phase, bench_corner
from .run import make_source, run_lane, first_lock

POSITIONS = 16
MEASURE_WORDS = 256
SEARCH, MEASURE, TRACK = 0, 1, 2
JITTER_UI = 0.1
PATTERNS = {"PRBS13Q": ("prbs13", 0), "PRBS31Q": ("prbs31", 1), "user pattern": ("user", 2)}


class SearchLane(Lane):
    def __init__(self, config=None, dwell=256):
        super().__init__(config)
        self.dwell = dwell
        self.mode = SEARCH
        self.count = 0
        self.total = 0
        self.offset = 0
        self.found = None
        self.config.loop_freeze = 1

    def step(self, samples, valid):
        ted, ted_valid = self.ted8, self.v8
        if self.mode == TRACK:
            self.ted8 = ted - self.offset
        out = super().step(samples, valid)

        # TRACK: any loss of lock restarts the search from the nearest position
        if self.mode == TRACK:
            if not self.locked:
                grid = UI // POSITIONS
                self.phase = int(round(self.phase / grid)) * grid
                self.phase = (self.phase + UI // 2) % UI - UI // 2
                self.mode = SEARCH
                self.count = 0
                self.config.loop_freeze = 1

        # MEASURE: mean TED at the phase where the checker locked
        elif self.mode == MEASURE:
            if not self.locked:
                self.mode = SEARCH
                self.count = 0
            elif ted_valid:
                self.total += ted
                self.count += 1
                if self.count == MEASURE_WORDS:
                    self.offset = self.total // MEASURE_WORDS
                    self.integ = 0
                    self.found = self.phase
                    self.mode = TRACK
                    self.config.loop_freeze = 0

        # SEARCH: loop frozen, one position per dwell
        elif self.locked:
            self.mode = MEASURE
            self.count = 0
            self.total = 0
        elif valid:
            self.count += 1
            if self.count == self.dwell:
                self.count = 0
                self.phase = (self.phase + UI // POSITIONS + UI // 2) % UI - UI // 2
        return out


# ACQUISITION

def acquire(args):
    name, phase, seed, dwell, cycles = args
    pattern, mode = PATTERNS[name]
    words = random_pattern(512, 21) if mode == 2 else None
    lane = SearchLane(Config(pattern=mode, pattern_words=words or []), dwell)
    source = make_source(pattern, words=cycles + 64, phase=phase, noise=NOISE, pattern_words=words, seed=seed)
    stream = run_lane(lane, source, cycles)
    lock = first_lock(stream)
    held = lock is not None and all(row[6] for row in stream[-1000:])
    found = None if lane.found is None else lane.found / UI
    return name, phase, seed, dwell, lock, held, found, lane.taps()


# DETECTOR GAIN AT THE FOUND POINT

def local_gain(pool, phase, found, taps):
    index = int(round(found * 64))
    teds = pool.map(mean_ted, [(index + k, phase, tuple(taps), NOISE, 3000) for k in range(-3, 4)])
    return -np.polyfit(np.arange(-3, 4) / 64, teds, 1)[0], teds[3]


# JITTER TRANSFER AS THE TESTBENCH MEASURES IT

def jitter_lane(args):
    index, base, seed = args
    period = PERIODS[index]
    lane = SearchLane(Config())
    source = make_source("prbs13", words=13100, phase=base + 0.01 * index, noise=NOISE, seed=seed)
    run_lane(lane, source, 9000, record=False)
    source.jitter, source.jitter_hz = JITTER_UI, 800e6 / period
    stream = [lane.step(w, 1) for w in source.words(4000).tolist()]
    start = 1500
    count = period * (1600 // period)
    angle = 2 * np.pi * np.arange(start, start + count) / period
    value = np.array([signed_phase(row[2]) for row in stream[start:start + count]], dtype=float)
    response = 2 * np.hypot(np.sum(value * np.sin(angle)), np.sum(value * np.cos(angle))) / count / (64 * JITTER_UI)
    return response, all(row[4] for row in stream[500:])


# LARGEST ADAPTATION STEPS

def largest_steps(args):
    index, seed, search = args
    lane = SearchLane(Config()) if search else Lane(Config())
    source = make_source("prbs13", words=15100, phase=0.01 * index, noise=NOISE, seed=seed)
    stream = run_lane(lane, source, 9000)
    reference = np.mean([signed_phase(row[4]) for row in stream[-256:]])

    # without the search the loop is frozen at its lock phase, to see the steps alone
    if not search:
        lane.config.loop_freeze = 1
    lane.steps = [STEP_MAX] * 5
    worst = 0
    unlocked = 0
    for samples in source.words(6000).tolist():
        _, _, phase, _, lock = lane.step(samples, 1)
        worst = max(worst, int(abs(signed_phase(phase) - reference) + 0.5))
        unlocked += 0 if lock else 1
    return worst, unlocked


def main():
    pool = Pool(3)
    phases = [float(p) for p in np.arange(-0.5, 0.5001, 1 / 16)]
    print(f"phase search, {POSITIONS} positions per UI, offset over {MEASURE_WORDS} words, "
          f"0.5 codes noise, seeds 1 and 2, 40000 cycles")
    found = {}
    for name in PATTERNS:
        for dwell in (256, 1024):
            rows = pool.map(acquire, [(name, p, s, dwell, 40000) for s in (1, 2) for p in phases])
            good = [p for p in phases if all(r[5] for r in rows if r[1] == p)]
            early = [p for p in good if all(r[4] < 8000 for r in rows if r[1] == p)]
            worst = max(r[4] for r in rows if r[1] in good)
            print(f"  {name:12s} dwell {dwell:4d} words: locks and holds from {len(good)} of {len(phases)} phases, "
                  f"{len(early)} of them within 8000 cycles, worst first lock {worst}")
            print(f"    not from {[p for p in phases if p not in good]}")
            if name == "PRBS13Q" and dwell == 256:
                found = {r[1]: (r[6], r[7]) for r in rows if r[2] == 1 and r[6] is not None}

    print("detector gain at the found point, PRBS13Q, dwell 256, seed 1 (fit over +-3/64 UI)")
    for phase in sorted(found):
        point, taps = found[phase]
        gain, offset = local_gain(pool, phase, point, taps)
        print(f"  phase {phase:+.4f} UI  found P {point:+.4f} UI  taps {taps}  mean TED {offset:6.0f}  K_d {gain:5.0f} TED/UI")

    print("jitter transfer, 0.1 UI, lane k at base + 0.01 k UI")
    for base in (0.0, -0.25):
        for seed in (1, 2):
            results = pool.map(jitter_lane, [(k, base, seed) for k in range(len(PERIODS))])
            responses = [r[0] for r in results]
            lost = sum(1 for r in results if not r[1])
            print(f"  base {base:+.2f} seed {seed}: slow-jitter gain {responses[0]:.3f}, "
                  f"corner {bench_corner(responses):.2f} MHz, lanes that lost lock {lost}")

    print("largest adaptation steps (0xBBBBB) from lock, 6000 cycles, eight lanes, seeds 1 and 2")
    for search, label in ((True, "with the search"), (False, "loop frozen at lock")):
        results = pool.map(largest_steps, [(k, s, search) for s in (1, 2) for k in range(8)])
        print(f"  {label:20s} rx_phase moves up to {max(r[0] for r in results)}/64 UI, "
              f"unlocked in {min(r[1] for r in results)} to {max(r[1] for r in results)} of 6000 cycles")
    pool.close()
