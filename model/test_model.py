# ------------------------------------------------------------------
# test_model.py    unit self-test of the reference model
# ------------------------------------------------------------------

import bisect
import importlib.util
import os
import random
import struct
import sys
import unittest
from fractions import Fraction

from model.rse_model import (
    BF16_NAN, FORMAT_BF16, FORMAT_FP32, FP32_NAN, KIND_PARK, KIND_PASS,
    KIND_REDUCE, KIND_RELEASE, PHASE_AG, PHASE_RS, Descriptor, Tracker,
    bf16_add, flit_reduce, fp32_add, hdr_fields, lane_verdict, make_hdr)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ---- sums worked out by hand ---------------------------------------
FP32_HAND = [
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x3F800000, 0x3F800000),
    (0x00000001, 0x00000001, 0x00000002),
    (0x00000001, 0x80000001, 0x00000000),
    (0x007FFFFF, 0x00000001, 0x00800000),
    (0x007FFFFF, 0x007FFFFF, 0x00FFFFFE),
    (0x00800000, 0x80000001, 0x007FFFFF),
    (0x00800000, 0x80800000, 0x00000000),
    (0x00800001, 0x80800000, 0x00000001),
    (0x00C00000, 0x80800000, 0x00400000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x00000001, 0x7F7FFFFF),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0xBF800001, 0xB3800000, 0xBF800002),
    (0x3F800000, 0x337FFFFF, 0x3F800000),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0xB3000000, 0x3F800000),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x3FFFFFFF, 0x34000000, 0x40000000),
    (0x3FFFFFFF, 0x33800000, 0x40000000),
    (0x3FC00000, 0x3FC00000, 0x40400000),
    (0x3F800001, 0xBF800000, 0x34000000),
    (0x3F800000, 0x00000001, 0x3F800000),
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7F800000, 0xFF800000, FP32_NAN),
    (0x7F800001, 0x3F800000, FP32_NAN),
    (0xFFC00000, 0x00000000, FP32_NAN),
    (0x7FC00000, 0x7F800000, FP32_NAN),
]

BF16_HAND = [
    (0x0000, 0x8000, 0x0000),
    (0x8000, 0x8000, 0x8000),
    (0x3F80, 0xBF80, 0x0000),
    (0x0001, 0x0001, 0x0002),
    (0x0001, 0x8001, 0x0000),
    (0x007F, 0x0001, 0x0080),
    (0x007F, 0x007F, 0x00FE),
    (0x0080, 0x8001, 0x007F),
    (0x0081, 0x8080, 0x0001),
    (0x7F7F, 0x7F7F, 0x7F80),
    (0xFF7F, 0xFF7F, 0xFF80),
    (0x7F7F, 0x7B00, 0x7F80),
    (0x7F7F, 0x7AFF, 0x7F7F),
    (0x3F80, 0x3B80, 0x3F80),
    (0x3F81, 0x3B80, 0x3F82),
    (0xBF81, 0xBB80, 0xBF82),
    (0x3F80, 0x3B7F, 0x3F80),
    (0x3F80, 0x3B81, 0x3F81),
    (0x3F80, 0xBB00, 0x3F80),
    (0x3FFF, 0x3C00, 0x4000),
    (0x3FFF, 0x3B80, 0x4000),
    (0x3F81, 0xBF80, 0x3C00),
    (0x3F80, 0x0001, 0x3F80),
    (0x7F80, 0xFF80, BF16_NAN),
    (0x7F80, 0x3F80, 0x7F80),
    (0x7F81, 0x3F80, BF16_NAN),
    (0xFFC0, 0x0000, BF16_NAN),
]

# A deliberately wrong expectation, added by --wrong-expectation, so the
# self-test can be seen to fail.
WRONG_EXPECTATION = (0x3F800000, 0x33800000, 0x3F800001)


# ---- independent references ----------------------------------------
def host_fp32_add(a, b):
    """Binary64 sum rounded to binary32 by the host. Binary64 has more
    than twice the precision plus two, so the double rounding of an add
    is harmless and this is exact for every finite pair."""
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    total = x + y
    if total != total:
        return FP32_NAN
    if total == 0 and not (x == 0 and y == 0 and (a >> 31) == (b >> 31)):
        return 0
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return 0xFF800000 if total < 0 else 0x7F800000


def bf16_value(bits):
    exp  = (bits >> 7) & 0xFF
    frac = bits & 0x7F
    if exp == 0:
        value = Fraction(frac, 1 << 7) * Fraction(1, 1 << 126)
    else:
        value = Fraction(128 + frac, 128) * Fraction(2) ** (exp - 127)
    return -value if bits >> 15 else value


BF16_TABLE  = [bf16_value(bits) for bits in range(0x7F80)]
BF16_LIMIT  = BF16_TABLE[-1] + (BF16_TABLE[-1] - BF16_TABLE[-2]) / 2


def table_bf16_add(a, b):
    """Nearest BF16 by search of every finite value, ties to the even
    pattern, so it shares no rounding code with the model."""
    specials = [x for x in (a, b) if (x >> 7) & 0xFF == 0xFF]
    if any(x & 0x7F for x in specials):
        return BF16_NAN
    if len(specials) == 2:
        return a if a == b else BF16_NAN
    if specials:
        return specials[0]
    total = bf16_value(a) + bf16_value(b)
    if total == 0:
        return a & 0x8000 if (a | b) & 0x7FFF == 0 and a == b else 0
    sign = 0x8000 if total < 0 else 0
    size = abs(total)
    if size >= BF16_LIMIT:
        return sign | 0x7F80
    upper = bisect.bisect_left(BF16_TABLE, size)
    if BF16_TABLE[upper] == size:
        return sign | upper
    lower = upper - 1
    below = size - BF16_TABLE[lower]
    above = BF16_TABLE[upper] - size
    if below < above or (below == above and lower % 2 == 0):
        return sign | lower
    return sign | upper


# ---- arithmetic ----------------------------------------------------
class ArithmeticTest(unittest.TestCase):

    def test_fp32_hand(self):
        for a, b, expected in FP32_HAND:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(fp32_add(a, b), expected)
                self.assertEqual(fp32_add(b, a), expected)

    def test_bf16_hand(self):
        for a, b, expected in BF16_HAND:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(bf16_add(a, b), expected)
                self.assertEqual(bf16_add(b, a), expected)

    def test_fp32_host(self):
        rng = random.Random(11)
        for _ in range(60000):
            a = rng.getrandbits(32)
            if rng.random() < 0.5:
                b = (a ^ rng.getrandbits(rng.randint(1, 30))) ^ (rng.getrandbits(1) << 31)
            else:
                b = rng.getrandbits(32)
            if rng.random() < 0.2:
                a &= 0x807FFFFF
            self.assertEqual(fp32_add(a, b), host_fp32_add(a, b),
                             "%08x + %08x" % (a, b))

    def test_bf16_table(self):
        rng = random.Random(12)
        for _ in range(20000):
            a = rng.getrandbits(16)
            if rng.random() < 0.5:
                b = (a ^ rng.getrandbits(rng.randint(1, 14))) ^ (rng.getrandbits(1) << 15)
            else:
                b = rng.getrandbits(16)
            self.assertEqual(bf16_add(a, b), table_bf16_add(a, b),
                             "%04x + %04x" % (a, b))

    def test_wrong_expectation(self):
        if "--wrong-expectation" not in sys.argv:
            self.skipTest("only with --wrong-expectation")
        a, b, expected = WRONG_EXPECTATION
        self.assertEqual(fp32_add(a, b), expected)


# ---- flit reduction ------------------------------------------------
def splat(word):
    return sum(word << (32 * slot) for slot in range(8))


class FlitTest(unittest.TestCase):

    def test_hops_and_phase(self):
        data = splat(0x3F800000)
        for hops, out_hops, out_phase in [(0, 0, PHASE_AG), (1, 0, PHASE_AG),
                                          (2, 1, PHASE_RS), (15, 14, PHASE_RS)]:
            hdr = make_hdr(7, 99, PHASE_RS, FORMAT_FP32, hops, 0x5A5)
            hdr_out, data_out = flit_reduce(hdr, data, data)
            fields = hdr_fields(hdr_out)
            self.assertEqual(fields["hops"], out_hops)
            self.assertEqual(fields["phase"], out_phase)
            self.assertEqual((fields["chunk"], fields["index"], fields["reserved"]),
                             (7, 99, 0x5A5))
            self.assertEqual(data_out, splat(0x40000000))

    def test_all_gather_unchanged(self):
        hdr  = make_hdr(3, 5, PHASE_AG, FORMAT_BF16, 4, 0x7FF)
        flit = (1 << 256) - 12345
        self.assertEqual(flit_reduce(hdr, flit, splat(0x3F803F80)), (hdr, flit))

    def test_slots_independent(self):
        flit   = splat(0x3F800000) | (0x7F800001 << 96)
        staged = splat(0x40000000)
        _, data_out = flit_reduce(make_hdr(1, 0, hops=1), flit, staged)
        for slot in range(8):
            word = (data_out >> (32 * slot)) & 0xFFFFFFFF
            self.assertEqual(word, FP32_NAN if slot == 3 else 0x40400000)

    def test_bf16_halves_independent(self):
        flit   = splat(0x7F7F0001)
        staged = splat(0x7F7F8001)
        _, data_out = flit_reduce(make_hdr(1, 0, fmt=FORMAT_BF16, hops=1), flit, staged)
        self.assertEqual(data_out, splat(0x7F800000))


# ---- verdicts and tracker ------------------------------------------
class TrackerTest(unittest.TestCase):

    def test_verdicts(self):
        rs = make_hdr(9, 0, PHASE_RS)
        ag = make_hdr(9, 0, PHASE_AG)
        self.assertEqual(lane_verdict(rs, [9, None]), KIND_REDUCE)
        self.assertEqual(lane_verdict(rs, [None, 8]), KIND_PARK)
        self.assertEqual(lane_verdict(ag, [None, None]), KIND_PASS)
        self.assertEqual(lane_verdict(ag, [9, None]), KIND_PASS)
        self.assertEqual(lane_verdict(rs, [8, 9], released=True), KIND_RELEASE)
        with self.assertRaises(ValueError):
            lane_verdict(rs, [8, None], released=True)

    def test_counting(self):
        tracker = Tracker()
        tracker.load(5, Descriptor(length=4, lane=2, tag=0xBEEF))
        stream = [("verdict", 5, KIND_PARK), ("verdict", 5, KIND_PARK),
                  ("verdict", 5, KIND_PASS), ("completion", 5),
                  ("verdict", 5, KIND_REDUCE), ("verdict", 5, KIND_RELEASE),
                  ("verdict", 5, KIND_PASS), ("verdict", 5, KIND_PASS),
                  ("verdict", 5, KIND_RELEASE), ("verdict", 5, KIND_REDUCE)]
        self.assertEqual(tracker.run(2, stream[:-1]), [])
        self.assertEqual(tracker.count(5, PHASE_RS), 3)
        self.assertEqual(tracker.count(5, PHASE_AG), 3)
        self.assertEqual(tracker.parked[2], 0)
        self.assertEqual(tracker.releases, [(2, 5)])
        self.assertEqual(tracker.run(2, stream[-1:]), [])
        tracker.verdict(2, 5, KIND_PASS)
        self.assertEqual(tracker.done_queue, [(5, 0xBEEF)])
        self.assertEqual(tracker.open_entries(2), 0)
        self.assertEqual(tracker.peak_open[2], 2)
        tracker.verdict(2, 5, KIND_PASS)
        self.assertEqual(tracker.errors, {"NODESC"})

    def test_single_phase_and_lane_error(self):
        tracker = Tracker()
        tracker.load(1, Descriptor(length=1, lane=0, expect_ag=False))
        self.assertEqual(tracker.verdict(0, 1, KIND_REDUCE), (1, 0))
        tracker.load(2, Descriptor(length=2, lane=3))
        tracker.verdict(1, 2, KIND_REDUCE)
        self.assertEqual(tracker.errors, {"LANE"})
        self.assertEqual(tracker.count(2, PHASE_RS), 0)

    def test_descriptor_word(self):
        word = Descriptor(length=128, lane=3, expect_rs=True, expect_ag=False,
                          tag=0x1234).word()
        self.assertEqual(word, 0x1234027F | (3 << 7))
        self.assertEqual(Descriptor.from_word(word).length, 128)


# ---- committed vectors ---------------------------------------------
class VectorTest(unittest.TestCase):

    def test_vectors_current(self):
        path = os.path.join(ROOT, "tests", "gen_cases.py")
        spec = importlib.util.spec_from_file_location("gen_cases", path)
        generator = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(generator)
        for name, lines in generator.generate().items():
            with open(os.path.join(ROOT, "tests", "cases", name)) as handle:
                self.assertEqual(handle.read(), "\n".join(lines) + "\n",
                                 "%s differs from its generator" % name)


if __name__ == "__main__":
    argv = [arg for arg in sys.argv if arg != "--wrong-expectation"]
    unittest.main(argv=argv, verbosity=1)
