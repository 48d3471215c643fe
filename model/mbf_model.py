from dataclasses import dataclass, field

LANES = 32
BEAMS = LANES // 4
SUBAPERTURES = 2
BANKS = 8
MIN_TAP = 17
MAX_TAP = 1032
K_LIMIT = 511
COUNTER_LIMIT = 65535
LATENCY = 28 + BEAMS - 1 - 13           # first bank read at E+13, last beam at E+28+7

# STAGING REGISTERS
REFERENCE = 0x008
ELEMENT_ENABLE = 0x00C
BEAM_ENABLE = 0x010
BASE = 0x100
FOCUS = 0x104
STEER = 0x108


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def element_index(s, r, c):
    return 16 * s + 4 * r + c


@dataclass
class Steering:
    """One set of staging registers as numbers rather than bit fields."""

    reference: tuple = (0, 0)
    element_enable: int = 0
    beam_enable: int = 0
    base: list = field(default_factory=lambda: [0] * 16)
    focus: list = field(default_factory=lambda: [0] * 16)
    row: list = field(default_factory=lambda: [0] * 16)
    col: list = field(default_factory=lambda: [0] * 16)

    def copy(self):
        return Steering(tuple(self.reference), self.element_enable, self.beam_enable,
                        list(self.base), list(self.focus), list(self.row), list(self.col))

    def check(self):
        assert all(0 <= x < BEAMS for x in self.reference)
        assert 0 <= self.element_enable < 1 << 32
        assert 0 <= self.beam_enable < 1 << 16
        for i in range(16):
            assert 0 <= self.base[i] < 2048
            assert -2048 <= self.focus[i] < 2048
            assert -128 <= self.row[i] < 128 and -128 <= self.col[i] < 128

    def registers(self):
        """Register values as written over APB, keyed by byte address."""
        self.check()
        values = {
            REFERENCE: self.reference[0] | self.reference[1] << 4,
            ELEMENT_ENABLE: self.element_enable,
            BEAM_ENABLE: self.beam_enable,
        }
        for i in range(16):
            values[BASE + 16 * i] = self.base[i]
            values[FOCUS + 16 * i] = self.focus[i] & 0xFFF
            values[STEER + 16 * i] = (self.row[i] & 0xFF) | (self.col[i] & 0xFF) << 8
        return values

    @classmethod
    def from_registers(cls, values):
        steering = cls()
        steering.reference = (values[REFERENCE] & 7, values[REFERENCE] >> 4 & 7)
        steering.element_enable = values[ELEMENT_ENABLE] & 0xFFFFFFFF
        steering.beam_enable = values[BEAM_ENABLE] & 0xFFFF
        for i in range(16):
            steering.base[i] = values[BASE + 16 * i] & 0x7FF
            steering.focus[i] = signed(values[FOCUS + 16 * i], 12)
            steering.row[i] = signed(values[STEER + 16 * i], 8)
            steering.col[i] = signed(values[STEER + 16 * i] >> 8, 8)
        return steering

    def beam_enabled(self, s, j):
        return bool(self.beam_enable >> (8 * s + j) & 1)

    def element_enabled(self, e):
        return bool(self.element_enable >> e & 1)


def focus_term(focus, k):
    # Floor division, also for a negative FOCUS
    return focus * min(k, K_LIMIT) // 256


def tap(steering, s, j, r, c, k):
    i = 8 * s + j
    return steering.base[i] + focus_term(steering.focus[i], k) + steering.row[i] * r + steering.col[i] * c


def window_start(steering, s, r, c, n, k):
    reference_tap = tap(steering, s, steering.reference[s], r, c, k)
    reference_tap = min(max(reference_tap, MIN_TAP), MAX_TAP)
    m_ref = (4 * n - reference_tap) // 4
    return m_ref - (m_ref - c + 5) % 4


def grant(requests):
    """Slots 0, 1 and 6 of one bank, from its requests (j, c, ...) in beam then column order."""
    early = [x for x in requests if x[0] + x[1] < 4]
    late = [x for x in requests if x[0] + x[1] >= 4]
    if len(early) >= 2:
        order = [early[0], early[1]] + late[:1]
    elif len(early) == 1:
        order = [early[0]] + late[:2]
    else:
        order = late[:3]
    return {slot: x for slot, x in zip((0, 1, 6), order)}


@dataclass
class PeriodIn:
    valid: bool                     # smp_valid as the core sees it
    samples: list                   # 32 signed 10-bit values
    steering: Steering = None       # pending set, taken at a line start
    core_reset: bool = False        # rst_core_n acted before this period
    clear: bool = False             # a kept CLEAR commit before this period


@dataclass
class PeriodOut:
    n: int
    valid: bool
    line_start: bool = False
    k: int = 0
    beam: list = None               # beam[s][j], 16-bit signed sums
    miss: list = None               # miss[s][j], bool
    bank_misses: list = None        # missed terms of each bank in this period
    counters: list = None           # miss counters after this period
    grants: list = None             # grants[b] = {slot: (j, c)}
    latency: int = 0                # core cycles from the first bank read to the last beam


class Tile:
    """State that spans periods, fed one period at a time."""

    def __init__(self, first_index=0):
        self.n = first_index
        self.history = {}
        self.counters = [0] * BANKS
        self.line_open = False
        self.k = 0
        self.line_first = 0
        self.steering = Steering()

    def step(self, period):
        if period.core_reset:
            self.counters = [0] * BANKS
            self.line_open = False
            self.steering = Steering()
        if period.clear:
            self.counters = [0] * BANKS

        n = self.n
        self.n += 1
        if not period.valid:
            self.line_open = False
            return PeriodOut(n=n, valid=False, counters=list(self.counters))

        line_start = not self.line_open
        if line_start:
            self.line_open = True
            self.k = 0
            self.line_first = n
            self.history = {}
            if period.steering is not None:
                self.steering = period.steering.copy()
        else:
            self.k = min(self.k + 1, K_LIMIT)
        self.history[n] = list(period.samples)

        result = self.evaluate(n, self.k)
        result.line_start = line_start
        for b in range(BANKS):
            self.counters[b] = min(self.counters[b] + result.bank_misses[b], COUNTER_LIMIT)
        result.counters = list(self.counters)
        return result

    def sample(self, e, m):
        # Rule 3 keeps every used pair inside the current line.
        assert self.line_first <= m < self.n, (m, self.line_first, self.n)
        return self.history[m][e]

    def term(self, e, m, f):
        x0 = self.sample(e, m)
        x1 = self.sample(e, m + 1) if f else x0
        return 4 * x0 + f * (x1 - x0)

    def evaluate(self, n, k):
        steering = self.steering
        beam = [[0] * BEAMS for _ in range(SUBAPERTURES)]
        miss = [[False] * BEAMS for _ in range(SUBAPERTURES)]
        bank_misses = [0] * BANKS
        grants = [dict() for _ in range(BANKS)]

        for s in range(SUBAPERTURES):
            for r in range(4):
                b = 4 * s + r
                starts = [window_start(steering, s, r, c, n, k) for c in range(4)]
                requests = []

                # Term rules 1 to 4
                for j in range(BEAMS):
                    for c in range(4):
                        e = element_index(s, r, c)
                        if not (steering.beam_enabled(s, j) and steering.element_enabled(e)):
                            continue
                        delay = tap(steering, s, j, r, c, k)
                        if not MIN_TAP <= delay <= MAX_TAP:
                            miss[s][j] = True
                            bank_misses[b] += 1
                            continue
                        if delay > 4 * k:
                            continue
                        q = 4 * n - delay
                        m, f = q // 4, q % 4
                        if starts[c] <= m <= starts[c] + 4:
                            beam[s][j] += self.term(e, m, f)
                        else:
                            requests.append((j, c, e, m, f))

                # Rule 5, spare reads
                granted = grant(requests)
                grants[b] = {slot: (x[0], x[1]) for slot, x in granted.items()}
                served = {(x[0], x[1]) for x in granted.values()}
                for j, c, e, m, f in requests:
                    if (j, c) in served:
                        beam[s][j] += self.term(e, m, f)
                    else:
                        miss[s][j] = True
                        bank_misses[b] += 1

        for s in range(SUBAPERTURES):
            for j in range(BEAMS):
                assert -32768 <= beam[s][j] <= 32767
        return PeriodOut(n=n, valid=True, k=k, beam=beam, miss=miss,
                         bank_misses=bank_misses, grants=grants, latency=LATENCY)


def run(periods, first_index=0):
    tile = Tile(first_index)
    return [tile.step(p) for p in periods]
