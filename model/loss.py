from multiprocessing import Pool

import numpy as np

from .lane import Lane, Config, UI, TRACK, EYE_SEARCH, MEASURE, SCAN
from .loop import PERIODS, bench_corner, signed_phase
from .run import make_source, run_lane

NOISE = 0.5
LOSS_RMS = 4.0
HOLD = 4000


class Runner:
    """One lane stepped word by word, so that a loss can start at any word."""

    def __init__(self, phase, seed, jitter=0.0, period=0, words=60000):
        self.lane = Lane(Config())
        self.source = make_source("prbs13", words=words, phase=phase, noise=NOISE, seed=seed,
                                  jitter=jitter, jitter_hz=800e6 / period if period else 0.0)
        run_lane(self.lane, self.source, 4, record=False)
        self.line = 4

    def step(self):
        out = self.lane.step(self.source.words(1)[0].tolist(), 1)
        self.line += 1
        return out

    def lose(self, words, rms=LOSS_RMS):
        self.source.loss = (self.source.word, words, rms)
        for _ in range(words):
            self.step()

    def relock(self, limit=20000):
        searched = False
        for count in range(limit):
            out = self.step()
            searched = searched or self.lane.acquisition != TRACK
            if out[4]:
                return count, searched
        return None, searched

    def hold(self, cycles=HOLD):
        errored = 0
        drops = 0
        phases = []
        for _ in range(cycles):
            out = self.step()
            errored += 1 if out[1] else 0
            drops += 0 if out[4] else 1
            phases.append(signed_phase(out[2]))
        return errored, drops, phases


# PLAIN LANES UNDER JITTER

def plain_loss(args):
    index, seed, words = args
    period = PERIODS[index]
    runner = Runner(0.01 * index, seed, 0.1, period)
    for _ in range(2500):
        runner.step()
    runner.lose(words)
    took, searched = runner.relock()
    errored, drops, phases = runner.hold()
    start = 500
    count = period * ((HOLD - start) // period)
    angle = 2 * np.pi * np.arange(runner.line - HOLD + start, runner.line - HOLD + start + count) / period
    value = np.array(phases[start:start + count], dtype=float)
    response = 2 * np.hypot(np.sum(value * np.sin(angle)), np.sum(value * np.cos(angle))) / count / (64 * 0.1)
    return index, seed, words, took, searched, errored, drops, response, runner.lane.offset_on


# SEARCHED LANES

def settle(runner, limit=40000):
    for _ in range(limit):
        out = runner.step()
        if runner.lane.offset_on and runner.lane.acquisition == TRACK and out[4]:
            break
    for _ in range(1000):
        runner.step()


def searched_loss(args):
    phase, seed, words = args
    runner = Runner(phase, seed)
    settle(runner)
    before = runner.lane.phase
    runner.lose(words)
    took, searched = runner.relock()
    errored, drops, _ = runner.hold()
    moved = (runner.lane.phase - before) / UI
    return phase, seed, words, took, searched, errored, drops, moved


# LOSS DURING THE WALKS

def walk_loss(args):
    phase, seed, words, walk = args
    runner = Runner(phase, seed)
    for _ in range(40000):
        runner.step()
        if runner.lane.walk == walk:
            break
    if words:
        runner.lose(words)
    settle(runner)
    point = (runner.lane.phase / UI + phase + 0.5) % 1.0 - 0.5
    errored, drops, _ = runner.hold()
    return phase, seed, words, walk, point, errored, drops


# LOSS IN THE MEASURE STATE

def measure_loss(args):
    phase, seed, words, start = args
    runner = Runner(phase, seed)
    for _ in range(40000):
        runner.step()
        if runner.lane.acquisition == MEASURE:
            break
    point = runner.lane.phase
    for _ in range(start):
        runner.step()
    runner.source.loss = (runner.source.word, words, LOSS_RMS)
    scanned = False
    for _ in range(words + 4000):
        runner.step()
        lane = runner.lane
        scanned = scanned or (lane.acquisition == EYE_SEARCH and lane.walk == SCAN)
        if lane.acquisition == TRACK and lane.offset_on:
            break
    moved = (runner.lane.phase - point) / UI
    errored, drops, _ = runner.hold()
    return phase, seed, words, start, runner.lane.offset_on, scanned, moved, errored, drops


# NOISE ABOVE THE STATED LIMIT

def loud_loss(args):
    phase, seed, rms, words = args
    runner = Runner(phase, seed, words=words + 90000)
    settle(runner)
    before = runner.lane.phase
    searched = False
    lost = 0
    runner.source.loss = (runner.source.word, words, rms)
    for _ in range(words):
        runner.step()
        searched = searched or runner.lane.acquisition != TRACK
        lost += 0 if runner.lane.signal else 1
    moved_loss = (runner.lane.phase - before) / UI
    took, relock_searched = runner.relock(40000)
    moved = (runner.lane.phase - before) / UI
    return phase, seed, rms, words, lost, searched or relock_searched, moved_loss, took, moved


def main():
    pool = Pool(2)
    print(f"loss of signal ({LOSS_RMS} codes rms, every word valid), plain lanes at 0.01 k UI under 0.1 UI of jitter "
          f"at the testbench's frequencies, PRBS13Q, {NOISE} codes of noise")
    for words in (1000, 2000, 5000, 8000):
        for seed in (1, 2):
            rows = pool.map(plain_loss, [(k, seed, words) for k in range(len(PERIODS))])
            responses = [r[7] for r in rows]
            print(f"  loss {words:5d} words seed {seed}: relock after {[r[3] for r in rows]} words, "
                  f"search {sum(r[4] for r in rows)} lanes, errored words {[r[5] for r in rows]}, "
                  f"unlocked cycles {[r[6] for r in rows]}, corner {bench_corner(responses):.2f} MHz, "
                  f"offset on {sum(r[8] for r in rows)} lanes")

    print("loss of signal after a searched lock (no jitter): relock, search started, errored words and unlocked "
          f"cycles in {HOLD} cycles, P moved (UI)")
    jobs = [(phase, seed, words) for phase in (-0.5, -0.375, -0.25) for seed in (1, 2) for words in (500, 1000, 2000)]
    for phase, seed, words, took, searched, errored, drops, moved in pool.map(searched_loss, jobs):
        print(f"  phase {phase:+.3f} UI seed {seed} loss {words:4d}: relock {took}, search {searched}, "
              f"errored {errored}, unlocked {drops}, P moved {moved:+.4f}")

    print("loss of signal during the walks of the search: tracking point from the pulse peak (UI), errored words "
          f"and unlocked cycles in {HOLD} cycles")
    jobs = [(phase, seed, words, walk) for phase in (-0.5, -0.375) for seed in (1, 2) for walk in (1, 2, 3)
            for words in (0, 200, 2000)]
    for phase, seed, words, walk, point, errored, drops in pool.map(walk_loss, jobs):
        name = ("scan", "back walk", "width walk", "centre dwell")[walk]
        print(f"  phase {phase:+.3f} UI seed {seed} loss {words:4d} in the {name:12s}: point {point:+.3f}, "
              f"errored {errored}, unlocked {drops}")

    print("loss of signal in the measure state: offset on, a scan after the loss, P at the end against the "
          f"centre lock (UI), errored words and unlocked cycles in {HOLD} cycles")
    jobs = [(phase, seed, words, start) for phase in (-0.5, -0.375) for seed in (1, 2) for words in (200, 2000)
            for start in (0, 300, 600)]
    for phase, seed, words, start, on, scanned, moved, errored, drops in pool.map(measure_loss, jobs):
        print(f"  phase {phase:+.3f} UI seed {seed} loss {words:4d} from measure word {start:3d}: offset on {on}, "
              f"scan {scanned}, P moved {moved:+.4f}, errored {errored}, unlocked {drops}")

    print("noise above 4 codes rms on searched lanes: words seen as signal during the loss, search started, "
          "P moved during the loss and after the relock (UI)")
    jobs = [(phase, seed, rms, 100000) for phase in (-0.5, -0.375) for seed in (1, 2) for rms in (5.0, 6.0)]
    for phase, seed, rms, words, lost, searched, moved_loss, took, moved in pool.map(loud_loss, jobs):
        print(f"  phase {phase:+.3f} UI seed {seed} {rms:.0f} codes rms for {words} words: {words - lost} words with "
              f"signal, search {searched}, P moved {moved_loss:+.4f} in the loss, relock {took}, "
              f"P moved {moved:+.4f} at the relock")
    pool.close()
