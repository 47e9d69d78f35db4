from dataclasses import dataclass, field

from .channel import GRAY_BITS, BITS_LEVEL, pattern_symbols
from .interpolator import coefficient_table

P_MIN = -(1 << 23)
P_MAX = (1 << 23) - 1
UI = 1 << 22
WRAP = 3 << 20
ACC_MIN = -(1 << 19)
ACC_MAX = (1 << 19) - 1
MAIN_MAX = (1 << 20) - 1
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

SEARCH, CHECK, LOCKED = 0, 1, 2
TRACK, EYE_SEARCH, MEASURE = 0, 1, 2
PRE, MAIN, POST2, POST3, H1 = range(5)

DEC_BITS = {d: GRAY_BITS[d] for d in (-3, -1, 1, 3)}
RESET_LOOP_GAIN = 0x174A
STEP_MAX = 9                             # larger exponents act as 9

# search for the eye
TIMEOUT_WORDS = 2048
DWELL_WORDS = 256
DWELL_WORDS_USER = 1024
SETTLE_WORDS = 512
MEASURE_WORDS = 256
SEARCH_STEP = 5
OFFSET_SHIFT = 3                         # detector word after a search
PRESETS = ((64, 0), (88, 12), (128, 20), (168, 28), (208, 36))  # main, h1, one per scan position in turn
WALK_LIMIT = 14                          # open positions that end a walk without a closed one
SKIP_WORDS = 8                           # words of a dwell that the checker never sees
GRID_STEPS = 80                          # scan steps on one grid, five sweeps
SCAN, BACK, WIDTH, CENTRE = 0, 1, 2, 3

# signal detector
BLOCK_WORDS = 64
HALF_WORDS = 32
LARGE_SAMPLE = 6                         # magnitude, -7 and below or 6 and above
SIGNAL_SAMPLES = 140                     # large samples in a block that show a signal
HALF_SAMPLES = 56                        # large samples in a half block that keep it


COEFFICIENTS = coefficient_table()


def sat8(x):
    return -128 if x < -128 else 127 if x > 127 else x


def slice4(u):
    return -3 if u < -32 else -1 if u < 0 else 1 if u < 32 else 3


def signed6(value):
    return value - 64 if value & 32 else value


@dataclass
class Config:
    loop_gain: int = RESET_LOOP_GAIN
    loop_freeze: int = 0
    pattern: int = 0                     # 0 PRBS13Q, 1 PRBS31Q, 2 user, 3 off
    adapt_freeze: int = 0x01
    adapt_step: int = 0x44444
    taps: tuple = (0, 64, 0, 0, 0)       # pre, main, post2, post3, h1
    lock_run: int = 32
    loss_count: int = 16
    loss_window: int = 256
    pat_len: int = 512
    pattern_words: list = field(default_factory=list)
    search_cycles: int = 0               # user-pattern search cycles before line 0
    ffe_taps: int = 2

    def writes(self):
        reset = Config()
        lines = []
        control = 1 | (self.pattern << 1) | (self.loop_freeze << 3)
        if control != 1:
            lines.append(("LANE_CTRL", 0x000, control))
        if self.loop_gain != reset.loop_gain:
            lines.append(("LOOP_GAIN", 0x001, self.loop_gain))
        if self.adapt_freeze != reset.adapt_freeze:
            lines.append(("ADAPT_FREEZE", 0x002, self.adapt_freeze))
        if self.adapt_step != reset.adapt_step:
            lines.append(("ADAPT_STEP", 0x003, self.adapt_step))
        names = ("TAP_PRE", "TAP_MAIN", "TAP_POST2", "TAP_POST3", "TAP_H1")
        for k, name in enumerate(names):
            if self.taps[k] != reset.taps[k]:
                lines.append((name, 0x004 + k, self.taps[k] & 0xFF))
        lock = (self.lock_run, self.loss_count, self.loss_window)
        if lock != (reset.lock_run, reset.loss_count, reset.loss_window):
            lines.append(("LOCK_CTRL", 0x00A, self.lock_run | self.loss_count << 8 | self.loss_window << 16))
        if self.pat_len != reset.pat_len:
            lines.append(("PAT_LEN", 0x010, self.pat_len))
        return lines


class Checker:
    def __init__(self, config):
        self.config = config
        self.mode = config.pattern
        self.state = SEARCH
        self.history = 0
        self.have_first = False
        self.run = 0
        self.window_words = 0
        self.window_errors = 0
        self.pat_len = config.pat_len if 1 <= config.pat_len <= 512 else 512
        self.symbols = pattern_symbols(config.pattern_words[:self.pat_len]).tolist() if self.mode == 2 else []
        self.pointer = 0
        self.skip = 0
        self.clear_search()
        if self.mode == 2:
            for _ in range(config.search_cycles):
                self.search_cycle(None)

    def restart(self):
        self.state = SEARCH
        self.have_first = False
        self.run = 0
        self.skip = 0
        self.clear_search()

    # PRBS GENERATOR

    def advance(self, count):
        bits = 0
        history = self.history
        if self.mode == 0:
            for _ in range(count):
                new = (history ^ (history >> 1) ^ (history >> 11) ^ (history >> 12)) & 1
                history = ((history << 1) | new) & 0x1FFF
                bits = (bits << 1) | new
        else:
            for _ in range(count):
                new = ((history >> 27) ^ (history >> 30)) & 1
                history = ((history << 1) | new) & 0x7FFFFFFF
                bits = (bits << 1) | new
        self.history = history
        return bits

    def seed(self, serial):
        width = 13 if self.mode == 0 else 31
        self.history = ((self.history << 16) | serial) & ((1 << width) - 1)
        if self.mode == 1 and not self.have_first:
            self.have_first = True
            return False
        return self.history != 0

    # USER PATTERN

    def expected_user(self):
        total = len(self.symbols)
        word = 0
        for k in range(8):
            word |= self.symbols[(self.pointer + k) % total] << (2 * k)
        self.pointer = (self.pointer + 8) % total
        return word

    def clear_search(self):
        self.scan_word = 0
        self.bubble = False
        self.read_word = None            # word whose data arrives in this cycle
        self.prev_word = None            # word read before it
        self.have_prev = False
        self.previous = []
        self.ref_ready = False
        self.matches = set()
        self.ahead = 0
        self.pairs = 0
        self.m1_valid = False
        self.m1_word = 0
        self.m1_offset = None
        self.found = None

    def lowest_match(self, word):
        for offset in range(32):
            if 32 * word + offset in self.matches:
                return offset
        return None

    def search_cycle(self, word):
        total = len(self.symbols)
        valid = word is not None
        if self.found is not None:
            self.pointer = (self.found + self.ahead) % total
            self.skip = 3 if valid else 4
            self.state = CHECK
            self.run = 0
            return

        # pair of scan words against the reference
        pair = self.read_word is not None and self.prev_word is not None and self.ref_ready
        offset = self.lowest_match(self.prev_word) if pair else None
        load = valid and self.have_prev and not self.ref_ready
        refresh = self.ref_ready and self.pairs >= self.pat_len and not (self.m1_valid and self.m1_offset is not None)

        # match pipeline
        if refresh:
            self.m1_valid = False
        else:
            if self.m1_valid and self.m1_offset is not None:
                self.found = 32 * self.m1_word + self.m1_offset
            self.m1_valid = pair
        self.m1_word = self.prev_word
        self.m1_offset = offset
        if not self.ref_ready:
            self.pairs = 0
        elif pair:
            self.pairs += 1

        # reference and symbol count ahead of the word in flight
        if load:
            current = [(word >> (2 * i)) & 3 for i in range(8)]
            reference = self.previous + current
            self.matches = {q for q in range(total)
                            if all(self.symbols[(q + k) % total] == reference[k] for k in range(16))}
            self.ahead = 48 % total
        elif valid and self.ref_ready:
            self.ahead = (self.ahead + 8) % total
        if refresh:
            self.ref_ready = False
        elif load:
            self.ref_ready = True

        # scan, with an idle cycle after the last word of an odd length
        if self.read_word is not None:
            self.prev_word = self.read_word
        issue = not self.bubble
        self.read_word = self.scan_word if issue else None
        if issue:
            last = self.scan_word == self.pat_len - 1
            self.scan_word = 0 if last else self.scan_word + 1
            self.bubble = last and self.pat_len % 2 == 1
        else:
            self.bubble = False

        if valid:
            self.have_prev = True
            self.previous = [(word >> (2 * i)) & 3 for i in range(8)]

    def idle(self):
        if self.mode == 2 and self.state == SEARCH:
            self.search_cycle(None)

    # WORD

    def step(self, word, serial):
        if self.mode == 3:
            return 0
        lock_run = self.config.lock_run or 1
        loss_count = self.config.loss_count or 1
        loss_window = self.config.loss_window or 1

        if self.state == SEARCH:
            if self.mode == 2:
                self.search_cycle(word)
            elif self.seed(serial):
                self.state = CHECK
                self.run = 0
            return 0

        if self.skip:
            self.skip -= 1
            return 0

        if self.mode == 2:
            diff = word ^ self.expected_user()
        else:
            diff = serial ^ self.advance(16)

        if self.state == CHECK:
            if diff:
                self.restart()
            else:
                self.run += 1
                if self.run >= lock_run:
                    self.state = LOCKED
                    self.window_words = 0
                    self.window_errors = 0
            return 0

        self.window_words += 1
        if diff:
            self.window_errors += 1
        if self.window_errors >= loss_count:
            self.restart()
            return diff
        if self.window_words >= loss_window:
            self.window_words = 0
            self.window_errors = 0
        return diff


def serial_to_port(serial):
    # serial bit 0 (first) is b1 of symbol 0, which sits in port bit 1
    word = 0
    for k in range(8):
        pair = (serial >> (14 - 2 * k)) & 3
        word |= pair << (2 * k)
    return word


class Lane:
    def __init__(self, config=None):
        self.config = config = config or Config()
        gain = config.loop_gain
        self.kp = (gain & 15) << ((gain >> 4) & 15)
        self.ki = ((gain >> 8) & 15) << ((gain >> 12) & 15)
        self.steps = [min((config.adapt_step >> (4 * k)) & 15, STEP_MAX) for k in range(5)]
        self.ffe_taps = config.ffe_taps
        self.enabled_taps = [True, True, config.ffe_taps >= 3, config.ffe_taps >= 4, True]
        self.acc = [(config.taps[k] if self.enabled_taps[k] else 0) << 12 for k in range(5)]
        self.checker = Checker(config)
        self.locked = 0
        self.restarted = False

        # search for the eye
        self.acquisition = TRACK
        self.walk = SCAN
        self.timeout = 0
        self.dwell = 0
        self.preset_index = 0
        self.width = 0
        self.measured = 0
        self.ted_sum = 0
        self.offset = 0
        self.offset_on = False
        self.retried = False
        self.scan_steps = 0
        self.shifted = False
        self.no_eye = False

        # signal detector
        self.signal = True
        self.block = 0
        self.high = 0
        self.half = 0

        # input register and window
        self.in_word = [0] * 8
        self.in_prev = [0] * 8
        self.in_valid = 0
        self.in_prev_valid = 0

        # interpolator, FFE, DFE
        self.s1_y, self.s1_valid = [0] * 8, 0
        self.y, self.y_valid = [0] * 8, 0
        self.y_prev, self.y_prev_valid = [0] * 8, 0
        self.s3_z, self.s3_valid = [0] * 8, 0
        self.z4, self.v4 = [0] * 8, 0
        self.z5, self.h1_5, self.v5 = [0] * 8, 0, 0
        self.z6, self.d6, self.e6, self.v6 = [0] * 8, [-3] * 8, [0] * 8, 0
        self.seed_decision = -3

        # detector, checker, outputs
        self.last_z, self.last_d = 0, -3
        self.ted7, self.v7 = 0, 0
        self.ted8, self.v8 = 0, 0
        self.run8 = 0
        self.dec7, self.err7, self.lock7 = 0, 0, 0
        self.out = (0, 0, 0, 0)          # dec, err, valid, lock at edge 8
        self.port = (0, 0, 0, 0)         # edge 9

        # adaptation
        self.hist_d = [-3] * 11          # d of word w-2 (last three) and w-1
        self.hist_e = [0] * 8            # e of word w-1
        self.votes7 = [0] * 5

        # loop
        self.prop9, self.v9 = 0, 0
        self.integ = 0
        self.phase = 0
        self.phase_lane = 0
        self.phase_port = 0

    def taps(self):
        return [a >> 12 for a in self.acc]

    def restart(self):
        self.checker.restart()
        self.locked = 0
        self.restarted = True

    def step(self, samples, valid):
        config = self.config
        old_phase = self.phase
        old_taps = [a >> 12 for a in self.acc]
        old_locked = self.locked
        old_ted, old_ted_valid = self.ted8, self.v8
        old_signal = self.signal
        run = self.acquisition == TRACK and self.signal
        frozen = config.loop_freeze or not run

        # TOP PORT REGISTERS
        self.port = self.out
        self.phase_port = self.phase_lane
        self.phase_lane = (old_phase >> 16) & 0xFF

        # PHASE AND COEFFICIENTS (edge 10)
        if self.v9 and not frozen:
            p = old_phase + self.prop9 + (self.integ >> 8)
            if old_locked:
                p = P_MIN if p < P_MIN else P_MAX if p > P_MAX else p
            else:
                if p > WRAP:
                    p -= UI
                elif p < -WRAP:
                    p += UI
                p = P_MIN if p < P_MIN else P_MAX if p > P_MAX else p
            self.phase = p

        # LOOP GAIN (edge 9)
        # A detector word reaches the loop only if the lane tracked a signal
        # both when it was summed and now.
        self.v9 = self.run8 and run
        if self.run8:
            word = (self.ted8 - self.offset) >> OFFSET_SHIFT if self.offset_on else self.ted8
            self.prop9 = word * self.kp
            if not frozen:
                integ = self.integ + word * self.ki
                self.integ = INT32_MIN if integ < INT32_MIN else INT32_MAX if integ > INT32_MAX else integ

        # ADAPTATION ACCUMULATORS (edge 8)
        if self.v7 and self.signal:
            for k in range(5):
                if not self.enabled_taps[k] or (config.adapt_freeze >> k) & 1:
                    continue
                if k == PRE and not config.loop_freeze:
                    continue
                step = SEARCH_STEP if self.acquisition == EYE_SEARCH and k in (MAIN, H1) else self.steps[k]
                a = self.acc[k] + (self.votes7[k] << step)
                low, high = (0, MAIN_MAX) if k == MAIN else (ACC_MIN, ACC_MAX)
                self.acc[k] = low if a < low else high if a > high else a

        # DETECTOR SUM AND LANE OUTPUTS (edge 8)
        self.ted8, self.v8 = self.ted7, self.v7
        self.run8 = self.v7 and run
        self.out = (self.dec7, self.err7, self.v7, self.lock7)

        # DETECTOR, CHECKER, VOTES (edge 7)
        checker_before = dict(self.checker.__dict__)
        self.v7 = self.v6
        if self.v6:
            z, d, e = self.z6, self.d6, self.e6
            ted = z[0] * self.last_d - self.last_z * d[0]
            for i in range(1, 8):
                ted += z[i] * d[i - 1] - z[i - 1] * d[i]
            self.ted7 = ted
            self.last_z, self.last_d = z[7], d[7]

            self.votes7 = self.vote(d, old_locked)
            self.hist_d = self.hist_d[8:] + d
            self.hist_e = list(e)

            word = 0
            serial = 0
            for k in range(8):
                code = DEC_BITS[d[k]]
                word |= code << (2 * k)
                serial = (serial << 2) | code
            compared_locked = self.checker.state == LOCKED
            diff = self.checker.step(word, serial)
            self.locked = 1 if self.checker.state == LOCKED else 0
            self.dec7 = word
            self.err7 = (diff if self.checker.mode == 2 else serial_to_port(diff)) if compared_locked else 0
            self.lock7 = self.locked
        else:
            self.checker.idle()
            self.err7 = 0
            self.lock7 = self.locked

        # DFE RESOLUTION (edge 6)
        self.v6 = self.v5
        if self.v5:
            h1 = self.h1_5
            prev = self.seed_decision
            d = [0] * 8
            e = [0] * 8
            for i, zi in enumerate(self.z5):
                u = zi - h1 * prev
                prev = -3 if u < -32 else -1 if u < 0 else 1 if u < 32 else 3
                d[i] = prev
                err = u - 16 * prev
                e[i] = -128 if err < -128 else 127 if err > 127 else err
            self.seed_decision = prev
            self.z6, self.d6, self.e6 = self.z5, d, e

        # DFE SPECULATION (edge 5)
        self.z5, self.h1_5, self.v5 = self.z4, old_taps[H1], self.v4

        # FFE SUM (edge 4)
        self.z4, self.v4 = self.s3_z, self.s3_valid

        # FFE PRODUCTS (edge 3)
        self.s3_valid = self.y_valid and self.y_prev_valid
        if self.s3_valid:
            s = self.y_prev + self.y
            c_pre, c_main, c_post2, c_post3 = old_taps[0], old_taps[1], old_taps[2], old_taps[3]
            z = [0] * 8
            for k in range(8):
                i = 7 + k
                acc = c_pre * s[i + 1] + c_main * s[i] + c_post2 * s[i - 2] + c_post3 * s[i - 3] + 32
                acc >>= 6
                z[k] = -128 if acc < -128 else 127 if acc > 127 else acc
            self.s3_z = z

        # INTERPOLATOR SUM (edge 2)
        self.y_prev, self.y_prev_valid = self.y, self.y_valid
        self.y, self.y_valid = self.s1_y, self.s1_valid

        # SIGNAL DETECTOR (edge 1)
        if self.in_valid:
            large = sum(1 for x in self.in_word if (x if x >= 0 else -x - 1) >= LARGE_SAMPLE)
            count = min(self.high + large, SIGNAL_SAMPLES)
            half = min(self.half + large, HALF_SAMPLES)
            present = self.signal or count >= SIGNAL_SAMPLES
            if self.block % HALF_WORDS == HALF_WORDS - 1:
                present = present and half >= HALF_SAMPLES
                half = 0
            if self.block == BLOCK_WORDS - 1:
                present = present and count >= SIGNAL_SAMPLES
                count = 0
            self.signal = present
            self.high = count
            self.half = half
            self.block = (self.block + 1) % BLOCK_WORDS

        # INTERPOLATOR PRODUCTS (edge 1)
        self.s1_valid = self.in_valid and self.in_prev_valid
        if self.s1_valid:
            x = self.in_prev + self.in_word
            cm1, c0, c1, c2 = COEFFICIENTS[(old_phase >> 16) & 63]
            base = 4 + (old_phase >> 22)
            y = [0] * 8
            for k in range(8):
                n = base + k
                acc = (cm1 * x[n - 1] + c0 * x[n] + c1 * x[n + 1] + c2 * x[n + 2] + 16) >> 5
                y[k] = -128 if acc < -128 else 127 if acc > 127 else acc
            self.s1_y = y

        # INPUT REGISTER (edge 0)
        self.in_prev, self.in_prev_valid = self.in_word, self.in_valid
        self.in_word = list(samples)
        self.in_valid = 1 if valid else 0

        self.restarted = False
        self.search_step(old_ted_valid, old_locked, old_ted, old_signal)

        # A restart by the search wins over the checker's word of the same edge.
        if self.restarted:
            self.checker.__dict__.update(checker_before)
            self.checker.restart()
            self.lock7 = 0
            self.err7 = 0

        dec, err, v, lock = self.port
        return dec, err, self.phase_port, v, lock

    # SEARCH FOR THE EYE

    def preset(self):
        main, h1 = PRESETS[self.preset_index]
        self.acc[MAIN] = main << 12
        self.acc[H1] = h1 << 12

    @staticmethod
    def half_wrap(p):
        if p >= UI // 2:
            return p - UI
        if p < -(UI // 2):
            return p + UI
        return p

    def move(self, amount):
        self.phase = self.half_wrap(self.phase + amount)
        self.retried = False
        self.dwell = 0
        self.preset()
        self.restart()

    def hold(self):
        # a second dwell at the same position
        self.retried = True
        self.dwell = 0
        self.preset()
        self.restart()

    def scan_on(self):
        self.walk = SCAN
        self.preset_index = (self.preset_index + 1) % len(PRESETS)
        if self.scan_steps == GRID_STEPS - 1:
            self.scan_steps = 0
            if self.shifted:
                self.give_up()
                return
            self.shifted = True
            self.move((UI >> 4) + (UI >> 5))
        else:
            self.scan_steps += 1
            self.move(UI >> 4)

    def give_up(self):
        self.acquisition = TRACK
        self.no_eye = True
        self.walk = SCAN
        self.preset_index = 0
        self.preset()
        self.restart()

    def centre(self):
        self.walk = CENTRE
        self.move(-((self.width + 1) * (UI >> 5)))

    def search_step(self, valid, locked, ted, signal):
        if not valid:
            return
        dwell_words = DWELL_WORDS_USER if self.checker.mode == 2 else DWELL_WORDS
        if locked and self.acquisition != EYE_SEARCH:
            self.no_eye = False
        if self.acquisition == TRACK:
            if locked or self.config.loop_freeze or self.checker.mode == 3 or not signal:
                self.timeout = 0
            else:
                self.timeout += 1
                if self.timeout == TIMEOUT_WORDS:
                    self.timeout = 0
                    self.phase = self.half_wrap((self.phase + (1 << 17)) & ~((1 << 18) - 1))
                    self.preset_index = 0
                    self.walk = SCAN
                    self.dwell = 0
                    self.retried = False
                    self.scan_steps = 0
                    self.shifted = False
                    self.preset()
                    self.restart()
                    self.acquisition = EYE_SEARCH
        elif self.acquisition == EYE_SEARCH:
            if not signal:
                self.dwell = 0
                self.preset()
                self.restart()
            elif locked:
                if self.walk == CENTRE:
                    self.measured = 0
                    self.ted_sum = 0
                    self.acquisition = MEASURE
                elif self.walk == SCAN:
                    self.walk = BACK
                    self.width = 0
                    self.move(-(UI >> 4))
                elif self.width == WALK_LIMIT and self.walk == BACK:
                    self.walk = WIDTH
                    self.width = 0
                    self.move(UI >> 4)
                elif self.width == WALK_LIMIT:
                    self.centre()
                else:
                    self.width += 1
                    self.move(-(UI >> 4) if self.walk == BACK else UI >> 4)
            else:
                # The first words of a dwell were sampled before the move.
                if self.dwell < SKIP_WORDS:
                    self.preset()
                    self.restart()
                self.dwell += 1
                if self.dwell == dwell_words:
                    if self.walk == BACK:
                        self.walk = WIDTH
                        self.width = 0
                        self.move(UI >> 4)
                    elif self.walk == WIDTH and self.width:
                        self.centre()
                    elif self.walk in (WIDTH, CENTRE) and not self.retried:
                        self.hold()
                    else:
                        self.scan_on()
        else:
            if not locked:
                self.acquisition = EYE_SEARCH
                if self.retried:
                    self.scan_on()
                else:
                    self.hold()
            elif signal:
                self.measured += 1
                if self.measured > SETTLE_WORDS:
                    self.ted_sum += ted
                if self.measured == SETTLE_WORDS + MEASURE_WORDS:
                    self.offset = self.ted_sum >> 8
                    self.offset_on = True
                    self.integ = 0
                    self.acquisition = TRACK

    def vote(self, d_now, locked):
        # votes cover word w-1, so the precursor vote of its last symbol can use d of word w
        d = self.hist_d + [d_now[0]]     # index 3..10 is word w-1, 11 is symbol 0 of word w
        e = self.hist_e
        votes = [0] * 5
        for i in range(8):
            se = 1 if e[i] >= 0 else -1
            c = 3 + i
            votes[PRE] -= se * (1 if d[c + 1] >= 0 else -1)
            votes[MAIN] -= se * (1 if d[c] >= 0 else -1)
            votes[POST2] -= se * (1 if d[c - 2] >= 0 else -1)
            votes[POST3] -= se * (1 if d[c - 3] >= 0 else -1)
            votes[H1] += se * (1 if d[c - 1] >= 0 else -1)
        if not locked:
            outer = sum(1 for i in range(8) if d[3 + i] in (-3, 3))
            if outer <= 1:
                votes[MAIN] = 8
            elif outer >= 7:
                votes[MAIN] = -8
        return votes
