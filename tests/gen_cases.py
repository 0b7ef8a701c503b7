#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py    directed vectors of slot adds and flit reduction
# ------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.rse_model import (  # noqa: E402
    BF16, FORMAT_BF16, FORMAT_FP32, PHASE_AG, PHASE_RS,
    bf16_add, decode, flit_reduce, fp32_add, make_hdr)

CASES = os.path.join(ROOT, "tests", "cases")
SEED  = 0x52534501

# ---- FP32 operand classes ------------------------------------------
FP32_POS_ZERO   = 0x00000000
FP32_NEG_ZERO   = 0x80000000
FP32_MIN_SUB    = 0x00000001
FP32_MAX_SUB    = 0x007FFFFF
FP32_MIN_NORMAL = 0x00800000
FP32_ONE        = 0x3F800000
FP32_MAX        = 0x7F7FFFFF
FP32_INF        = 0x7F800000
FP32_QNAN       = 0x7FC00000
FP32_SNAN       = 0x7F800001

FP32_CLASSES = [
    FP32_POS_ZERO, FP32_NEG_ZERO,
    FP32_MIN_SUB, FP32_MIN_SUB | 1 << 31,
    FP32_MAX_SUB, FP32_MAX_SUB | 1 << 31,
    FP32_MIN_NORMAL, FP32_MIN_NORMAL | 1 << 31,
    FP32_ONE, FP32_ONE | 1 << 31,
    FP32_MAX, FP32_MAX | 1 << 31,
    FP32_INF, FP32_INF | 1 << 31,
    FP32_QNAN, FP32_QNAN | 1 << 31, FP32_SNAN, 0xFFBFFFFF,
]

# Pairs chosen for one boundary each. The expected sums come from the
# model, and the unit self-test checks the same pairs against sums
# worked out by hand.
FP32_BOUNDARIES = [
    (0x3F800000, 0xBF800000),   # full cancellation gives +0
    (0xBF800000, 0x3F800000),
    (0x40490FDB, 0xC0490FDB),
    (0x00000001, 0x80000001),   # subnormal cancellation
    (0x00000001, 0x00000001),   # subnormal sum
    (0x007FFFFF, 0x00000001),   # subnormal into min normal
    (0x007FFFFF, 0x007FFFFF),
    (0x00800000, 0x80000001),   # normal into max subnormal
    (0x00800001, 0x80800000),   # normals into min subnormal
    (0x00C00000, 0x80800000),
    (0x7F7FFFFF, 0x7F7FFFFF),   # overflow
    (0xFF7FFFFF, 0xFF7FFFFF),
    (0x7F7FFFFF, 0x73000000),   # tie at max finite rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF),   # just below the tie stays finite
    (0x7F7FFFFF, 0x00000001),
    (0x3F800000, 0x33800000),   # tie, even kept
    (0x3F800001, 0x33800000),   # tie, odd rounded up
    (0xBF800001, 0xB3800000),
    (0x3F800000, 0x337FFFFF),   # below half
    (0x3F800000, 0x33800001),   # above half
    (0x3F800000, 0xB3000000),   # tie across the exponent boundary
    (0x3F800000, 0xB3800000),
    (0x3FFFFFFF, 0x34000000),   # carry into exponent
    (0x3FFFFFFF, 0x33800000),   # rounding carry into exponent
    (0x3FC00000, 0x3FC00000),
    (0x3F800001, 0xBF800000),   # massive cancellation
    (0x3F800000, 0x00000001),   # far operand below the quantum
    (0x7F800000, 0xFF800000),   # opposite infinities
    (0x7F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF),
    (0x7F800001, 0x3F800000),   # signalling NaN
    (0xFFC00000, 0x00000000),   # negative NaN
    (0x7FC00000, 0x7F800000),
]

# ---- BF16 operand classes ------------------------------------------
BF16_CLASSES = [
    0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0080, 0x8080,
    0x3F80, 0xBF80, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0,
    0x7F81, 0xFFBF,
]

BF16_BOUNDARIES = [
    (0x3F80, 0xBF80),   # full cancellation gives +0
    (0x0001, 0x8001),
    (0x0001, 0x0001),   # subnormal sum
    (0x007F, 0x0001),   # subnormal into min normal
    (0x007F, 0x007F),
    (0x0080, 0x8001),   # normal into max subnormal
    (0x0081, 0x8080),   # normals into min subnormal
    (0x7F7F, 0x7F7F),   # overflow
    (0xFF7F, 0xFF7F),
    (0x7F7F, 0x7B00),   # tie at max finite rounds to infinity
    (0x7F7F, 0x7AFF),   # just below the tie stays finite
    (0x3F80, 0x3B80),   # tie, even kept
    (0x3F81, 0x3B80),   # tie, odd rounded up
    (0xBF81, 0xBB80),
    (0x3F80, 0x3B7F),   # below half
    (0x3F80, 0x3B81),   # above half
    (0x3F80, 0xBB00),   # tie across the exponent boundary
    (0x3FFF, 0x3C00),   # carry into exponent
    (0x3FFF, 0x3B80),   # rounding carry into exponent
    (0x3F81, 0xBF80),   # massive cancellation
    (0x3F80, 0x0001),   # far operand below the quantum
    (0x7F80, 0xFF80),   # opposite infinities
    (0x7F81, 0x3F80),   # signalling NaN
    (0xFFC0, 0x0000),   # negative NaN
]


# ---- random operands -----------------------------------------------
def random_fp32(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(FP32_CLASSES)
    if choice < 0.30:
        return rng.getrandbits(23) | rng.getrandbits(1) << 31
    return rng.getrandbits(32)


def random_fp32_pair(rng):
    a = random_fp32(rng)
    if rng.random() < 0.4:
        # near operand, so that alignment and cancellation are exercised
        b = (a ^ rng.getrandbits(rng.randint(1, 26))) ^ (rng.getrandbits(1) << 31)
    else:
        b = random_fp32(rng)
    return a, b


def random_bf16(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(BF16_CLASSES)
    if choice < 0.30:
        return rng.getrandbits(7) | rng.getrandbits(1) << 15
    return rng.getrandbits(16)


def random_bf16_pair(rng):
    a = random_bf16(rng)
    if rng.random() < 0.4:
        b = (a ^ rng.getrandbits(rng.randint(1, 10))) ^ (rng.getrandbits(1) << 15)
    else:
        b = random_bf16(rng)
    return a, b


# ---- files ---------------------------------------------------------
def header(name, fields):
    return [
        "# %s    generated by tests/gen_cases.py from model/rse_model.py,"
        " do not edit" % name,
        "# fields: %s" % fields,
    ]


def fp32_lines(rng):
    pairs = list(FP32_BOUNDARIES)
    pairs += [(a, b) for a in FP32_CLASSES for b in FP32_CLASSES]
    pairs += [random_fp32_pair(rng) for _ in range(600)]
    lines = header("fp32_add.vec", "a b sum, 32-bit hex")
    lines += ["%08x %08x %08x" % (a, b, fp32_add(a, b)) for a, b in pairs]
    return lines


# ---- BF16 normalization shifts -------------------------------------
# A sum needs a normalization shift from one place right (a carry) to
# eight places left (neighbours that cancel but for their last place),
# and a small one comes out subnormal. Each shift is taken both ways.
def bf16_shift(a, b):
    parts = [decode(BF16, x) for x in (a, b)]
    if any(kind != "finite" for kind, _, _, _ in parts):
        return None
    exponent = min(exp for _, _, _, exp in parts)
    total = sum((-1 if sign else 1) * (mant << (exp - exponent))
                for _, sign, mant, exp in parts)
    if total == 0:
        return None
    lead = max(mant.bit_length() - 1 + exp for _, _, mant, exp in parts if mant)
    top = abs(total).bit_length() - 1 + exponent
    return lead - top, top < BF16.emin


def bf16_shift_pairs(rng):
    found = {}

    def keep(a, b):
        key = bf16_shift(a, b)
        if key is not None and len(found.setdefault(key, [])) < 3:
            found[key].append((a, b))

    # 2**E less the largest number below it that leaves 2**(E-s)
    for biased in (2, 3, 5, 8, 9, 10, 11, 12, 40, 127, 200, 254):
        for s in range(1, 9):
            a = biased << 7
            b = 0x8000 | (biased - 1) << 7 | (0x7F << (8 - s)) & 0x7F
            keep(a, b)
            keep(b ^ 0x8000, a ^ 0x8000)

    for _ in range(20000):
        keep(*random_bf16_pair(rng))
    return [pair for key in sorted(found) for pair in found[key]]


def bf16_lines(rng):
    pairs = list(BF16_BOUNDARIES)
    pairs += [(a, b) for a in BF16_CLASSES for b in BF16_CLASSES]
    pairs += [random_bf16_pair(rng) for _ in range(600)]
    lines = header("bf16_add.vec",
                   "a b sum, 32-bit hex with the value in the low 16 bits")
    lines += ["%08x %08x %08x" % (a, b, bf16_add(a, b)) for a, b in pairs]
    return lines


def random_slot(rng, fmt):
    if fmt == FORMAT_BF16:
        return random_bf16(rng) << 16 | random_bf16(rng)
    return random_fp32(rng)


def random_flit(rng, fmt):
    return sum(random_slot(rng, fmt) << (32 * slot) for slot in range(8))


def flit_lines(rng):
    cases = []

    # ---- every hops value in both formats --------------------------
    for fmt in (FORMAT_FP32, FORMAT_BF16):
        for hops in range(16):
            hdr = make_hdr(rng.getrandbits(8), rng.getrandbits(7), PHASE_RS,
                           fmt, hops, rng.getrandbits(11))
            cases.append((hdr, random_flit(rng, fmt), random_flit(rng, fmt)))

    # ---- all-gather flits pass unchanged ---------------------------
    for _ in range(32):
        hdr = make_hdr(rng.getrandbits(8), rng.getrandbits(7), PHASE_AG,
                       rng.getrandbits(1), rng.getrandbits(4), rng.getrandbits(11))
        cases.append((hdr, rng.getrandbits(256), rng.getrandbits(256)))

    # ---- one special slot or half among ordinary ones --------------
    for fmt in (FORMAT_FP32, FORMAT_BF16):
        for slot in range(8):
            for half in (0, 16):
                flit   = random_flit(rng, fmt) & ~(0xFFFFFFFF << (32 * slot))
                staged = random_flit(rng, fmt) & ~(0xFFFFFFFF << (32 * slot))
                if fmt == FORMAT_BF16:
                    a = (0x3F80 << (16 - half)) | (0x7FC1 << half)
                    b = (0x4000 << (16 - half)) | (0x3F80 << half)
                else:
                    a, b = rng.choice(FP32_BOUNDARIES)
                flit   |= a << (32 * slot)
                staged |= b << (32 * slot)
                hdr = make_hdr(rng.getrandbits(8), rng.getrandbits(7),
                               PHASE_RS, fmt, rng.randint(1, 3))
                cases.append((hdr, flit, staged))

    # ---- random headers and data -----------------------------------
    while len(cases) < 320:
        fmt = rng.getrandbits(1)
        hdr = make_hdr(rng.getrandbits(8), rng.getrandbits(7),
                       PHASE_AG if rng.random() < 0.2 else PHASE_RS,
                       fmt, rng.getrandbits(4), rng.getrandbits(11))
        cases.append((hdr, random_flit(rng, fmt), random_flit(rng, fmt)))

    lines = header("flit_cases.vec",
                   "hdr flit staged hdr_out data_out, hex of 32, 256, 256,"
                   " 32 and 256 bits")
    for hdr, flit, staged in cases:
        hdr_out, data_out = flit_reduce(hdr, flit, staged)
        lines.append("%08x %064x %064x %08x %064x"
                     % (hdr, flit, staged, hdr_out, data_out))
    return lines


def shift_lines(rng):
    # The first 220 pairs are drawn and dropped, which keeps the 60
    # shift pairs that the recorded mutant runs used.
    for _ in range(220):
        random_bf16_pair(rng)
    lines = header("bf16_shift.vec",
                   "a b sum, 32-bit hex with the value in the low 16 bits")
    lines += ["%08x %08x %08x" % (a, b, bf16_add(a, b)) for a, b in bf16_shift_pairs(rng)]
    return lines


def generate():
    rng = random.Random(SEED)
    return {
        "fp32_add.vec":   fp32_lines(rng),
        "bf16_add.vec":   bf16_lines(rng),
        "flit_cases.vec": flit_lines(rng),
        # own generator, so the other files stay as they were
        "bf16_shift.vec": shift_lines(random.Random(SEED + 1)),
    }


def main():
    os.makedirs(CASES, exist_ok=True)
    for name, lines in generate().items():
        with open(os.path.join(CASES, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("%-16s %5d lines" % (name, len(lines)))


if __name__ == "__main__":
    main()
