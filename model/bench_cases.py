#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected values to tests/cases/bench from fixed seeds."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kluang_xce_model as xce  # noqa: E402

CASE_WORDS = 20
CASE_TAG = 0xCA5E0000

# check entry kinds
KIND_BIN_LIMIT = 0x10
KIND_ERRORS = 0x40
KIND_LOCK = 0x41

NO_INDEX = 0xFFFFFFFF

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def configuration(slots=None, **fields):
    """A model configuration; slots past the model's AGGRESSORS are left out."""
    return xce.Config(slots=slots[:xce.AGGRESSORS] if slots is not None else None, **fields)


def clip8(value):
    return max(-128, min(127, int(round(value))))


class Traffic:
    """Builds a lane stream for one configuration, word by word."""

    def __init__(self, config, rng):
        self.config = config
        self.rng = rng
        self.sources = [xce.Prbs(config.prbs[lane], rng.getrandbits(31) | 1) for lane in range(xce.LANES)]
        self.phase = [rng.randrange(64) for _ in range(xce.LANES)]
        self.coupling = [rng.choice((-9, -5, 3, 6, 11)) for _ in range(xce.AGGRESSORS)]
        self.words = []

    @property
    def victim(self):
        return self.config.victim

    def victim_edges(self):
        return sum(word.is_valid(self.victim) for word in self.words)

    def drift(self):
        for lane in range(xce.LANES):
            if self.rng.random() < 0.15:
                self.phase[lane] = (self.phase[lane] + self.rng.choice((-1, 1))) % 64

    def marked_edge(self, data):
        """An edge position where the victim data has a transition, if it has one."""
        previous = self.words[-1].data[self.victim] >> 31 if self.words else data & 1
        bits = [previous] + [(data >> b) & 1 for b in range(32)]
        choices = [e for e in range(32) if bits[e] != bits[e + 1]]
        return self.rng.choice(choices) if choices else self.rng.randrange(32)

    def word(self, valid, constant=None, edge=None, drift=True):
        constant = constant or {}
        if drift:
            self.drift()
        word = xce.Word(valid=valid)
        for lane in range(xce.LANES):
            word.data[lane] = constant[lane] if lane in constant else self.sources[lane].word()
            word.phase[lane] = self.phase[lane]
            word.edge[lane] = self.rng.randrange(32)
            word.tie[lane] = clip8(self.rng.gauss(0, 14))
            word.amp[lane] = clip8(self.rng.gauss(0, 60))
        word.edge[self.victim] = edge if edge is not None else self.marked_edge(word.data[self.victim])
        self.words.append(word)
        return word

    def quiet(self, count):
        """Aggressor history only, no victim edge."""
        for _ in range(count):
            self.word(0xFF & ~(1 << self.victim))

    def prbs(self, edges, victim_rate=1.0, gaps=None):
        """PRBS on every lane; gaps maps a word offset to the lanes held invalid there."""
        gaps = gaps or {}
        made = 0
        offset = 0
        while made < edges:
            valid = 0xFF & ~gaps.get(offset, 0)
            if self.rng.random() >= victim_rate:
                valid &= ~(1 << self.victim)
            if valid >> self.victim & 1:
                made += 1
            self.word(valid)
            offset += 1

    def hold(self, edges, positions, lanes=None, gaps=None):
        """Constant aggressor words and frozen phases, victim edges at the given positions in turn."""
        gaps = gaps or {}
        lanes = lanes if lanes is not None else sorted({lane for lane, _ in self.config.slots})
        constant = {}
        for lane in lanes:
            value = self.rng.getrandbits(32)
            while value in (0, 0xFFFFFFFF):
                value = self.rng.getrandbits(32)
            constant[lane] = value
        for index in range(edges):
            self.word(0xFF & ~gaps.get(index, 0), constant, positions[index % len(positions)], drift=False)

    def shape(self, tie=None, amp=None):
        """Victim TIE and amplitude: random jitter plus crosstalk from aligned aggressor transitions."""
        words = self.words
        for n, word in enumerate(words):
            if not word.is_valid(self.victim):
                continue
            if tie is not None:
                word.tie[self.victim] = tie
                word.amp[self.victim] = amp
                continue
            position = word.edge[self.victim]
            ui = 32 * n + position
            victim_step = 0
            if ui >= 1:
                victim_step = xce.stream_bit(words, self.victim, ui) - xce.stream_bit(words, self.victim, ui - 1)
            push = 0.0
            for k, (lane, skew) in enumerate(self.config.slots):
                aggressor = ui + skew
                if 1 <= aggressor < 32 * len(words):
                    step = xce.stream_bit(words, lane, aggressor) - xce.stream_bit(words, lane, aggressor - 1)
                    push += self.coupling[k] * step
            roll = self.rng.random()
            if roll < 0.004:
                word.tie[self.victim] = -128
            elif roll < 0.008:
                word.tie[self.victim] = 127
            else:
                word.tie[self.victim] = clip8(self.rng.gauss(0, 11) + push)
            if victim_step:
                word.amp[self.victim] = clip8(victim_step * (84 + self.rng.gauss(0, 9)) + push / 2)
            else:
                word.amp[self.victim] = clip8(self.rng.gauss(0, 6))


def same_bin_runs(edges):
    """Lengths of runs of consecutive edges that hit the same bin in every slot."""
    runs = []
    length = 0
    previous = None
    for edge in edges:
        if previous is not None and None not in edge.bins and edge.bins == previous:
            length += 1
        else:
            if length:
                runs.append(length)
            length = 1
        previous = edge.bins
    runs.append(length)
    return runs


class RunFiles:
    """Stimulus, case records and check lists of one bench run."""

    def __init__(self, name):
        self.name = name
        self.stimulus = []
        self.cases = []
        self.checks = []
        self.names = []

    def add_stream(self, words):
        start = len(self.stimulus)
        self.stimulus.extend(words)
        return start, len(words)

    def add_case(self, name, config, stream, checks=(), edges=0, aux=(0, 0, 0, 0)):
        start, length = stream
        record = [CASE_TAG | len(self.cases), config.victim, config.prbs_register()]
        record += [config.slot_register(k) for k in range(xce.AGGRESSORS)]
        record += [config.edge_limit, start, length, len(self.checks), len(checks), edges]
        record += list(aux) + [0] * (4 - len(aux))
        record += [0] * (CASE_WORDS - len(record))
        assert len(record) == CASE_WORDS
        self.cases.append(record)
        self.checks.extend(checks)
        self.names.append(name)
        return len(self.cases) - 1

    def write(self, folder, corrupt=False):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, self.name + ".stim"), "w") as stream:
            for word in self.stimulus:
                stream.write("%0120x\n" % word.pack())
        with open(os.path.join(folder, self.name + ".case"), "w") as stream:
            for record in self.cases:
                for value in record:
                    stream.write("%08x\n" % (value & 0xFFFFFFFF))
        with open(os.path.join(folder, self.name + ".check"), "w") as stream:
            for number, (kind, index, value) in enumerate(self.checks):
                if corrupt and number == len(self.checks) // 2:
                    value ^= 1 << 21
                stream.write("%02x%02x0000%016x\n" % (kind, index, value & (2**64 - 1)))


def exact_checks(banks, zero_places=(), bank_set=None, zero_sample=32):
    """Every bin that the model touched, plus a fixed sample of bins that must read zero."""
    places = banks.touched()
    seen = set(places)
    zeros = sorted(place for place in set(zero_places) if place not in seen)
    if len(zeros) > zero_sample:
        zeros = sorted(random.Random(len(zeros)).sample(zeros, zero_sample))
    places += zeros
    if bank_set is not None:
        places = [place for place in places if place[0] in bank_set]
    return [(bank, bin_index, banks.word(bank, bin_index)) for bank, bin_index in places]


def full_checks(banks):
    return [(bank, bin_index, banks.word(bank, bin_index))
            for bank in range(xce.BANKS) for bin_index in range(xce.BINS)]


def acquire(config, *segments):
    """Accumulates the edges of each segment, formed with its own configuration."""
    acquisition = xce.Acquisition(config.edge_limit)
    for segment_config, words in segments:
        acquisition.accumulate(xce.form_edges(segment_config, words))
    return acquisition


def stream(config, seed, build, tie=None, amp=None):
    traffic = Traffic(config, random.Random(seed))
    traffic.quiet(3)
    build(traffic)
    traffic.quiet(2)
    traffic.shape(tie, amp)
    return traffic


def random_prbs(rng):
    return [rng.randrange(8) for _ in range(xce.LANES)]


# workload

def build_workload():
    run = RunFiles("workload")
    config = configuration(victim=2, prbs=list(range(8)),
                           slots=[(0, 3), (1, -5), (3, 0), (4, 12), (5, -20), (6, 31), (7, -7)], edge_limit=10000)
    rng = random.Random(1001)

    def build(traffic):
        kinds = ("same", "pair", "same", "triple", "same", "quad")
        turn = 0
        while traffic.victim_edges() < config.edge_limit:
            left = config.edge_limit - traffic.victim_edges()
            traffic.prbs(min(left, rng.randrange(140, 380)))
            left = config.edge_limit - traffic.victim_edges()
            if not left:
                break
            kind = kinds[turn % len(kinds)]
            turn += 1
            if kind == "same":
                traffic.hold(min(left, rng.randrange(72, 150)), [rng.randrange(32)])
            else:
                count = {"pair": 2, "triple": 3, "quad": 4}[kind]
                traffic.hold(min(left, rng.randrange(48, 96)), rng.sample(range(32), count))

    traffic = stream(config, 1000, build)
    assert traffic.victim_edges() == config.edge_limit
    edges = xce.form_edges(config, traffic.words)
    runs = same_bin_runs(edges)
    assert sum(length >= 64 for length in runs) >= 10, runs
    assert all(None not in edge.bins for edge in edges)
    result = acquire(config, (config, traffic.words))
    assert result.status == xce.DONE | xce.LIMIT and result.edge_count == config.edge_limit
    run.add_case("workload", config, run.add_stream(traffic.words), full_checks(result.banks),
                 edges=config.edge_limit)
    return run


# each reset alone in mid-traffic

def build_resets():
    run = RunFiles("resets")
    rng = random.Random(2002)
    first = configuration(victim=5, prbs=random_prbs(rng),
                          slots=[(6, -2), (7, 9), (0, 0), (1, -31), (2, 20), (4, -9), (3, 14)])
    default = configuration()

    def long_traffic(traffic):
        traffic.prbs(260)
        traffic.hold(80, [7])
        traffic.prbs(260)

    def short_traffic(traffic):
        traffic.prbs(16)
        traffic.hold(40, [3, 29])
        traffic.prbs(8)

    previous = []
    for name, seed, config_after in (("fe", 2100, first), ("proc", 2200, first), ("host", 2300, default)):
        interrupted = stream(first, seed, long_traffic)
        touched = acquire(first, (first, interrupted.words)).banks.touched()
        run.add_case(name + "_interrupted", first, run.add_stream(interrupted.words),
                     edges=interrupted.victim_edges())
        after = stream(config_after, seed + 1, short_traffic)
        result = acquire(config_after, (config_after, after.words))
        run.add_case(name + "_after", config_after, run.add_stream(after.words),
                     exact_checks(result.banks, touched), edges=after.victim_edges())
        previous = result.banks.touched()

    held = stream(default, 2400, lambda traffic: (traffic.prbs(12), traffic.hold(28, [17])))
    result = acquire(default, (default, held.words))
    run.add_case("arm_held", default, run.add_stream(held.words),
                 exact_checks(result.banks, previous), edges=held.victim_edges(), aux=(3,))
    return run


# minimum resets from a random start

def build_short_resets():
    run = RunFiles("short_resets")
    rng = random.Random(3003)
    configs = [
        configuration(victim=1, prbs=random_prbs(rng),
                      slots=[(0, 5), (2, -3), (3, 0), (4, 7), (6, -12), (7, 30), (5, -19)], edge_limit=12),
        configuration(victim=4, prbs=random_prbs(rng),
                      slots=[(5, 1), (7, -8), (1, 0), (0, -32), (3, 15), (2, 2), (6, 23)], edge_limit=12),
    ]
    streams = [stream(config, 3100 + i, lambda traffic: traffic.hold(12, [4 + 9 * i, 21 - 5 * i]))
               for i, config in enumerate(configs)]
    results = [acquire(config, (config, traffic.words)) for config, traffic in zip(configs, streams)]
    for i in range(2):
        other = results[1 - i].banks.touched()
        run.add_case("recovery_%d" % i, configs[i], run.add_stream(streams[i].words),
                     exact_checks(results[i].banks, other), edges=streams[i].victim_edges())
    burst_config = configs[0].with_limit(xce.EDGE_LIMIT_MAX)
    burst = stream(burst_config, 3200, lambda traffic: traffic.prbs(6))
    run.add_case("burst", burst_config, run.add_stream(burst.words), edges=burst.victim_edges())
    return run


# two acquisitions with different configurations

def build_reconfig():
    run = RunFiles("reconfig")
    rng = random.Random(4004)
    first = configuration(victim=3, prbs=random_prbs(rng),
                          slots=[(0, -32), (3, 0), (7, 31), (7, -1), (5, 17), (1, -13), (2, -11)], edge_limit=250)
    second = configuration(victim=6, prbs=random_prbs(rng),
                           slots=[(6, 0), (2, 31), (4, -32), (0, 5), (0, 5), (3, -16), (1, 9)], edge_limit=220)

    def first_traffic(traffic):
        traffic.prbs(60, victim_rate=0.8)
        traffic.hold(90, [11])
        traffic.hold(70, [2, 30, 17])
        traffic.prbs(30, victim_rate=0.8)

    def second_traffic(traffic):
        traffic.prbs(40, victim_rate=0.9)
        traffic.hold(70, [0, 31])
        traffic.prbs(20)
        traffic.hold(70, [16])
        traffic.prbs(20, victim_rate=0.5)

    streams = [stream(first, 4100, first_traffic), stream(second, 4200, second_traffic)]
    results = [acquire(first, (first, streams[0].words)), acquire(second, (second, streams[1].words))]
    run.add_case("first", first, run.add_stream(streams[0].words), exact_checks(results[0].banks),
                 edges=streams[0].victim_edges())
    run.add_case("second", second, run.add_stream(streams[1].words),
                 exact_checks(results[1].banks, results[0].banks.touched()), edges=streams[1].victim_edges())
    return run


# PRBS checkers

def prbs_words(config, rng, count, stuck=None, flips=None):
    """Every lane valid with its own pattern.

    stuck maps a word to the lanes that carry 0, 1, "noise" (random data) or None (invalid) there instead,
    and flips lists (word, lane, bit) errors.
    """
    sources = [xce.Prbs(config.prbs[lane], rng.getrandbits(31) | 1) for lane in range(xce.LANES)]
    stuck = stuck or {}
    words = []
    for index in range(count):
        word = xce.Word(valid=0xFF)
        for lane in range(xce.LANES):
            data = sources[lane].word()
            level = stuck.get(index, {}).get(lane, "prbs")
            if level is None:
                word.valid &= ~(1 << lane)
            elif level == "noise":
                data = rng.getrandbits(32)
            elif level != "prbs":
                data = 0xFFFFFFFF if level else 0
            word.data[lane] = data
            word.edge[lane] = rng.randrange(32)
            word.phase[lane] = rng.randrange(64)
            word.tie[lane] = clip8(rng.gauss(0, 14))
            word.amp[lane] = clip8(rng.gauss(0, 60))
        words.append(word)
    for index, lane, bit in flips or ():
        words[index].data[lane] ^= 1 << bit
    return words


def stable_lock(locks, index, margin=16):
    window = locks[max(0, index - margin):index + margin]
    assert len(set(window)) == 1, (index, window)
    return locks[index]


def build_prbs():
    run = RunFiles("prbs")
    rng = random.Random(5005)
    gap = [xce.Word() for _ in range(8)]

    for round_index in range(8):
        config = configuration(prbs=[(lane + round_index) % 8 for lane in range(xce.LANES)])
        tail = 160 if round_index in (0, 7) else 0
        words = prbs_words(config, rng, 100 + tail)
        checkers = [xce.LaneChecker(code) for code in config.prbs]
        locks = xce.check_lanes(checkers, words)
        sample = 90 + tail
        lock = stable_lock(locks, sample, 8)
        assert lock == 0xFF
        checks = [(KIND_LOCK, 0, lock)] + [(KIND_ERRORS, lane, checkers[lane].errors) for lane in range(8)]
        assert all(checker.errors == 0 for checker in checkers)
        read_at = 100 if tail else NO_INDEX
        if tail:
            assert len(set(locks[read_at - 16:])) == 1
        run.add_case("round_%d" % round_index, config, run.add_stream(words), checks,
                     aux=(sample, read_at, 0, lock))

    # error injection, stuck lanes after lock and stuck lanes from the start, one checker state throughout
    checkers = [xce.LaneChecker(code) for code in config.prbs]
    flips = []
    word_index = 100
    for lane in range(xce.LANES):
        for _ in range(lane + 1):
            flips.append((word_index, lane, rng.randrange(32)))
            word_index += 3
    flips += [(word_index, 6, 3), (word_index, 6, 19)]
    injected = prbs_words(config, rng, word_index + 60, flips=flips)
    locks = xce.check_lanes(checkers, injected)
    sample = len(injected) - 10
    lock = stable_lock(locks, sample, 8)
    assert lock == 0xFF and all(checker.errors > 0 for checker in checkers)
    checks = [(KIND_LOCK, 0, lock)] + [(KIND_ERRORS, lane, checkers[lane].errors) for lane in range(8)]
    run.add_case("injection", config, run.add_stream(injected), checks, aux=(sample, NO_INDEX, 0, lock))

    # every lane loses lock twice, to bad words and to words without transitions
    rotations = ({0: "noise", 1: 1, 2: 0, 3: None, 4: "noise", 5: 1, 6: 0, 7: None},
                 {0: 0, 1: None, 2: "noise", 3: 1, 4: 0, 5: None, 6: "noise", 7: 1})
    for turn, losses in enumerate(rotations):
        xce.check_lanes(checkers, gap)
        dropped = prbs_words(config, rng, 200, stuck={index: losses for index in range(100, 200)})
        locks = xce.check_lanes(checkers, dropped)
        assert locks[95] == 0xFF
        sample = 190
        lock = stable_lock(locks, sample, 8)
        assert lock == 0
        checks = [(KIND_LOCK, 0, lock)] + [(KIND_ERRORS, lane, checkers[lane].errors) for lane in range(8)]
        run.add_case("lock_lost_%d" % turn, config, run.add_stream(dropped), checks, aux=(sample, NO_INDEX, 0, lock))

    # lanes stuck from the start never lock, each lane in one of the two halves
    for name, levels in (("stuck_low_lanes", {0: 0, 1: 1, 2: 0, 3: 1}), ("stuck_high_lanes", {4: 1, 5: 0, 6: 1, 7: 0})):
        xce.check_lanes(checkers, gap)
        never = prbs_words(config, rng, 140, stuck={index: levels for index in range(140)})
        locks = xce.check_lanes(checkers, never)
        mask = sum(1 << lane for lane in levels)
        assert all(not lock_mask & mask for lock_mask in locks)
        sample = 130
        lock = stable_lock(locks, sample, 8)
        assert lock == 0xFF & ~mask
        checks = [(KIND_LOCK, 0, lock)] + [(KIND_ERRORS, lane, checkers[lane].errors) for lane in range(8)]
        run.add_case(name, config, run.add_stream(never), checks, aux=(sample, NO_INDEX, mask, lock))
    return run


# FIFO overflow and the slow front end

def build_overflow():
    run = RunFiles("overflow")
    rng = random.Random(6006)
    config = configuration(victim=7, prbs=random_prbs(rng),
                           slots=[(0, 0), (1, 1), (2, -1), (3, 8), (4, -8), (5, 31), (6, -3)])
    tie, amp = -77, 93

    def overflow_traffic(traffic):
        positions = [3, 9, 14, 22, 27, 30, 1, 17]
        traffic.hold(3000, positions)

    overflow = stream(config, 6100, overflow_traffic, tie, amp)
    result = acquire(config, (config, overflow.words))
    checks = [(KIND_BIN_LIMIT + bank, bin_index, result.banks.word(bank, bin_index))
              for bank, bin_index in result.banks.touched() if bank % 2 == 0]
    assert len(checks) <= xce.AGGRESSORS * 8
    run.add_case("overflow", config, run.add_stream(overflow.words), checks, edges=overflow.victim_edges(),
                 aux=(tie & 0xFF, amp & 0xFF))

    slow = configuration(victim=0, prbs=random_prbs(rng),
                         slots=[(1, -4), (2, 4), (3, -17), (4, 17), (0, 0), (7, 12), (6, 2)], edge_limit=300)

    def slow_traffic(traffic):
        traffic.prbs(40)
        traffic.hold(240, [5, 6])
        traffic.prbs(20)

    fe_slow = stream(slow, 6200, slow_traffic)
    result_slow = acquire(slow, (slow, fe_slow.words))
    run.add_case("fe_531", slow, run.add_stream(fe_slow.words),
                 exact_checks(result_slow.banks, result.banks.touched()), edges=fe_slow.victim_edges())

    idle = stream(slow, 6300, lambda traffic: traffic.prbs(400))
    run.add_case("idle", slow, run.add_stream(idle.words), edges=idle.victim_edges())
    return run


# scan episode

def build_scan():
    run = RunFiles("scan")
    rng = random.Random(7007)
    config = configuration(victim=6, prbs=random_prbs(rng),
                           slots=[(0, 2), (1, -2), (2, 0), (3, 6), (4, -6), (5, 13), (6, -24)], edge_limit=64)

    def traffic_of(positions):
        return lambda traffic: (traffic.prbs(40), traffic.hold(24, positions))

    before = stream(config, 7100, traffic_of([8]))
    after = stream(config, 7200, traffic_of([19, 2]))
    result_before = acquire(config, (config, before.words))
    result_after = acquire(config, (config, after.words))
    run.add_case("before", config, run.add_stream(before.words), exact_checks(result_before.banks),
                 edges=before.victim_edges())
    run.add_case("after", config, run.add_stream(after.words),
                 exact_checks(result_after.banks, result_before.banks.touched()), edges=after.victim_edges())
    return run


# requests that meet

def build_requests():
    run = RunFiles("requests")
    rng = random.Random(8008)
    config = configuration(victim=4, prbs=random_prbs(rng),
                           slots=[(4, 0), (0, -7), (1, 3), (2, 26), (3, -19), (5, 9), (6, -13)], edge_limit=80)
    changed = configuration(victim=1, prbs=random_prbs(rng),
                            slots=[(7, 4), (6, -4), (1, 0), (5, -25), (0, 25), (2, 0), (3, -28)],
                            edge_limit=xce.EDGE_LIMIT_MAX)

    base = stream(config, 8100, lambda traffic: (traffic.prbs(50), traffic.hold(30, [12, 13])))
    result_base = acquire(config, (config, base.words))
    base_places = result_base.banks.touched()
    run.add_case("base", config, run.add_stream(base.words), exact_checks(result_base.banks),
                 edges=base.victim_edges())

    first = stream(config, 8200, lambda traffic: traffic.prbs(40))
    second = stream(config, 8300, lambda traffic: (traffic.hold(20, [6]), traffic.prbs(20)))
    result = acquire(config, (config, first.words), (config, second.words))
    assert result.edge_count == 80 and result.status == xce.DONE | xce.LIMIT
    run.add_case("split_first", config, run.add_stream(first.words), edges=first.victim_edges())
    run.add_case("split_second", config, run.add_stream(second.words), exact_checks(result.banks, base_places),
                 edges=second.victim_edges())

    unlimited = config.with_limit(xce.EDGE_LIMIT_MAX)
    before_load = stream(unlimited, 8400, lambda traffic: traffic.prbs(30))
    after_load = stream(changed, 8500, lambda traffic: (traffic.prbs(20), traffic.hold(10, [0])))
    result = acquire(unlimited, (unlimited, before_load.words), (changed, after_load.words))
    run.add_case("load_before", unlimited, run.add_stream(before_load.words), edges=before_load.victim_edges())
    run.add_case("load_after", changed, run.add_stream(after_load.words), exact_checks(result.banks, base_places),
                 edges=after_load.victim_edges())

    gapped_config = config.with_limit(150)
    gaps = {}
    for start, length, lanes in ((12, 1, 0x01), (30, 3, 0x08), (55, 10, 0x09), (80, 2, 0x10), (101, 1, 0x10),
                                 (120, 4, 0x06), (140, 6, 0x20)):
        for offset in range(start, start + length):
            gaps[offset] = gaps.get(offset, 0) | lanes

    def gapped_traffic(traffic):
        traffic.prbs(40, victim_rate=0.85, gaps=gaps)
        traffic.hold(110, [9, 25], gaps={offset - 47: lanes for offset, lanes in gaps.items()})

    gapped = stream(gapped_config, 8600, gapped_traffic)
    gapped_config = config.with_limit(gapped.victim_edges())
    edges = xce.form_edges(gapped_config, gapped.words)
    assert sum(None in edge.bins for edge in edges) >= 20
    result = acquire(gapped_config, (gapped_config, gapped.words))
    run.add_case("gaps", gapped_config, run.add_stream(gapped.words), exact_checks(result.banks, base_places),
                 edges=gapped.victim_edges())

    limited = config.with_limit(6)
    last = stream(limited, 8700, lambda traffic: traffic.prbs(6))
    edges = xce.form_edges(limited, last.words)
    five = xce.Acquisition(6)
    five.accumulate(edges[:5])
    six = acquire(limited, (limited, last.words))
    places = six.banks.touched()
    window = run.add_stream(last.words)
    run.add_case("stop_limit_six", limited, window, exact_checks(six.banks, bank_set={0, 1}), edges=6)
    run.add_case("stop_limit_five", limited, window, exact_checks(five.banks, places, bank_set={0, 1}), edges=6)

    holdoff = stream(unlimited, 8900, lambda traffic: traffic.prbs(240))
    run.add_case("holdoff", unlimited, run.add_stream(holdoff.words), edges=holdoff.victim_edges(), aux=(60,))

    late = stream(config, 8800, lambda traffic: traffic.prbs(20))
    run.add_case("late", config, run.add_stream(late.words), exact_checks(xce.Banks(), base_places),
                 edges=late.victim_edges())
    return run


# register map and half reads

def build_registers():
    run = RunFiles("registers")
    rng = random.Random(9009)
    config = configuration(victim=0, prbs=random_prbs(rng),
                           slots=[(1, -1), (2, 1), (3, -3), (4, 3), (5, -5), (6, 5), (4, 19)], edge_limit=48)
    base = stream(config, 9100, lambda traffic: (traffic.prbs(24), traffic.hold(24, [20])))
    result = acquire(config, (config, base.words))
    run.add_case("base", config, run.add_stream(base.words), exact_checks(result.banks), edges=base.victim_edges())
    return run


# fe_clk stopped after a host reset and across a configuration write

def outdated_places(config, words, first, last):
    """Bins that edges from words first to last - 1 reach when formed with an outdated configuration."""
    banks = xce.Banks()
    for edge in xce.form_edges(config, words):
        if first <= edge.word < last:
            banks.add(edge)
    return banks.touched()


def build_stopped_fe():
    run = RunFiles("stopped_fe")
    rng = random.Random(10010)
    before = configuration(victim=3, prbs=random_prbs(rng),
                           slots=[(0, 4), (1, -6), (2, 0), (4, 11), (5, -17), (6, 29), (7, -2)], edge_limit=40)
    default = configuration()
    written = configuration(victim=6)

    # The host reset starts at word 40 of the interrupted stream and fe_clk stops 34 to 52
    # words later, so the words left in fe's pipeline lie between 64 and 95.
    reset_word = 40
    first = stream(before, 10100, lambda traffic: traffic.prbs(40))
    run.add_case("before", before, run.add_stream(first.words), edges=first.victim_edges())
    interrupted = stream(before.with_limit(xce.EDGE_LIMIT_MAX), 10200, lambda traffic: traffic.prbs(120))
    window = (reset_word + 24, reset_word + 56)
    run.add_case("reset_interrupted", before.with_limit(xce.EDGE_LIMIT_MAX), run.add_stream(interrupted.words),
                 edges=interrupted.victim_edges(), aux=(reset_word,) + window)
    after = stream(default, 10300, lambda traffic: (traffic.prbs(6), traffic.hold(24, [13])))
    result = acquire(default, (default, after.words))
    outdated = outdated_places(before, interrupted.words, *window)
    run.add_case("default_after", default, run.add_stream(after.words),
                 exact_checks(result.banks, outdated, zero_sample=len(outdated)), edges=after.victim_edges())

    # fe_clk stops at word 60 of the stream, before the VICTIM write
    stop_word = 60
    held = stream(default, 10400, lambda traffic: traffic.prbs(100))
    window = (stop_word - 10, stop_word + 4)
    run.add_case("write_interrupted", default, run.add_stream(held.words), edges=held.victim_edges(),
                 aux=(stop_word,) + window)
    written_after = stream(written, 10500, lambda traffic: (traffic.prbs(6), traffic.hold(24, [21])))
    result = acquire(written, (written, written_after.words))
    outdated = outdated_places(default, held.words, *window)
    run.add_case("victim_after", written, run.add_stream(written_after.words),
                 exact_checks(result.banks, outdated, zero_sample=len(outdated)), edges=written_after.victim_edges())
    return run


BUILDERS = (build_workload, build_resets, build_short_resets, build_reconfig, build_prbs, build_overflow,
            build_scan, build_requests, build_registers, build_stopped_fe)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--aggressors", type=int, default=xce.AGGRESSORS, choices=range(4, 8),
                        help="slot count of the bench build; other than 7, every slot list keeps its first slots")
    parser.add_argument("--out", help="tests/cases/bench, or tests/cases/bench_aggressorsN at another count")
    parser.add_argument("--bad", help="tests/cases/bench_bad at 7, none at another count")
    arguments = parser.parse_args()
    default_size = arguments.aggressors == xce.AGGRESSORS
    xce.set_aggressors(arguments.aggressors)
    if arguments.out is None:
        folder = "bench" if default_size else "bench_aggressors%d" % arguments.aggressors
        arguments.out = os.path.join(ROOT, "tests", "cases", folder)
    if arguments.bad is None and default_size:
        arguments.bad = os.path.join(ROOT, "tests", "cases", "bench_bad")

    listing = []
    for builder in BUILDERS:
        run = builder()
        run.write(arguments.out)
        listing.append("%s: %d words, %d checks" % (run.name, len(run.stimulus), len(run.checks)))
        for number, name in enumerate(run.names):
            record = run.cases[number]
            fields = 3 + xce.AGGRESSORS
            listing.append("  case %d %s: %d words, %d edges, %d checks" % (number, name, record[fields + 2],
                                                                           record[fields + 5], record[fields + 4]))
        # one flipped expected count, for seeing the bench fail
        if run.name == "reconfig" and arguments.bad:
            run.write(arguments.bad, corrupt=True)
    with open(os.path.join(arguments.out, "index.txt"), "w") as stream_file:
        stream_file.write("\n".join(listing) + "\n")
    print("\n".join(listing))


if __name__ == "__main__":
    main()
