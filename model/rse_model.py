# ------------------------------------------------------------------
# rse_model.py    reference of slot arithmetic, verdicts and tracker
# ------------------------------------------------------------------

# ---- header fields -------------------------------------------------
HDR_CHUNK_LSB  = 0
HDR_INDEX_LSB  = 8
HDR_PHASE_BIT  = 15
HDR_FORMAT_BIT = 16
HDR_HOPS_LSB   = 17

PHASE_RS    = 0
PHASE_AG    = 1
FORMAT_FP32 = 0
FORMAT_BF16 = 1

# ---- sizes ---------------------------------------------------------
FLIT_W       = 256
SLOTS        = 8
LANES        = 4
LANE_ENTRIES = 8
CHUNKS       = 256
READY_FREE   = 3

# ---- tracker verdict codes -----------------------------------------
KIND_REDUCE  = 0
KIND_PARK    = 1
KIND_PASS    = 2
KIND_RELEASE = 3

KIND_NAMES = {
    KIND_REDUCE:  "reduce",
    KIND_PARK:    "park",
    KIND_PASS:    "pass",
    KIND_RELEASE: "release",
}

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0


# ---- binary formats ------------------------------------------------
class Format:
    def __init__(self, width, frac_bits):
        self.width     = width
        self.frac_bits = frac_bits
        self.exp_bits  = width - 1 - frac_bits
        self.bias      = (1 << (self.exp_bits - 1)) - 1
        self.exp_max   = (1 << self.exp_bits) - 1
        self.precision = frac_bits + 1
        self.emin      = 1 - self.bias
        self.sign_bit  = width - 1
        self.nan       = ((self.exp_max << frac_bits)
                          | (1 << (frac_bits - 1)))

    def inf(self, sign):
        return (sign << self.sign_bit) | (self.exp_max << self.frac_bits)

    def zero(self, sign):
        return sign << self.sign_bit


FP32 = Format(32, 23)
BF16 = Format(16, 7)


def decode(fmt, bits):
    """Return (kind, sign, significand, exponent) with value
    (-1)**sign * significand * 2**exponent for kind 'finite'."""
    sign = (bits >> fmt.sign_bit) & 1
    exp  = (bits >> fmt.frac_bits) & fmt.exp_max
    frac = bits & ((1 << fmt.frac_bits) - 1)
    if exp == fmt.exp_max:
        return ("nan" if frac else "inf", sign, 0, 0)
    if exp == 0:
        return ("finite", sign, frac, fmt.emin - fmt.frac_bits)
    return ("finite", sign, frac | (1 << fmt.frac_bits),
            exp - fmt.bias - fmt.frac_bits)


def round_exact(fmt, sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent once to nearest, ties to even."""
    if magnitude == 0:
        return fmt.zero(sign)

    # ---- quantum of the result -------------------------------------
    top     = magnitude.bit_length() - 1 + exponent
    quantum = max(top, fmt.emin) - fmt.frac_bits
    shift   = quantum - exponent

    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift

    # ---- carry into the exponent -----------------------------------
    if kept >> fmt.precision:
        kept >>= 1
        quantum += 1

    if kept == 0:
        return fmt.zero(sign)
    if kept >> fmt.frac_bits == 0:
        return (sign << fmt.sign_bit) | kept

    biased = quantum + fmt.frac_bits + fmt.bias
    if biased >= fmt.exp_max:
        return fmt.inf(sign)
    frac = kept & ((1 << fmt.frac_bits) - 1)
    return (sign << fmt.sign_bit) | (biased << fmt.frac_bits) | frac


def add_exact(fmt, a, b):
    kind_a, sign_a, mant_a, exp_a = decode(FP32, a)
    kind_b, sign_b, mant_b, exp_b = decode(FP32, b)

    # ---- special operands ------------------------------------------
    if kind_a == "nan" or kind_b == "nan":
        return fmt.nan
    if kind_a == "inf" and kind_b == "inf":
        return fmt.inf(sign_a) if sign_a == sign_b else fmt.nan
    if kind_a == "inf":
        return fmt.inf(sign_a)
    if kind_b == "inf":
        return fmt.inf(sign_b)

    # ---- exact sum -------------------------------------------------
    exponent = min(exp_a, exp_b)
    value_a  = mant_a << (exp_a - exponent)
    value_b  = mant_b << (exp_b - exponent)
    total    = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    if total == 0:
        same_sign_zeros = mant_a == 0 and mant_b == 0 and sign_a == sign_b
        return fmt.zero(sign_a if same_sign_zeros else 0)
    return round_exact(fmt, 1 if total < 0 else 0, abs(total), exponent)


def fp32_add(a, b):
    return add_exact(FP32, a & 0xFFFFFFFF, b & 0xFFFFFFFF)


def bf16_add(a, b):
    return add_exact(BF16, (a & 0xFFFF) << 16, (b & 0xFFFF) << 16)


# ---- header --------------------------------------------------------
def hdr_fields(hdr):
    return {
        "chunk":    (hdr >> HDR_CHUNK_LSB) & 0xFF,
        "index":    (hdr >> HDR_INDEX_LSB) & 0x7F,
        "phase":    (hdr >> HDR_PHASE_BIT) & 1,
        "format":   (hdr >> HDR_FORMAT_BIT) & 1,
        "hops":     (hdr >> HDR_HOPS_LSB) & 0xF,
        "reserved": hdr >> 21,
    }


def make_hdr(chunk, index, phase=PHASE_RS, fmt=FORMAT_FP32, hops=1, reserved=0):
    return ((chunk & 0xFF) << HDR_CHUNK_LSB
            | (index & 0x7F) << HDR_INDEX_LSB
            | (phase & 1) << HDR_PHASE_BIT
            | (fmt & 1) << HDR_FORMAT_BIT
            | (hops & 0xF) << HDR_HOPS_LSB
            | (reserved & 0x7FF) << 21)


def hdr_chunk(hdr):
    return (hdr >> HDR_CHUNK_LSB) & 0xFF


def hdr_index(hdr):
    return (hdr >> HDR_INDEX_LSB) & 0x7F


def hdr_phase(hdr):
    return (hdr >> HDR_PHASE_BIT) & 1


def reduce_hdr(hdr):
    hops = (hdr >> HDR_HOPS_LSB) & 0xF
    hops = hops - 1 if hops else 0
    hdr &= ~(0xF << HDR_HOPS_LSB)
    hdr |= hops << HDR_HOPS_LSB
    if hops == 0:
        hdr |= 1 << HDR_PHASE_BIT
    return hdr & 0xFFFFFFFF


# ---- flit reduction ------------------------------------------------
def reduce_data(fmt, flit, staged):
    out = 0
    for slot in range(SLOTS):
        a = (flit >> (32 * slot)) & 0xFFFFFFFF
        b = (staged >> (32 * slot)) & 0xFFFFFFFF
        if fmt == FORMAT_BF16:
            low  = bf16_add(a & 0xFFFF, b & 0xFFFF)
            high = bf16_add(a >> 16, b >> 16)
            word = (high << 16) | low
        else:
            word = fp32_add(a, b)
        out |= word << (32 * slot)
    return out


def flit_reduce(hdr, flit, staged):
    """Return (hdr_out, data_out) of a flit leaving the lane."""
    hdr  &= 0xFFFFFFFF
    flit &= (1 << FLIT_W) - 1
    if hdr_phase(hdr) == PHASE_AG:
        return hdr, flit
    fmt = (hdr >> HDR_FORMAT_BIT) & 1
    return reduce_hdr(hdr), reduce_data(fmt, flit, staged & ((1 << FLIT_W) - 1))


# ---- lane verdict --------------------------------------------------
def lane_verdict(hdr, staged_chunks, released=False):
    """Verdict of the flit in DEC from the bank state of that cycle.

    staged_chunks holds the chunk numbers of the staged banks (A and B),
    None for a bank that is not staged."""
    if released:
        if hdr_chunk(hdr) not in staged_chunks:
            raise ValueError("released flit of an unstaged chunk")
        return KIND_RELEASE
    if hdr_phase(hdr) == PHASE_AG:
        return KIND_PASS
    if hdr_chunk(hdr) in staged_chunks:
        return KIND_REDUCE
    return KIND_PARK


# ---- descriptors ---------------------------------------------------
class Descriptor:
    def __init__(self, length, lane, expect_rs=True, expect_ag=True, tag=0):
        self.length    = length
        self.lane      = lane
        self.expect_rs = expect_rs
        self.expect_ag = expect_ag
        self.tag       = tag

    @classmethod
    def from_word(cls, word):
        return cls(length=(word & 0x7F) + 1,
                   lane=(word >> 7) & 3,
                   expect_rs=bool((word >> 9) & 1),
                   expect_ag=bool((word >> 10) & 1),
                   tag=(word >> 16) & 0xFFFF)

    def word(self):
        return ((self.length - 1) & 0x7F
                | (self.lane & 3) << 7
                | int(self.expect_rs) << 9
                | int(self.expect_ag) << 10
                | (self.tag & 0xFFFF) << 16)


# ---- tracker counting ----------------------------------------------
class Tracker:
    """Counting of the tracker without its pipeline timing.

    Entries that the hardware writes back to the arrival-state SRAM keep
    their count here, so counts are exact whatever the write-back does.
    open_entries() gives the number that the hardware must hold or write
    back, which the quota of 8 entries per lane bounds."""

    def __init__(self):
        self.descriptors = {}
        self.counts      = {}
        self.done_phases = {}
        self.parked      = [0] * LANES
        self.done_queue  = []
        self.releases    = []
        self.errors      = set()
        self.peak_open   = [0] * LANES

    def load(self, chunk, descriptor):
        self.descriptors[chunk] = descriptor
        self.done_phases[chunk] = set()

    def open_entries(self, lane):
        return sum(1 for (chunk, phase) in self.counts
                   if chunk in self.descriptors
                   and self.descriptors[chunk].lane == lane)

    def count(self, chunk, phase):
        return self.counts.get((chunk, phase), 0)

    def verdict(self, lane, chunk, kind):
        """Apply one verdict. Return the chunk's done event or None."""
        if kind == KIND_PARK:
            self.parked[lane] += 1
            return None
        if kind == KIND_RELEASE:
            self.parked[lane] -= 1

        descriptor = self.descriptors.get(chunk)
        if descriptor is None:
            self.errors.add("NODESC")
            return None
        if descriptor.lane != lane:
            self.errors.add("LANE")
            return None

        phase = PHASE_AG if kind == KIND_PASS else PHASE_RS
        key   = (chunk, phase)
        self.counts[key] = self.counts.get(key, 0) + 1
        self.peak_open[lane] = max(self.peak_open[lane], self.open_entries(lane))
        if self.counts[key] < descriptor.length:
            return None

        # ---- phase complete ----------------------------------------
        del self.counts[key]
        self.done_phases[chunk].add(phase)
        expected = set()
        if descriptor.expect_rs:
            expected.add(PHASE_RS)
        if descriptor.expect_ag:
            expected.add(PHASE_AG)
        if not expected <= self.done_phases[chunk]:
            return None

        del self.descriptors[chunk]
        event = (chunk, descriptor.tag)
        self.done_queue.append(event)
        return event

    def completion(self, lane, chunk):
        """Apply a staging completion, after the verdict of its cycle."""
        self.releases.append((lane, chunk))
        return (lane, chunk)

    def run(self, lane, stream):
        """Apply an ordered stream of ('verdict', chunk, kind) and
        ('completion', chunk) items. Return the done events."""
        events = []
        for item in stream:
            if item[0] == "verdict":
                event = self.verdict(lane, item[1], item[2])
                if event:
                    events.append(event)
            elif item[0] == "completion":
                self.completion(lane, item[1])
            else:
                raise ValueError("unknown stream item %r" % (item,))
        return events
