from dataclasses import dataclass

COUNT_MASK = (1 << 48) - 1


@dataclass
class TopConfig:
    lane_mask: int = 0xFF
    block_trigger: int = 0
    block_limit: int = 15
    lanes_in_use: int = 0xFF
    rs_size: int = 5
    block_rows: int = 68


class Counter:
    def __init__(self):
        self.value = 0
        self.overflow = 0

    def add(self, amount):
        total = self.value + amount
        if total > COUNT_MASK:
            self.overflow = 1
        self.value = total & COUNT_MASK


class Top:
    def __init__(self, config=None, lanes=8):
        self.config = config = config or TopConfig()
        self.lanes = lanes
        self.words = [Counter() for _ in range(lanes)]
        self.bits = [Counter() for _ in range(lanes)]
        self.symbols = [Counter() for _ in range(lanes)]
        self.bins = [0] * 17
        self.size = min(max(config.rs_size, 4), 8)
        self.rows = max(config.block_rows, 2)
        self.in_use = [n for n in range(lanes) if (config.lanes_in_use >> n) & 1]
        self.position = 0
        self.partial = [0] * lanes
        self.row = 0
        self.errored = 0
        self.reduce = 0
        self.trigger = 0

    def step(self, ports):
        """ports: per lane (err, valid, lock) at the port registers of one cycle."""
        config = self.config

        # TRIGGER (reduce, then register)
        self.trigger = self.reduce
        hit = any(err and (config.lane_mask >> n) & 1 for n, (err, valid, lock) in enumerate(ports))
        block_over = 0

        # COUNTERS
        for n, (err, valid, lock) in enumerate(ports):
            if valid and lock:
                self.words[n].add(1)
                self.bits[n].add(bin(err).count("1"))
                self.symbols[n].add(sum(1 for k in range(8) if (err >> (2 * k)) & 3))

        # HISTOGRAM
        if self.in_use and all(ports[n][1] and ports[n][2] for n in self.in_use):
            for k in range(8):
                for n in self.in_use:
                    if (ports[n][0] >> (2 * k)) & 3:
                        self.partial[n] = 1
                self.position += 1
                if self.position < self.size:
                    continue
                self.position = 0
                self.errored += sum(self.partial[n] for n in self.in_use)
                self.partial = [0] * self.lanes
                self.row += 1
                if self.row == self.rows:
                    self.bins[min(self.errored, 16)] += 1
                    if config.block_trigger and self.errored > config.block_limit:
                        block_over = 1
                    self.errored = 0
                    self.row = 0

        self.reduce = 1 if hit or block_over else 0
        return self.trigger

    def summary(self):
        lines = []
        for n in range(self.lanes):
            lines.append(f"lane {n} words {self.words[n].value} bits {self.bits[n].value} "
                         f"symbols {self.symbols[n].value} overflow {self.words[n].overflow | self.bits[n].overflow | self.symbols[n].overflow}")
        lines.append("bins " + " ".join(str(b) for b in self.bins))
        return lines
