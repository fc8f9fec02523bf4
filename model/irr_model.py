"""Transaction-level reference model of camaqua-irr."""

from dataclasses import dataclass, field, replace

COLUMNS = 1024
NO_RETURN = 0xFFFF
INVALID_NODE = 65535
METRIC_BITS = 19
METRIC_MASK = (1 << METRIC_BITS) - 1

# stimulus operations
OP_BEAT = 0x00
OP_WRITE = 0x01
OP_DRAIN = 0x02
OP_CORE_RESET = 0x03
OP_CTRL_RESET = 0x04
OP_CHECK = 0x05
OP_POINT_READY = 0x06
OP_END = 0xFF

# expected stream kinds
KIND_POINT = 0x00
KIND_RESET = 0x01
KIND_END = 0xFF

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_INT_STATUS = 0x00C
REG_BAND_B0 = 0x010
REG_BAND_B1 = 0x014
REG_BAND_B2 = 0x018
REG_BAND_H = 0x01C
REG_WEIGHTS = 0x020
REG_MIRROR = 0x024
REG_NORETURN = 0x028
REG_CNT_PROFILES = 0x040
REG_CNT_FRAMING = 0x044
REG_CNT_NORETURN = 0x048
REG_CNT_STALL = 0x04C

ID_VALUE = 0x49525231

STAGING_RESET = {
    REG_BAND_B0: 0x8000,
    REG_BAND_B1: 0x0,
    REG_BAND_B2: 0x0,
    REG_BAND_H: 0xFFFF,
    REG_WEIGHTS: 0x1111111,
    REG_MIRROR: 0x00800040,
    REG_NORETURN: 0x00400400,
}

STAGING_MASK = {
    REG_BAND_B0: 0xFFFF,
    REG_BAND_B1: 0xFFFF,
    REG_BAND_B2: 0xFFFF,
    REG_BAND_H: 0xFFFF,
    REG_WEIGHTS: 0x0FFFFFFF,
    REG_MIRROR: 0xFFFF00FF,
    REG_NORETURN: 0x00FF7FFF,
}

COUNTERS = (REG_CNT_PROFILES, REG_CNT_FRAMING, REG_CNT_NORETURN, REG_CNT_STALL)

CTRL_ENABLE = 1 << 0
CTRL_APPLY = 1 << 1
CTRL_CLEAR = 1 << 2
CTRL_PROFILE_IRQ = 1 << 8
CTRL_FRAMING_IRQ = 1 << 9
CTRL_MASK = CTRL_ENABLE | CTRL_PROFILE_IRQ | CTRL_FRAMING_IRQ

INT_PROFILE = 1 << 0
INT_FRAMING = 1 << 1

TERMS = ("band", "nbr", "temp", "mirror", "int", "width", "jump")

# Idle clk cycles after a DRAIN before a counter or INT_STATUS read, and beats after a profile start that took a
# history clear before a STATUS read. Events reach the registers a few ctrl_clk cycles after the ports.
SETTLE_CYCLES = 40
SETTLE_BEATS = 64


class ModelError(Exception):
    """A stimulus that the specification leaves open or that would stall the bench."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return min(value, 255)


def less_than(a, b):
    """Modulo 2^19 compare of two path metrics: a < b."""
    return ((a - b) & METRIC_MASK) >> (METRIC_BITS - 1) == 1


# Configuration

@dataclass(frozen=True)
class Config:
    b0: int
    b1: int
    b2: int
    h: int
    weights: dict
    gain: int
    tol: int
    nr_cost: int
    gap_cost: int

    @classmethod
    def from_bank(cls, bank):
        packed = bank[REG_WEIGHTS]
        weights = {name: (packed >> (4 * i)) & 0xF for i, name in enumerate(TERMS)}
        mirror = bank[REG_MIRROR]
        noreturn = bank[REG_NORETURN]
        return cls(
            b0=bank[REG_BAND_B0] & 0xFFFF,
            b1=signed(bank[REG_BAND_B1], 16),
            b2=signed(bank[REG_BAND_B2], 16),
            h=bank[REG_BAND_H] & 0xFFFF,
            weights=weights,
            gain=signed(mirror, 8),
            tol=(mirror >> 16) & 0xFFFF,
            nr_cost=noreturn & 0x7FFF,
            gap_cost=(noreturn >> 16) & 0xFF,
        )

    def without(self, terms):
        weights = dict(self.weights)
        for name in terms:
            weights[name] = 0
        return replace(self, weights=weights)


def pack_weights(band, nbr, temp, mirror, intensity, width, jump):
    values = (band, nbr, temp, mirror, intensity, width, jump)
    return sum((v & 0xF) << (4 * i) for i, v in enumerate(values))


# Beats and columns

@dataclass
class Column:
    rows: list
    intensity: list
    width: list
    valid: list


def empty_column():
    return Column([NO_RETURN] * 3, [0] * 3, [0] * 3, [False] * 3)


@dataclass
class Beat:
    index: int
    start: bool
    end: bool
    column: Column


def encode_beat(index, start, end, rows, intensity, width, valid_bits, reserved=0):
    word = 0
    for k in range(3):
        candidate = (rows[k] & 0xFFFF) | ((intensity[k] & 0x3FF) << 16) | ((width[k] & 0x3F) << 26)
        word |= candidate << (32 * k)
    word |= (index & 0x3FF) << 96
    word |= int(bool(start)) << 106
    word |= int(bool(end)) << 107
    word |= (valid_bits & 0x7) << 108
    word |= (reserved & 1) << 111
    return word


def decode_beat(word):
    rows, intensity, width, valid = [], [], [], []
    for k in range(3):
        candidate = (word >> (32 * k)) & 0xFFFFFFFF
        row = candidate & 0xFFFF
        rows.append(row)
        intensity.append((candidate >> 16) & 0x3FF)
        width.append((candidate >> 26) & 0x3F)
        valid.append(bool((word >> (108 + k)) & 1) and row != NO_RETURN)
    return Beat(
        index=(word >> 96) & 0x3FF,
        start=bool((word >> 106) & 1),
        end=bool((word >> 107) & 1),
        column=Column(rows, intensity, width, valid),
    )


# Scoring

def band_center(cfg, c):
    return cfg.b0 + ((cfg.b1 * c) >> 8) + ((cfg.b2 * c * c) >> 18)


def band_term(cfg, c, row):
    excess = max(0, abs(row - band_center(cfg, c)) - cfg.h)
    return sat8(excess >> 4)


def neighbor_term(columns, c, row, radius):
    total = 0
    for j in range(c - radius, c + radius + 1):
        if j == c:
            continue
        error = 255
        if 0 <= j < len(columns):
            other = columns[j]
            distances = [abs(row - other.rows[m]) for m in range(3) if other.valid[m]]
            if distances:
                error = sat8(min(distances) >> 4)
        total += error
    return sat8(total >> 2)


def temporal_term(history, hist_on, c, row):
    if not hist_on or history[c] == NO_RETURN:
        return 0
    return sat8(abs(row - history[c]) >> 4)


def local_slope(history, hist_on, c):
    if not hist_on or c < 1 or c > COLUMNS - 2:
        return None
    before = history[c - 1]
    after = history[c + 1]
    if before == NO_RETURN or after == NO_RETURN:
        return None
    return after - before


def brighter(column, m, k):
    return column.intensity[m] > column.intensity[k] or (column.intensity[m] == column.intensity[k] and m < k)


def mirror_term(cfg, column, k, slope):
    if slope is None:
        return 0
    offset = (cfg.gain * slope) >> 6
    for m in range(3):
        if m == k or not column.valid[m] or not brighter(column, m, k):
            continue
        if abs(column.rows[k] - (column.rows[m] + offset)) <= cfg.tol:
            return 255
    return 0


def candidate_terms(cfg, columns, c, k, history, hist_on, radius):
    column = columns[c]
    row = column.rows[k]
    return {
        "band": band_term(cfg, c, row),
        "nbr": neighbor_term(columns, c, row, radius),
        "temp": temporal_term(history, hist_on, c, row),
        "mirror": mirror_term(cfg, column, k, local_slope(history, hist_on, c)),
        "int": (1023 - column.intensity[k]) >> 2,
        "width": column.width[k] << 2,
    }


def node_costs(cfg, columns, c, history, hist_on, radius, stats=None):
    nodes = []
    for k in range(3):
        if not columns[c].valid[k]:
            nodes.append(INVALID_NODE)
            continue
        terms = candidate_terms(cfg, columns, c, k, history, hist_on, radius)
        if stats is not None and terms["mirror"]:
            stats["mirror_fired"] += 1
        nodes.append(sum(cfg.weights[name] * value for name, value in terms.items()))
    nodes.append(cfg.nr_cost)
    return nodes


def transition_costs(cfg, previous, current):
    trans = [[0] * 4 for _ in range(4)]
    for p in range(4):
        for s in range(4):
            if p < 3 and s < 3:
                trans[p][s] = cfg.weights["jump"] * sat8(abs(current.rows[s] - previous.rows[p]) >> 4)
            elif p == 3 and s == 3:
                trans[p][s] = 0
            else:
                trans[p][s] = cfg.gap_cost
    return trans


# Trellis and traceback

def least_state(metrics):
    best = 0
    for s in range(1, len(metrics)):
        if less_than(metrics[s], metrics[best]):
            best = s
    return best


def run_trellis(nodes, transitions):
    """Return the survivor words and the final state.

    nodes[c] holds the four node costs of column c, transitions[c] the 4x4 costs into column c (unused at c = 0).
    """
    metrics = [n & METRIC_MASK for n in nodes[0]]
    survivors = [[0, 0, 0, 0]]
    for c in range(1, len(nodes)):
        new_metrics = []
        pointers = []
        for s in range(4):
            costs = [(metrics[p] + transitions[c][p][s] + nodes[c][s]) & METRIC_MASK for p in range(4)]
            p = least_state(costs)
            new_metrics.append(costs[p])
            pointers.append(p)
        metrics = new_metrics
        survivors.append(pointers)
    return survivors, least_state(metrics), metrics


def survivor_word(pointers):
    return sum(p << (2 * s) for s, p in enumerate(pointers))


def traceback(survivors, final_state):
    states = [0] * len(survivors)
    state = final_state
    for c in range(len(survivors) - 1, -1, -1):
        states[c] = state
        state = survivors[c][state]
    return states


def point_word(row, column, state, sequence):
    word = row & 0xFFFF
    word |= (column & 0x3FF) << 16
    word |= (state & 3) << 26
    word |= int(column == COLUMNS - 1) << 28
    word |= int(column == 0) << 29
    word |= (sequence & 3) << 30
    return word


def score_profile(cfg, columns, history, hist_on, radius, stats=None):
    """Run one whole profile and return its states (per column) and the chosen rows."""
    nodes = [node_costs(cfg, columns, c, history, hist_on, radius, stats) for c in range(COLUMNS)]
    transitions = [None] + [transition_costs(cfg, columns[c - 1], columns[c]) for c in range(1, COLUMNS)]
    survivors, final_state, _ = run_trellis(nodes, transitions)
    states = traceback(survivors, final_state)
    for c, state in enumerate(states):
        if state < 3 and not columns[c].valid[state]:
            raise ModelError("column %d: the path runs through an invalid candidate" % c)
    rows = [NO_RETURN if states[c] == 3 else columns[c].rows[states[c]] for c in range(COLUMNS)]
    return states, rows


# Stimulus items

@dataclass
class Item:
    op: int
    payload: object = 0
    gap: int = 0
    arg: int = 0
    note: str = ""

    def word(self):
        payload = self.payload if self.payload is not None else 0
        return (payload & ((1 << 112) - 1)) | ((self.gap & 0xFFFF) << 112) | ((self.op & 0xFF) << 128) \
            | ((self.arg & 0xFFFFFF) << 136)


def beat(word, gap=0):
    return Item(OP_BEAT, word, gap)


def write(address, value, gap=0):
    return Item(OP_WRITE, value & 0xFFFFFFFF, gap, address)


def check(address, expected=None, gap=0):
    return Item(OP_CHECK, expected, gap, address)


def drain(gap=0):
    return Item(OP_DRAIN, 0, gap)


def core_reset(cycles=8, gap=0):
    return Item(OP_CORE_RESET, 0, gap, cycles)


def ctrl_reset(cycles=8, gap=0):
    return Item(OP_CTRL_RESET, 0, gap, cycles)


def point_ready_always(gap=0):
    return Item(OP_POINT_READY, 0, gap, 0)


def point_ready_random(seed, percent_low, gap=0):
    return Item(OP_POINT_READY, (seed & 0xFFFFFFFF) | ((percent_low & 0xFF) << 32), gap, 1)


def point_ready_burst(length, delay, gap=0):
    return Item(OP_POINT_READY, (length & 0xFFFF) | ((delay & 0xFFFF) << 16), gap, 2)


def end():
    return Item(OP_END)


# Block model

@dataclass
class ProfileRecord:
    sequence: int
    hist_on: bool
    filled_from: int
    states: list
    mirror_fired: int
    no_return_over_valid: int


@dataclass
class Result:
    items: list
    expected: list
    profiles: list = field(default_factory=list)


class IrrModel:
    """Block state at transaction level: one call per stimulus item, in stimulus order."""

    def __init__(self, radius=1, ablate=()):
        if not 1 <= radius <= 3:
            raise ValueError("NEIGHBOR_RADIUS must be 1 to 3")
        self.radius = radius
        self.ablate = tuple(ablate)
        self.expected = []
        self.profiles = []
        self.undrained = False
        self.framing_since_drain = False
        self.settling = set()
        self.idle_since_drain = 0
        self.beats_since_clear_taken = None
        self.control_reset()
        self.core_reset()

    # control domain

    def control_reset(self):
        self.staging = dict(STAGING_RESET)
        self.bank = dict(STAGING_RESET)
        self.ctrl = 0
        self.int_status = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.clear_pending = False
        self.clear_status_unknown = False
        self.unknown = {REG_CNT_STALL}

    @property
    def enabled(self):
        return bool(self.ctrl & CTRL_ENABLE)

    def register_write(self, address, value):
        address &= 0xFFC
        if address in STAGING_MASK:
            self.staging[address] = value & STAGING_MASK[address]
        elif address == REG_CTRL:
            self.ctrl = value & CTRL_MASK
            if value & CTRL_APPLY:
                self.bank = dict(self.staging)
            if value & CTRL_CLEAR:
                self.clear_pending = True
            self.check_boundary()
        elif address == REG_INT_STATUS:
            self.int_status &= ~value & 3
            for bit, key in ((INT_PROFILE, "int_profile"), (INT_FRAMING, "int_framing")):
                if value & bit and not self.event_in_flight(key):
                    self.unknown.discard(key)
        elif address in COUNTERS:
            self.counters[address] = value & 0xFFFFFFFF
            if not self.event_in_flight(address):
                self.unknown.discard(address)

    def event_in_flight(self, key):
        if key in (REG_CNT_PROFILES, REG_CNT_NORETURN, "int_profile"):
            return self.undrained or "points" in self.settling
        if key in (REG_CNT_FRAMING, "int_framing"):
            return self.framing_since_drain or "framing" in self.settling
        return True

    def register_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            recent = self.beats_since_clear_taken is not None and self.beats_since_clear_taken < SETTLE_BEATS
            if recent or self.clear_status_unknown:
                raise ModelError("STATUS read while the history clear request is not known")
            return int(self.clear_pending) << 1
        if address == REG_INT_STATUS:
            for bit, key in ((INT_PROFILE, "int_profile"), (INT_FRAMING, "int_framing")):
                if key in self.unknown or self.event_in_flight(key):
                    raise ModelError("INT_STATUS bit %d is not known at this point" % bit)
            return self.int_status
        if address in STAGING_MASK:
            return self.staging[address]
        if address in COUNTERS:
            if address in self.unknown or self.event_in_flight(address):
                raise ModelError("counter 0x%03X is not known at this point" % address)
            return self.counters[address]
        return 0

    def count(self, address, amount):
        self.counters[address] = (self.counters[address] + amount) & 0xFFFFFFFF

    # core domain

    def core_reset(self):
        self.state = "searching"
        self.column_count = 0
        self.columns = []
        self.profile_count = 0
        self.history = [[NO_RETURN] * COLUMNS, [NO_RETURN] * COLUMNS]
        self.written = [False, False]
        self.shadow = None
        self.hist_on = False

    def check_boundary(self):
        at_boundary = self.state == "searching" or (self.state == "running" and self.column_count == 0)
        if at_boundary and not self.enabled:
            self.state = "searching"

    def start_profile(self):
        self.shadow = Config.from_bank(self.bank).without(self.ablate)
        self.clear_status_unknown = False
        if self.clear_pending:
            self.clear_pending = False
            self.written = [False, False]
            self.beats_since_clear_taken = -1
        self.hist_on = self.written[self.profile_count % 2]
        self.columns = []
        self.column_count = 0
        self.state = "running"

    def take_column(self, column):
        self.columns.append(column)
        self.column_count += 1
        if self.column_count == COLUMNS:
            self.finish_profile(filled_from=COLUMNS)

    def finish_profile(self, filled_from):
        number = self.profile_count
        buffer = number % 2
        stats = {"mirror_fired": 0}
        states, rows = score_profile(self.shadow, self.columns, self.history[buffer], self.hist_on, self.radius, stats)
        sequence = number & 3
        for c in range(COLUMNS - 1, -1, -1):
            self.expected.append((KIND_POINT, point_word(rows[c], c, states[c], sequence)))
        self.history[buffer] = rows
        self.written[buffer] = True
        passed_over = sum(1 for c in range(COLUMNS) if states[c] == 3 and any(self.columns[c].valid))
        self.profiles.append(ProfileRecord(sequence, self.hist_on, filled_from, states, stats["mirror_fired"],
                                           passed_over))

        self.count(REG_CNT_PROFILES, 1)
        self.count(REG_CNT_NORETURN, states.count(3))
        self.int_status |= INT_PROFILE
        self.undrained = True

        self.profile_count += 1
        self.columns = []
        self.column_count = 0
        self.state = "running"
        self.check_boundary()

    def framing_error(self):
        self.int_status |= INT_FRAMING
        self.count(REG_CNT_FRAMING, 1)
        self.framing_since_drain = True

    def accept_beat(self, word):
        incoming = decode_beat(word)
        is_start = incoming.start and incoming.index == 0
        if is_start and incoming.end:
            raise ModelError("a beat with the start marker, column 0 and the end marker is left open")
        self.check_boundary()
        if self.state == "searching":
            if not self.enabled:
                raise ModelError("beat offered while the block is disabled at a profile boundary")
            if is_start:
                self.start_profile()
                self.take_column(incoming.column)
            return

        n = self.column_count
        matches = incoming.index == n and incoming.start == (n == 0) and incoming.end == (n == COLUMNS - 1)
        if matches:
            if n == 0:
                self.start_profile()
            self.take_column(incoming.column)
            return

        self.framing_error()
        if n == 0:
            self.state = "searching"
            return
        while len(self.columns) < COLUMNS:
            self.columns.append(empty_column())
        self.finish_profile(filled_from=n)
        self.state = "searching"
        if is_start:
            if not self.enabled:
                raise ModelError("held start beat while the block is disabled")
            self.start_profile()
            self.take_column(incoming.column)

    # stimulus

    def step(self, item):
        self.idle_since_drain += item.gap
        if self.idle_since_drain >= SETTLE_CYCLES:
            self.settling.clear()

        if item.op == OP_BEAT:
            self.accept_beat(item.payload)
            if self.beats_since_clear_taken is not None:
                self.beats_since_clear_taken += 1
        elif item.op == OP_WRITE:
            self.register_write(item.arg & 0xFFF, item.payload & 0xFFFFFFFF)
        elif item.op == OP_DRAIN:
            if self.undrained:
                self.settling.add("points")
            if self.framing_since_drain:
                self.settling.add("framing")
            self.undrained = False
            self.framing_since_drain = False
            self.idle_since_drain = 0
        elif item.op == OP_CORE_RESET:
            if item.arg < 8:
                raise ModelError("core reset shorter than 8 cycles")
            if self.event_in_flight(REG_CNT_PROFILES):
                self.unknown |= {REG_CNT_PROFILES, REG_CNT_NORETURN, "int_profile"}
            if self.clear_pending:
                self.clear_status_unknown = True
            self.core_reset()
            self.check_boundary()
            self.expected.append((KIND_RESET, 0))
        elif item.op == OP_CTRL_RESET:
            if item.arg < 8:
                raise ModelError("control reset shorter than 8 cycles")
            pending = set()
            if self.event_in_flight(REG_CNT_PROFILES):
                pending |= {REG_CNT_PROFILES, REG_CNT_NORETURN, "int_profile"}
            if self.event_in_flight(REG_CNT_FRAMING):
                pending |= {REG_CNT_FRAMING, "int_framing"}
            if self.clear_pending:
                raise ModelError("control reset with a history clear pending is left open")
            self.control_reset()
            self.unknown |= pending
            self.check_boundary()
        elif item.op == OP_CHECK:
            value = self.register_read(item.arg & 0xFFF)
            if item.payload is None:
                item = replace(item, payload=value)
            elif item.payload != value:
                raise ModelError("CHECK 0x%03X: stimulus expects 0x%08X, model gives 0x%08X"
                                 % (item.arg, item.payload, value))
        elif item.op in (OP_POINT_READY, OP_END):
            pass
        else:
            raise ModelError("unknown op 0x%02X" % item.op)
        return item

    def run(self, items):
        resolved = [self.step(item) for item in items]
        if not resolved or resolved[-1].op != OP_END:
            raise ModelError("stimulus must close with END")
        self.expected.append((KIND_END, 0))
        return Result(resolved, list(self.expected), list(self.profiles))


def expected_word(kind, point):
    return ((kind & 0xFF) << 32) | (point & 0xFFFFFFFF)
