"""Known answers for the reference model (python3 -m unittest discover model)."""

import importlib.util
import os
import random
import sys
import unittest

# KLUANG_XCE_MODEL names another model file to test, such as a patched copy
MODEL = os.environ.get("KLUANG_XCE_MODEL",
                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "kluang_xce_model.py"))
spec = importlib.util.spec_from_file_location("kluang_xce_model", MODEL)
xce = importlib.util.module_from_spec(spec)
spec.loader.exec_module(xce)


def steady_stream(aggressor_word, count=5, victim_word=2, edge=5, victim_phase=60, aggressor_phase=10):
    words = []
    for n in range(count):
        word = xce.Word(valid=0xFF)
        word.data[1] = aggressor_word(n) if callable(aggressor_word) else aggressor_word
        word.phase[0] = victim_phase
        word.phase[1] = aggressor_phase
        if n != victim_word:
            word.valid &= ~1
        word.edge[0] = edge
        word.tie[0] = -128
        word.amp[0] = 100
        words.append(word)
    return words


def one_slot(skew):
    return xce.Config(victim=0, slots=[(1, skew)] + [(2, 0)] * (xce.AGGRESSORS - 1))


class Binning(unittest.TestCase):

    def test_hand_computed_bin(self):
        # bits 5 and 3 set: A(69..65) = 1 0 1 0 0, so T = 0b0111; phase (10 - 60) mod 64 = 14 gives P = 1
        edges = xce.form_edges(one_slot(0), steady_stream(0b101000))
        self.assertEqual(len(edges), 1)
        self.assertEqual(edges[0].bins[0], 8 * 7 + 1)

    def test_skew_reaches_previous_word(self):
        # u = 64 + 5 - 6 = 63: A(63..59) are bits 31..27 of word 1
        words = steady_stream(lambda n: 0x90000000 if n == 1 else 0)
        edges = xce.form_edges(one_slot(-6), words)
        # A(63)=1 A(62)=0 A(61)=0 A(60)=1 A(59)=0: transitions 1,0,1,1
        self.assertEqual(edges[0].bins[0] >> 3, 0b1101)

    def test_skew_reaches_next_word(self):
        # u = 64 + 5 + 30 = 99: A(99..95) are bits 3..0 of word 3 and bit 31 of word 2
        words = steady_stream(lambda n: {2: 0x80000000, 3: 0b0101}.get(n, 0))
        edges = xce.form_edges(one_slot(30), words)
        # A(99)=0 A(98)=1 A(97)=0 A(96)=1 A(95)=1: transitions 1,1,1,0
        self.assertEqual(edges[0].bins[0] >> 3, 0b0111)

    def test_invalid_history_word(self):
        for hole in (0, 1, 2, 3):
            words = steady_stream(0x12345678)
            words[hole].valid &= ~0b10
            edges = xce.form_edges(one_slot(0), words)
            self.assertIsNone(edges[0].bins[0], hole)
            self.assertIsNotNone(edges[0].bins[1], hole)
        words = steady_stream(0x12345678)
        words[4].valid &= ~0b10
        self.assertIsNotNone(xce.form_edges(one_slot(0), words)[0].bins[0])

    def test_victim_as_own_aggressor(self):
        words = steady_stream(0)
        for word in words:
            word.valid = 0xFF
        words[2].data[0] = 0b100000
        config = xce.Config(victim=0, slots=[(0, 0)] * xce.AGGRESSORS)
        edge = [edge for edge in xce.form_edges(config, words) if edge.word == 2][0]
        # the marked edge is the victim's own rising transition: T bit 0 set, phase difference 0
        self.assertEqual(edge.bins[0], 8 * 1)


class BankWords(unittest.TestCase):

    def test_fields(self):
        edges = xce.form_edges(one_slot(0), steady_stream(0b101000))
        banks = xce.Banks()
        banks.add(edges[0])
        banks.add(edges[0])
        bin_index = edges[0].bins[0]
        a_word = banks.word(0, bin_index)
        b_word = banks.word(1, bin_index)
        self.assertEqual(a_word & 0x1FFFFF, 2)
        self.assertEqual(xce.to_signed(a_word >> 21, 29), -256)
        self.assertEqual(a_word >> 50, 0)
        self.assertEqual(xce.to_signed(b_word, 29), 200)
        self.assertEqual(b_word >> 29, 2 * 16384)
        self.assertEqual(banks.word(xce.BANKS, 0), 0)

    def test_largest_sums_fit(self):
        banks = xce.Banks()
        edge = xce.Edge(0, -128, -128, [5] * xce.AGGRESSORS)
        banks.count[0][5] = xce.EDGE_LIMIT_MAX - 1
        banks.tie_sum[0][5] = -128 * (xce.EDGE_LIMIT_MAX - 1)
        banks.amp_sum[0][5] = -128 * (xce.EDGE_LIMIT_MAX - 1)
        banks.square_sum[0][5] = 16384 * (xce.EDGE_LIMIT_MAX - 1)
        banks.add(edge)
        self.assertEqual(banks.word(0, 5) & 0x1FFFFF, xce.EDGE_LIMIT_MAX)
        self.assertEqual(banks.word(1, 5) >> 29, 16384 * xce.EDGE_LIMIT_MAX)


class AcquisitionEnd(unittest.TestCase):

    def edges(self, count):
        return [xce.Edge(n, 1, 1, [n % 128] * xce.AGGRESSORS) for n in range(count)]

    def test_limit(self):
        acquisition = xce.Acquisition(3)
        acquisition.accumulate(self.edges(5))
        self.assertEqual(acquisition.edge_count, 3)
        self.assertEqual(acquisition.status, xce.DONE | xce.LIMIT)
        self.assertEqual(acquisition.banks.count[0][3], 0)

    def test_limit_zero(self):
        acquisition = xce.Acquisition(0)
        acquisition.accumulate(self.edges(2))
        self.assertEqual(acquisition.edge_count, 0)
        self.assertEqual(acquisition.status, xce.DONE | xce.LIMIT)

    def test_stop(self):
        acquisition = xce.Acquisition(10)
        acquisition.accumulate(self.edges(2))
        acquisition.stop()
        acquisition.accumulate(self.edges(2))
        self.assertEqual(acquisition.edge_count, 2)
        self.assertEqual(acquisition.status, xce.DONE | xce.STOPPED)


class LaneChecking(unittest.TestCase):

    def stream(self, code, count, seed=7):
        source = xce.Prbs(code, seed)
        return [source.word() for _ in range(count)]

    def test_every_pattern_locks_clean(self):
        for code in range(8):
            checker = xce.LaneChecker(code)
            locks = [checker.step(True, data) or checker.lock for data in self.stream(code, 80)]
            self.assertEqual(checker.errors, 0, code)
            # the first word is not checked, then 64 clean words
            self.assertFalse(locks[63], code)
            self.assertTrue(locks[64], code)

    def test_wrong_pattern_fails(self):
        checker = xce.LaneChecker(1)
        for data in self.stream(0, 20):
            checker.step(True, data)
        self.assertGreater(checker.errors, 100)
        self.assertFalse(checker.lock)

    def test_single_flip(self):
        for code, taps in xce.PRBS_TAPS.items():
            words = self.stream(code, 10)
            words[5] ^= 1 << 4
            checker = xce.LaneChecker(code)
            for data in words:
                checker.step(True, data)
            self.assertEqual(checker.errors, len(taps) + 1, code)

    def test_stuck_lanes(self):
        for code in range(8):
            zero = xce.LaneChecker(code)
            one = xce.LaneChecker(code)
            for _ in range(200):
                zero.step(True, 0)
                one.step(True, 0xFFFFFFFF)
                self.assertFalse(zero.lock or one.lock)
            self.assertEqual(zero.errors, 0)
            self.assertEqual(one.errors, 199 * 32)
        for _ in range(2100):
            one.step(True, 0xFFFFFFFF)
        self.assertEqual(one.errors, 0xFFFF)

    def test_lock_falls(self):
        checker = xce.LaneChecker(4)
        for data in self.stream(4, 80):
            checker.step(True, data)
        self.assertTrue(checker.lock)
        for count in range(4):
            self.assertTrue(checker.lock)
            checker.step(False, 0)
        self.assertFalse(checker.lock)


class BusImage(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(3)
        word = xce.Word(valid=0xA5)
        for lane in range(xce.LANES):
            word.data[lane] = rng.getrandbits(32)
            word.edge[lane] = rng.randrange(32)
            word.tie[lane] = rng.randrange(-128, 128)
            word.amp[lane] = rng.randrange(-128, 128)
            word.phase[lane] = rng.randrange(64)
        image = word.pack()
        self.assertLess(image, 1 << 480)
        again = xce.Word.unpack(image)
        for field in xce.Word.__slots__:
            self.assertEqual(getattr(again, field), getattr(word, field), field)
        self.assertEqual(image >> 472, 0xA5)
        self.assertEqual((image >> 256) & 0x1F, word.edge[0])

    def test_registers(self):
        config = xce.Config(victim=3, prbs=[7, 6, 5, 4, 3, 2, 1, 0], slots=[(k, -32 + k) for k in range(xce.AGGRESSORS)])
        registers = config.registers()
        self.assertEqual(registers[xce.PRBS], 0o01234567)
        self.assertEqual(registers[xce.SLOT_BASE], 0x2000)
        self.assertEqual(registers[xce.SLOT_BASE + 5], 0x2505)
        self.assertEqual(xce.Config().slot_register(2), 3)
        self.assertEqual(xce.PARAMS_VALUE, 0x307)


class FourSlots(unittest.TestCase):

    def setUp(self):
        xce.set_aggressors(4)

    def tearDown(self):
        xce.set_aggressors(7)

    def test_size(self):
        self.assertEqual(xce.PARAMS_VALUE, 0x304)
        self.assertEqual(sorted(xce.Config().registers())[-1], xce.SLOT_BASE + 3)
        with self.assertRaises(AssertionError):
            xce.Config(slots=[(1, 0)] * 7)

    def test_banks_past_the_last_slot(self):
        edges = xce.form_edges(one_slot(0), steady_stream(0b101000))
        self.assertEqual(len(edges[0].bins), 4)
        banks = xce.Banks()
        banks.add(edges[0])
        self.assertEqual(banks.word(0, edges[0].bins[0]) & 0x1FFFFF, 1)
        self.assertEqual(banks.word(8, edges[0].bins[0]), 0)
        self.assertEqual(max(bank for bank, _ in banks.touched()), 7)


if __name__ == "__main__":
    unittest.main()
