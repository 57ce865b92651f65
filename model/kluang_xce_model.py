"""Reference model of Kluang-XCE: lane words in, bins, counts and lane checker state out."""

AGGRESSORS = 7
LANES = 8
BANKS = 2 * AGGRESSORS
BINS = 128

COUNT_BITS = 21
SUM_BITS = 29
SQUARE_BITS = 35
EDGE_LIMIT_MAX = (1 << COUNT_BITS) - 1

# register word addresses
ID = 0x0000
PARAMS = 0x0001
CTRL = 0x0002
STATUS = 0x0003
EDGE_LIMIT = 0x0004
EDGE_COUNT = 0x0005
DROP_COUNT = 0x0006
LOCK = 0x0007
VICTIM = 0x0008
PRBS = 0x0009
SLOT_BASE = 0x0010
ERRORS_BASE = 0x0020
BIN_BASE = 0x8000
ID_VALUE = 0x4B584345
LAYOUT_REVISION = 3
PARAMS_VALUE = LAYOUT_REVISION << 8 | AGGRESSORS

# STATUS bits
CLEARING = 1 << 0
RUNNING = 1 << 1
DONE = 1 << 2
LIMIT = 1 << 3
STOPPED = 1 << 4
ABORTED = 1 << 5
READ_REFUSED = 1 << 6
CONFIG_READY = 1 << 7
FE_RESET_SEEN = 1 << 8
PROC_RESET_SEEN = 1 << 9

# PRBS code to the exponents of its polynomial, constant term left out
PRBS_TAPS = {
    0: (7, 6),
    1: (9, 5),
    2: (11, 9),
    3: (13, 12, 2, 1),
    4: (15, 14),
    5: (20, 3),
    6: (23, 18),
    7: (31, 28),
}


def set_aggressors(count):
    """Sizes the model for a build of the block with another AGGRESSORS."""
    global AGGRESSORS, BANKS, PARAMS_VALUE
    assert 4 <= count <= 7
    AGGRESSORS = count
    BANKS = 2 * count
    PARAMS_VALUE = LAYOUT_REVISION << 8 | AGGRESSORS


def bin_address(bank, bin_index, half):
    return BIN_BASE + bank * 256 + bin_index * 2 + half


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    """Host configuration as held by the VICTIM, PRBS, SLOT_k and EDGE_LIMIT registers."""

    def __init__(self, victim=0, prbs=None, slots=None, edge_limit=EDGE_LIMIT_MAX):
        self.victim = victim
        self.prbs = list(prbs) if prbs is not None else [0] * LANES
        if slots is None:
            slots = [(k + 1, 0) for k in range(AGGRESSORS)]
        self.slots = [tuple(slot) for slot in slots]
        self.edge_limit = edge_limit
        assert 0 <= victim < LANES
        assert len(self.prbs) == LANES and all(0 <= code < 8 for code in self.prbs)
        assert len(self.slots) == AGGRESSORS
        for lane, skew in self.slots:
            assert 0 <= lane < LANES and -32 <= skew <= 31
        assert 0 <= edge_limit <= EDGE_LIMIT_MAX

    def prbs_register(self):
        return sum(code << (3 * lane) for lane, code in enumerate(self.prbs))

    def slot_register(self, k):
        lane, skew = self.slots[k]
        return lane | ((skew & 0x3F) << 8)

    def registers(self):
        values = {VICTIM: self.victim, PRBS: self.prbs_register(), EDGE_LIMIT: self.edge_limit}
        for k in range(AGGRESSORS):
            values[SLOT_BASE + k] = self.slot_register(k)
        return values

    def with_limit(self, edge_limit):
        return Config(self.victim, self.prbs, self.slots, edge_limit)


class Word:
    """One fe_clk cycle of the lane bus."""

    __slots__ = ("data", "edge", "tie", "amp", "phase", "valid")

    def __init__(self, data=None, edge=None, tie=None, amp=None, phase=None, valid=0):
        self.data = list(data) if data is not None else [0] * LANES
        self.edge = list(edge) if edge is not None else [0] * LANES
        self.tie = list(tie) if tie is not None else [0] * LANES
        self.amp = list(amp) if amp is not None else [0] * LANES
        self.phase = list(phase) if phase is not None else [0] * LANES
        self.valid = valid

    def copy(self):
        return Word(self.data, self.edge, self.tie, self.amp, self.phase, self.valid)

    def is_valid(self, lane):
        return (self.valid >> lane) & 1 == 1

    def pack(self):
        """Bus image {valid, phase, amp, tie, edge, data}, 480 bits."""
        value = self.valid & 0xFF
        for lane in reversed(range(LANES)):
            value = (value << 6) | (self.phase[lane] & 0x3F)
        for lane in reversed(range(LANES)):
            value = (value << 8) | (self.amp[lane] & 0xFF)
        for lane in reversed(range(LANES)):
            value = (value << 8) | (self.tie[lane] & 0xFF)
        for lane in reversed(range(LANES)):
            value = (value << 5) | (self.edge[lane] & 0x1F)
        for lane in reversed(range(LANES)):
            value = (value << 32) | (self.data[lane] & 0xFFFFFFFF)
        return value

    @staticmethod
    def unpack(value):
        word = Word()
        for lane in range(LANES):
            word.data[lane] = (value >> (32 * lane)) & 0xFFFFFFFF
        value >>= 256
        for lane in range(LANES):
            word.edge[lane] = (value >> (5 * lane)) & 0x1F
        value >>= 40
        for lane in range(LANES):
            word.tie[lane] = to_signed(value >> (8 * lane), 8)
        value >>= 64
        for lane in range(LANES):
            word.amp[lane] = to_signed(value >> (8 * lane), 8)
        value >>= 64
        for lane in range(LANES):
            word.phase[lane] = (value >> (6 * lane)) & 0x3F
        word.valid = (value >> 48) & 0xFF
        return word


class Edge:
    """A victim edge as it leaves fe: victim TIE and amplitude, a bin or None per slot."""

    __slots__ = ("word", "tie", "amp", "bins")

    def __init__(self, word, tie, amp, bins):
        self.word = word
        self.tie = tie
        self.amp = amp
        self.bins = bins


def stream_bit(words, lane, ui):
    return (words[ui >> 5].data[lane] >> (ui & 31)) & 1


def form_edges(config, words):
    """Victim edges of a stream, in order; lanes are taken as invalid outside the stream."""
    edges = []
    victim = config.victim
    count = len(words)
    for n, word in enumerate(words):
        if not word.is_valid(victim):
            continue
        position = word.edge[victim]
        bins = []
        for lane, skew in config.slots:
            history = (n - 2, n - 1, n, n + 1)
            if not all(0 <= m < count and words[m].is_valid(lane) for m in history):
                bins.append(None)
                continue
            ui = 32 * n + position + skew
            transitions = 0
            for j in range(4):
                older = stream_bit(words, lane, ui - j - 1)
                newer = stream_bit(words, lane, ui - j)
                transitions |= (older ^ newer) << j
            phase = ((word.phase[lane] - word.phase[victim]) % 64) >> 3
            bins.append(8 * transitions + phase)
        edges.append(Edge(n, word.tie[victim], word.amp[victim], bins))
    return edges


class Banks:
    """Bank A and bank B of every slot, 128 bins each, as fields."""

    def __init__(self):
        self.count = [[0] * BINS for _ in range(AGGRESSORS)]
        self.tie_sum = [[0] * BINS for _ in range(AGGRESSORS)]
        self.amp_sum = [[0] * BINS for _ in range(AGGRESSORS)]
        self.square_sum = [[0] * BINS for _ in range(AGGRESSORS)]

    def add(self, edge):
        for slot, bin_index in enumerate(edge.bins):
            if bin_index is None:
                continue
            self.count[slot][bin_index] += 1
            self.tie_sum[slot][bin_index] += edge.tie
            self.amp_sum[slot][bin_index] += edge.amp
            self.square_sum[slot][bin_index] += edge.tie * edge.tie

    def word(self, bank, bin_index):
        """The 64-bit bin word of a bank as the register port returns it."""
        if bank >= BANKS:
            return 0
        slot = bank // 2
        if bank % 2 == 0:
            count = self.count[slot][bin_index]
            tie = self.tie_sum[slot][bin_index]
            assert 0 <= count < (1 << COUNT_BITS)
            assert -(1 << (SUM_BITS - 1)) <= tie < (1 << (SUM_BITS - 1))
            return count | ((tie & ((1 << SUM_BITS) - 1)) << COUNT_BITS)
        amp = self.amp_sum[slot][bin_index]
        square = self.square_sum[slot][bin_index]
        assert -(1 << (SUM_BITS - 1)) <= amp < (1 << (SUM_BITS - 1))
        assert 0 <= square < (1 << SQUARE_BITS)
        return (amp & ((1 << SUM_BITS) - 1)) | (square << SUM_BITS)

    def touched(self):
        """(bank, bin) of every bin that any edge reached, bank A and B alike."""
        places = []
        for slot in range(AGGRESSORS):
            for bin_index in range(BINS):
                if self.count[slot][bin_index]:
                    places.append((2 * slot, bin_index))
                    places.append((2 * slot + 1, bin_index))
        return places


def decode_bin(bank, value):
    """Fields of a bin word, for messages and checks."""
    if bank % 2 == 0:
        return {"count": value & ((1 << COUNT_BITS) - 1),
                "tie_sum": to_signed(value >> COUNT_BITS, SUM_BITS),
                "spare": value >> (COUNT_BITS + SUM_BITS)}
    return {"amp_sum": to_signed(value, SUM_BITS), "square_sum": value >> SUM_BITS}


class Acquisition:
    """One acquisition after an accepted arm: accumulates edges up to the copied edge limit."""

    def __init__(self, edge_limit):
        self.edge_limit = edge_limit
        self.banks = Banks()
        self.edge_count = 0
        self.drop_count = 0
        self.status = 0
        if edge_limit == 0:
            self.status = DONE | LIMIT

    @property
    def running(self):
        return not self.status & DONE

    def accumulate(self, edges):
        for edge in edges:
            if not self.running:
                return
            self.banks.add(edge)
            self.edge_count += 1
            if self.edge_count == self.edge_limit:
                self.status = DONE | LIMIT

    def stop(self):
        if self.running:
            self.status = DONE | STOPPED


class LaneChecker:
    """Self-synchronizing PRBS checker of one lane, one call per fe_clk word."""

    def __init__(self, code=0):
        self.load(code)
        self.previous = None
        self.lock = False
        self.clean_run = 0
        self.transition_in_run = False
        self.dirty_run = 0
        self.quiet_run = 0

    def load(self, code):
        """A configuration load: new pattern, ERRORS cleared."""
        self.taps = PRBS_TAPS[code]
        self.errors = 0

    def mismatches(self, previous, current):
        bits = previous | (current << 32)
        count = 0
        for position in range(32, 64):
            predicted = 0
            for tap in self.taps:
                predicted ^= (bits >> (position - tap)) & 1
            count += predicted != ((bits >> position) & 1)
        return count

    def step(self, valid, data):
        checked = valid and self.previous is not None
        errors = self.mismatches(self.previous, data) if checked else 0
        self.previous = data if valid else None
        self.errors = min(0xFFFF, self.errors + errors)
        clean = checked and errors == 0
        transition = valid and data not in (0, 0xFFFFFFFF)

        if clean:
            self.clean_run += 1
            self.transition_in_run = self.transition_in_run or transition
            self.dirty_run = 0
        else:
            self.clean_run = 0
            self.transition_in_run = False
            self.dirty_run += 1
        self.quiet_run = 0 if transition else self.quiet_run + 1

        if self.lock and (self.dirty_run >= 4 or self.quiet_run >= 64):
            self.lock = False
        elif not self.lock and self.clean_run >= 64 and self.transition_in_run:
            self.lock = True
        return errors


def check_lanes(checkers, words):
    """Runs every lane's checker over a stream; returns the lock mask after each word."""
    locks = []
    for word in words:
        mask = 0
        for lane, checker in enumerate(checkers):
            checker.step(word.is_valid(lane), word.data[lane])
            mask |= checker.lock << lane
        locks.append(mask)
    return locks


class Prbs:
    """Bit source that obeys b(x) = xor of b(x - t) over the pattern's exponents."""

    def __init__(self, code, seed):
        self.taps = PRBS_TAPS[code]
        self.length = max(self.taps)
        seed &= (1 << self.length) - 1
        self.history = [(seed >> i) & 1 for i in range(self.length)] if seed else [1] * self.length

    def bit(self):
        value = 0
        for tap in self.taps:
            value ^= self.history[-tap]
        self.history.append(value)
        del self.history[0]
        return value

    def word(self):
        value = 0
        for position in range(32):
            value |= self.bit() << position
        return value
