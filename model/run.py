import numpy as np

from .channel import Source, pattern_levels, inject_errors
from .lane import Lane, Config

LEAD_IN = 4


def make_source(pattern="prbs13", words=4096, phase=0.0, jitter=0.0, jitter_hz=0.0, noise=0.0,
                errors=(), pattern_words=None, seed=1, gain=1.0, loss=None):
    levels = pattern_levels(pattern, 8 * words + 64, pattern_words)
    if errors:
        levels = inject_errors(levels, errors)
    return Source(levels, phase, jitter, jitter_hz, noise, seed, gain, loss)


def run_lane(lane, source, cycles, block=4096, record=True, on_cycle=None):
    """Drive LEAD_IN invalid words and then valid words, returning the port stream."""
    stream = []
    for t in range(LEAD_IN):
        out = lane.step([0] * 8, 0)
        if record:
            stream.append(((0,) * 8, 0) + out)
    done = LEAD_IN
    while done < cycles:
        count = min(block, cycles - done)
        words = source.words(count).tolist()
        for t, w in enumerate(words):
            out = lane.step(w, 1)
            if record:
                stream.append((tuple(w), 1) + out)
            if on_cycle is not None:
                on_cycle(done + t, lane, out)
        done += count
    return stream


def first_lock(stream):
    for t, row in enumerate(stream):
        if row[6]:
            return t
    return None
