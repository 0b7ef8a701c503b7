# ------------------------------------------------------------------
# reduce_vectors.py    reduction array vectors and result compare
# ------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rse_model import bf16_add, fp32_add  # noqa: E402

SLOTS     = 8
SLOT_W    = 32
FLIT_BITS = SLOTS * SLOT_W
CLASSES   = ("zero", "subnormal", "normal", "infinity", "nan")


# ---- number formats ------------------------------------------------
class Format:
    def __init__(self, name, width, frac):
        self.name  = name
        self.width = width
        self.frac  = frac

    def pack(self, sign, exp, frac):
        return (sign << (self.width - 1)) | (exp << self.frac) | frac

    def exp(self, bits):
        return (bits >> self.frac) & 0xFF

    def frac_of(self, bits):
        return bits & ((1 << self.frac) - 1)

    def kind(self, bits):
        exp  = self.exp(bits)
        frac = self.frac_of(bits)
        if exp == 255:
            return "nan" if frac else "infinity"
        if exp == 0:
            return "subnormal" if frac else "zero"
        return "normal"


FP32 = Format("fp32", 32, 23)
BF16 = Format("bf16", 16, 7)


# ---- special classes -----------------------------------------------
def special_values(fmt):
    top = 1 << (fmt.frac - 1)
    low = (1 << fmt.frac) - 1
    magnitudes = [
        fmt.pack(0, 0, 0),
        fmt.pack(0, 0, 1),
        fmt.pack(0, 0, 2),
        fmt.pack(0, 0, top),
        fmt.pack(0, 0, low),
        fmt.pack(0, 1, 0),
        fmt.pack(0, 1, 1),
        fmt.pack(0, 1, low),
        fmt.pack(0, 2, 0),
        fmt.pack(0, 127, 0),
        fmt.pack(0, 127, 1),
        fmt.pack(0, 127, top),
        fmt.pack(0, 127, low),
        fmt.pack(0, 128, 0),
        fmt.pack(0, 127 - fmt.frac - 1, 0),
        fmt.pack(0, 127 - fmt.frac, 0),
        fmt.pack(0, 253, low),
        fmt.pack(0, 254, 0),
        fmt.pack(0, 254, top),
        fmt.pack(0, 254, low - 1),
        fmt.pack(0, 254, low),
        fmt.pack(0, 255, 0),
        fmt.pack(0, 255, top),
        fmt.pack(0, 255, 1),
        fmt.pack(0, 255, low),
    ]
    return magnitudes + [value | (1 << (fmt.width - 1)) for value in magnitudes]


def special_pairs(fmt):
    values = special_values(fmt)
    return [(a, b) for a in values for b in values]


# ---- random classes ------------------------------------------------
def near_pair(fmt, rng, exp_low, exp_high, spread):
    exp_a = rng.randint(exp_low, exp_high)
    exp_b = min(max(exp_a - rng.randint(0, spread), 0), 254)
    a = fmt.pack(rng.getrandbits(1), exp_a, rng.getrandbits(fmt.frac))
    b = fmt.pack(rng.getrandbits(1), exp_b, rng.getrandbits(fmt.frac))
    return (a, b) if rng.getrandbits(1) else (b, a)


def tie_pair(fmt, rng):
    # Half an ulp of a makes the exact sum a tie when no carry or
    # borrow moves the binade, a quarter ulp against a power of two
    # makes a tie in the binade below, and two operands of one binade
    # with significands of opposite parity tie after the carry.
    exp_a  = rng.randint(fmt.frac + 3, 254)
    sign_a = rng.getrandbits(1)
    form   = rng.randrange(3)
    if form == 0:
        a = fmt.pack(sign_a, exp_a, rng.getrandbits(fmt.frac))
        b = fmt.pack(rng.getrandbits(1), exp_a - fmt.frac - 1, 0)
    elif form == 1:
        a = fmt.pack(sign_a, exp_a, 0)
        b = fmt.pack(sign_a ^ 1, exp_a - fmt.frac - 2, 0)
    else:
        a = fmt.pack(sign_a, exp_a, rng.getrandbits(fmt.frac) | 1)
        b = fmt.pack(sign_a, exp_a, rng.getrandbits(fmt.frac) & ~1)
    return (a, b) if rng.getrandbits(1) else (b, a)


def cancel_pair(fmt, rng):
    a = rng.getrandbits(fmt.width - 1)
    if fmt.exp(a) == 255:
        a &= ~(1 << (fmt.width - 2))
    step = rng.randint(-4, 4)
    b = min(max(a + step, 0), fmt.pack(0, 254, (1 << fmt.frac) - 1))
    sign = rng.getrandbits(1)
    return a | (sign << (fmt.width - 1)), b | ((sign ^ 1) << (fmt.width - 1))


def random_pairs(fmt, rng, count):
    pairs = []
    for index in range(count):
        kind = index % 8
        if kind == 0:
            pairs.append((rng.getrandbits(fmt.width), rng.getrandbits(fmt.width)))
        elif kind == 1:
            pairs.append(near_pair(fmt, rng, 1, 254, 2))
        elif kind == 2:
            pairs.append(near_pair(fmt, rng, 1, 254, fmt.frac + 4))
        elif kind == 3:
            pairs.append(near_pair(fmt, rng, 0, 3, 3))
        elif kind == 4:
            pairs.append(near_pair(fmt, rng, 250, 254, fmt.frac + 4))
        elif kind == 5:
            pairs.append(tie_pair(fmt, rng))
        elif kind == 6:
            pairs.append(cancel_pair(fmt, rng))
        else:
            value = rng.getrandbits(fmt.width)
            pairs.append((value, rng.choice(special_values(fmt))))
    return pairs


def bf16_sweep(rng, partners):
    values = special_values(BF16) + [rng.getrandbits(16) for _ in range(partners)]
    return [(a, b) for b in values for a in range(1 << 16)]


# ---- flits ---------------------------------------------------------
def add_flits(fmt, pairs, tally):
    add   = fp32_add if fmt is FP32 else bf16_add
    count = FLIT_BITS // fmt.width
    for start in range(0, len(pairs), count):
        flit = staged = expected = 0
        for element, (a, b) in enumerate(pairs[start:start + count]):
            result    = add(a, b)
            flit     |= a << (fmt.width * element)
            staged   |= b << (fmt.width * element)
            expected |= result << (fmt.width * element)
            tally[fmt.kind(result)] += 1
        yield 1, int(fmt is BF16), flit, staged, expected


def pass_flits(rng, count):
    specials = special_values(FP32)
    for _ in range(count):
        flit = 0
        for slot in range(SLOTS):
            word = rng.choice(specials) if rng.getrandbits(1) else rng.getrandbits(32)
            flit |= word << (SLOT_W * slot)
        yield 0, rng.getrandbits(1), flit, rng.getrandbits(256), flit


def generate(args):
    rng = random.Random(args.seed)
    out = Path(args.dir)
    out.mkdir(parents=True, exist_ok=True)

    fp32_pairs = special_pairs(FP32) + random_pairs(FP32, rng, args.random)
    bf16_pairs = special_pairs(BF16) + random_pairs(BF16, rng, args.random)
    bf16_pairs += bf16_sweep(rng, args.partners)
    for pairs in (fp32_pairs, bf16_pairs):
        swapped = [(b, a) for a, b in pairs[:len(pairs) // 4]]
        pairs.extend(swapped)
        rng.shuffle(pairs)

    tallies = {fmt.name: dict.fromkeys(CLASSES, 0) for fmt in (FP32, BF16)}
    flits = list(add_flits(FP32, fp32_pairs, tallies["fp32"]))
    flits += list(add_flits(BF16, bf16_pairs, tallies["bf16"]))
    flits += list(pass_flits(rng, args.passes))
    rng.shuffle(flits)

    with open(out / "vectors.txt", "w") as vectors, open(out / "expected.txt", "w") as expected:
        for add, fmt, flit, staged, result in flits:
            while rng.random() < 0.1:
                vectors.write(f"0 {rng.getrandbits(1)} {rng.getrandbits(1)} "
                              f"{rng.getrandbits(256):064x} {rng.getrandbits(256):064x}\n")
            vectors.write(f"1 {add} {fmt} {flit:064x} {staged:064x}\n")
            expected.write(f"{add} {fmt} {flit:064x} {staged:064x} {result:064x}\n")

    print(f"generate: {len(fp32_pairs)} fp32 pairs, {len(bf16_pairs)} bf16 pairs, "
          f"{args.passes} pass flits, {len(flits)} flits")
    for name, tally in tallies.items():
        print(f"generate: {name} results " + ", ".join(f"{tally[kind]} {kind}" for kind in CLASSES))
    return 0


# ---- compare -------------------------------------------------------
def compare(args):
    out = Path(args.dir)
    expected = (out / "expected.txt").read_text().split("\n")[:-1]
    results  = (out / "results.txt").read_text().split("\n")[:-1]
    if len(results) != len(expected):
        print(f"compare: FAIL, {len(results)} results for {len(expected)} flits")
        return 1

    mismatches = 0
    for number, (line, result) in enumerate(zip(expected, results)):
        add, fmt, flit, staged, want = line.split()
        got  = int(result, 16)
        want = int(want, 16)
        if got == want:
            continue
        width = 16 if add == "1" and fmt == "1" else 32
        for element in range(FLIT_BITS // width):
            shift = width * element
            mask  = (1 << width) - 1
            if (got >> shift) & mask != (want >> shift) & mask:
                mismatches += 1
                if mismatches <= args.show:
                    print(f"flit {number} add {add} format {fmt} element {element}: "
                          f"{(int(flit, 16) >> shift) & mask:0{width // 4}x} + "
                          f"{(int(staged, 16) >> shift) & mask:0{width // 4}x} = "
                          f"{(got >> shift) & mask:0{width // 4}x}, "
                          f"expected {(want >> shift) & mask:0{width // 4}x}")

    if mismatches:
        print(f"compare: FAIL, {mismatches} mismatching elements in {len(expected)} flits")
        return 1
    print(f"compare: PASS, {len(expected)} flits")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["generate", "compare"])
    parser.add_argument("dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=200_000)
    parser.add_argument("--partners", type=int, default=32)
    parser.add_argument("--passes", type=int, default=2_000)
    parser.add_argument("--show", type=int, default=20)
    args = parser.parse_args()
    return generate(args) if args.step == "generate" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
