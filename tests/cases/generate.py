# Generates the case folders under tests/cases (adc.hex, expected.hex, config.txt, counters.txt,
# and pattern.hex for the user-pattern case) from the Python lane and top models.
# Run it as: python3 -m model vectors
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model.channel import pack_word, random_pattern          # noqa: E402
from model.lane import Lane, Config                           # noqa: E402
from model.run import make_source, run_lane                   # noqa: E402
from model.top import Top                                     # noqa: E402

CASES = [
    dict(name="prbs13_lock", pattern="prbs13", mode=0, phase=0.15, cycles=1500),
    dict(name="prbs13_fast", pattern="prbs13", mode=0, phase=0.0, cycles=1200,
         errors=[8 * 600 + 3, 8 * 700 + 40, 8 * 700 + 41, 8 * 900 + 17]),
    dict(name="prbs31_adapt", pattern="prbs31", mode=1, phase=0.1, jitter=0.01, jitter_hz=3.84e6,
         cycles=3000, errors=[8 * 2200 + 5, 8 * 2500 + 70, 8 * 2800 + 33]),
    dict(name="prbs31_locked", pattern="prbs31", mode=1, phase=0.0, jitter=0.01, jitter_hz=3.84e6,
         cycles=2000, errors=[8 * 800 + 9, 8 * 1200 + 100, 8 * 1200 + 101, 8 * 1600 + 2]),
    dict(name="user_pattern", pattern="user", mode=2, phase=0.0, cycles=1500,
         errors=[8 * 1300 + 12], search_cycles=34380),
    dict(name="plain_loss", pattern="prbs13", mode=0, phase=0.1, cycles=4000, loss=(600, 2600, 4.0)),
    dict(name="search_loss", pattern="prbs13", mode=0, phase=-0.3125, cycles=10000, loss=(6000, 2600, 4.0)),
    dict(name="measure_loss", pattern="prbs13", mode=0, phase=-0.5, cycles=6500, loss=(3880, 600, 4.0)),
    dict(name="search_no_eye", pattern="prbs31", mode=0, phase=0.0, cycles=45500),
    dict(name="user_inner", pattern="user", mode=2, phase=0.0, cycles=1500, inner=True, search_cycles=34380),
]

# Symbol codes 1 and 3 are the inner levels, so setting bit 0 of every
# symbol leaves a pattern without outer levels.
INNER = 0x5555555555555555

# A loss replaces the words from the first given for the count given with rounded
# Gaussian noise of the rms given, every word valid.

# The testbench loads pattern.hex after the LANE_CTRL write, and the user-pattern scan
# runs from that write, so search_cycles is the count its register sequence gives.


def write_case(case):
    folder = os.path.join(HERE, case["name"])
    os.makedirs(folder, exist_ok=True)
    words = random_pattern(512, 21) if case["mode"] == 2 else None
    if words and case.get("inner"):
        words = [w | INNER for w in words]
    config = Config(pattern=case["mode"], pattern_words=words or [], search_cycles=case.get("search_cycles", 0))
    lane = Lane(config)
    source = make_source(case["pattern"], words=case["cycles"] + 64, phase=case["phase"],
                         jitter=case.get("jitter", 0.0), jitter_hz=case.get("jitter_hz", 0.0),
                         errors=case.get("errors", ()), pattern_words=words, loss=case.get("loss"))
    stream = run_lane(lane, source, case["cycles"])

    with open(os.path.join(folder, "adc.hex"), "w") as adc, \
            open(os.path.join(folder, "expected.hex"), "w") as expected:
        for samples, valid, dec, err, phase, rx_valid, rx_lock in stream:
            adc.write(f"{valid << 48 | pack_word(samples):013x}\n")
            if not rx_valid:
                dec = err = 0
            expected.write(f"{dec:04x}{err:04x}{phase:02x}{rx_valid << 1 | rx_lock:01x}\n")

    # every lane sees the same word, so every lane counter and the histogram follow one stream
    top = Top()
    triggers = 0
    for row in stream:
        triggers += top.step([(row[3], row[5], row[6])] * 8)
    for _ in range(2):
        triggers += top.step([(0, 0, 0)] * 8)

    writes = config.writes()
    with open(os.path.join(folder, "config.txt"), "w") as out:
        out.write(f"case {case['name']}\n")
        out.write(f"channel {case['pattern']} phase {case['phase']} UI jitter {case.get('jitter', 0.0)} UI "
                  f"at {case.get('jitter_hz', 0.0) / 1e6:.2f} MHz noise 0 errors at symbols {case.get('errors', [])}\n")
        if case.get("loss"):
            first, length, rms = case["loss"]
            out.write(f"loss of signal: words {first} to {first + length - 1} are noise of {rms} codes rms\n")
        out.write("register writes to every lane before line 0 (broadcast, target 8):\n" if writes else
                  "register writes: none, every register at its reset value\n")
        for name, index, value in writes:
            out.write(f"  {name} 0x{index:03X} = 0x{value:X}\n")
        if words:
            out.write("  pattern.hex loaded through WIN_ADDR/WIN_DATA (memory 1, words 0 to 511)\n")

    if words:
        with open(os.path.join(folder, "pattern.hex"), "w") as out:
            for w in words:
                out.write(f"{w:016x}\n")

    with open(os.path.join(folder, "counters.txt"), "w") as out:
        out.write("top counters and histogram after the last line, reset HIST_CTRL and TRIG_CTRL\n")
        for line in top.summary():
            out.write(line + "\n")
        out.write(f"rx_trig cycles {triggers}\n")

    lock = next((t for t, row in enumerate(stream) if row[6]), None)
    errors = sum(1 for row in stream if row[3])
    print(f"{case['name']:14s} lines {len(stream)}  first rx_lock at line {lock}  "
          f"errored words {errors}  final rx_lock {stream[-1][6]}")


def main():
    for case in CASES:
        write_case(case)


if __name__ == "__main__":
    main()
