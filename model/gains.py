import numpy as np
from multiprocessing import Pool

from .lane import Lane, Config, RESET_LOOP_GAIN
from .run import make_source, run_lane

CLOCK_HZ = 800e6
TARGET_HZ = 6.4e9 / 1667
LOOP_DELAYS = (10, 11)


def loop_gain_word(kp_mant, kp_shift, ki_mant, ki_shift):
    return kp_mant | kp_shift << 4 | ki_mant << 8 | ki_shift << 12


def split_gain(word):
    kp = (word & 15) << ((word >> 4) & 15)
    ki = ((word >> 8) & 15) << ((word >> 12) & 15)
    return kp, ki


# DETECTOR GAIN

def mean_ted(args):
    index, channel_phase, taps, noise, cycles = args
    lane = Lane(Config(loop_freeze=1, adapt_freeze=0x1F, taps=taps))

    # the model forces P, which the host cannot do, to step the interpolator alone
    lane.phase = index << 16
    source = make_source("prbs13", words=cycles, phase=channel_phase, noise=noise, seed=7)
    teds = []
    run_lane(lane, source, cycles, record=False,
             on_cycle=lambda t, l, o: teds.append(l.ted8) if t > 64 and l.v8 else None)
    return float(np.mean(teds))


def detector_gain(pool, channel_phase=0.0, taps=(0, 64, 0, 0, 0), noise=0.0, cycles=6000):
    indices = np.arange(0, 16)
    teds = np.array(pool.map(mean_ted, [(m, channel_phase, taps, noise, cycles) for m in indices]))
    phases = indices / 64

    # fit the four points that straddle the first falling zero crossing
    cross = int(np.nonzero((teds[:-1] > 0) & (teds[1:] <= 0))[0][0])
    pick = slice(max(cross - 1, 0), cross + 3)
    slope, offset = np.polyfit(phases[pick], teds[pick], 1)
    return -slope, -offset / slope, phases, teds


# LINEAR LOOP

def transfer(kd, word, freq_hz, delay):
    kp, ki = split_gain(word)
    w = 2 * np.pi * np.asarray(freq_hz) / CLOCK_HZ
    zi = np.exp(-1j * w)
    filt = kp * 2.0 ** -22 + ki * 2.0 ** -30 / (1 - zi)
    open_loop = kd * filt * zi ** delay / (1 - zi)
    return np.abs(open_loop / (1 + open_loop))


def corner(freqs, gains):
    below = np.nonzero(gains < 10 ** (-3 / 20))[0]
    if len(below) == 0 or below[0] == 0:
        return float("nan")
    k = below[0]
    g0, g1 = 20 * np.log10(gains[k - 1]), 20 * np.log10(gains[k])
    f0, f1 = np.log(freqs[k - 1]), np.log(freqs[k])
    return float(np.exp(f0 + (-3 - g0) * (f1 - f0) / (g1 - g0)))


def linear_corner(kd, word, delay):
    freqs = np.geomspace(0.5e6, 40e6, 2000)
    gains = transfer(kd, word, freqs, delay)
    return corner(freqs, gains), 20 * np.log10(gains.max())


def choose_gain(kd):
    best = None
    for kp_mant in range(1, 16):
        for kp_shift in range(0, 8):
            if kp_mant % 2 == 0 and kp_shift:
                continue
            for ki_mant, ki_shift in [(0, 0)] + [(m, s) for m in range(1, 16, 2) for s in range(0, 6)]:
                word = loop_gain_word(kp_mant, kp_shift, ki_mant, ki_shift)
                kp, ki = split_gain(word)

                # keep the integral zero a decade below the corner to limit wind-up while the loop slips
                if ki > kp / 10:
                    continue
                corners = [linear_corner(kd, word, delay) for delay in LOOP_DELAYS]
                if not all(np.isfinite(fc) for fc, _ in corners) or max(peak for _, peak in corners) > 0.1:
                    continue
                score = abs(np.mean([fc for fc, _ in corners]) / TARGET_HZ - 1)
                if best is None or score < best[0]:
                    best = (score, word, corners)
    return best[1], best[2]


# JITTER TRANSFER

def jitter_response(args):
    word, freq_hz, amplitude, settle = args
    period = CLOCK_HZ / freq_hz
    cycles = settle + int(round(period * max(8, int(np.ceil(6000 / period)))))
    lane = Lane(Config(loop_gain=word))
    source = make_source("prbs13", words=cycles + 64, phase=0.0, jitter=amplitude,
                         jitter_hz=freq_hz, seed=3)
    stream = run_lane(lane, source, cycles)
    phase = np.array([row[4] - 256 * (row[4] > 127) for row in stream], dtype=float) / 64
    locked = np.array([row[6] for row in stream])

    # fit an integer number of periods after the settling time
    t = np.arange(len(stream))
    count = int((len(stream) - settle) // period * period)
    t = t[settle:settle + count]
    y = phase[settle:settle + count]
    w = 2 * np.pi * freq_hz / CLOCK_HZ
    basis = np.column_stack([np.ones_like(t), np.sin(w * t), np.cos(w * t)])
    fit = np.linalg.lstsq(basis, y, rcond=None)[0]
    return float(np.hypot(fit[1], fit[2]) / amplitude), bool(locked[settle:].all())


def jitter_transfer(pool, word, freqs, amplitude=0.03, settle=3000):
    rows = pool.map(jitter_response, [(word, f, amplitude, settle) for f in freqs])
    return np.array([r[0] for r in rows]), [r[1] for r in rows]


def main(word=None):
    pool = Pool(3)
    kd, lock_phase, phases, teds = detector_gain(pool)
    kd_noise, _, _, _ = detector_gain(pool, noise=0.5)
    kd_adapted, lock_adapted, _, _ = detector_gain(pool, taps=(0, 67, 0, 0, 1))
    print("mean TED against P (channel phase 0, reset taps, loop frozen, no noise)")
    for p, v in zip(phases, teds):
        print(f"  P {p:6.4f} UI  mean TED {v:7.1f}")
    print(f"K_d reset taps            {kd:6.0f} TED/UI (zero at P = {lock_phase:.3f} UI)")
    print(f"K_d reset taps, 0.5 noise {kd_noise:6.0f} TED/UI")
    print(f"K_d taps 0/67/h1 1        {kd_adapted:6.0f} TED/UI (zero at P = {lock_adapted:.3f} UI)")

    best, _ = choose_gain(kd)
    print(f"derived LOOP_GAIN 0x{best:04X}")
    word = RESET_LOOP_GAIN if word is None else word
    kp, ki = split_gain(word)
    print(f"LOOP_GAIN 0x{word:04X}: kp_mant {word & 15} kp_shift {(word >> 4) & 15} "
          f"ki_mant {(word >> 8) & 15} ki_shift {(word >> 12) & 15} (Kp {kp}, Ki {ki})")
    for k in (kd, kd_adapted):
        for delay in LOOP_DELAYS:
            fc, peak = linear_corner(k, word, delay)
            print(f"  linear loop, K_d {k:5.0f}, delay {delay}: corner {fc / 1e6:.2f} MHz, peaking {peak:.2f} dB")

    freqs = np.array([0.25, 0.5, 1.0, 2.0, 3.0, 3.5, 3.84, 4.2, 5.0, 6.0, 8.0]) * 1e6
    for amplitude in (0.02, 0.03):
        gains, locked = jitter_transfer(pool, word, freqs, amplitude=amplitude)
        print(f"lane model jitter transfer, rx_phase against {amplitude} UI sinusoidal jitter, channel phase 0")
        for f, g, lk in zip(freqs, gains, locked):
            print(f"  {f / 1e6:5.2f} MHz  {20 * np.log10(g):6.2f} dB  {'locked' if lk else 'lock lost'}")
        print(f"  -3 dB point {corner(freqs, gains) / 1e6:.2f} MHz, "
              f"relative to 0.25 MHz {corner(freqs, gains / gains[0]) / 1e6:.2f} MHz")
    pool.close()
