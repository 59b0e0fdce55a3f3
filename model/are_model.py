import sys
from math import isqrt

CHUNK_BEATS = 512
LANES = 4
SLICE_ELEMENTS = 4
BEAT_ELEMENTS = LANES * SLICE_ELEMENTS
SOS_ACCUMULATORS = 4

FP32_NAN = 0x7FC00000
FP32_ONE = 0x3F800000
BF16_NAN = 0x7FC0
BF16_NEG_ZERO = 0x8000

# precision (significant bits) and fraction width of each format
FP32 = (24, 23)
BF16 = (8, 7)

MIN_EXPONENT = -126
MAX_EXPONENT = 127

# STATUS.clipped is 8 bits and saturates
CLIPPED_MOST = 255


# decode and round

def decode(bits, fmt):
    precision, fraction_bits = fmt
    sign = bits >> (fraction_bits + 8) & 1
    exponent = bits >> fraction_bits & 0xFF
    fraction = bits & ((1 << fraction_bits) - 1)
    if exponent == 0xFF:
        if fraction:
            return ("nan",)
        return ("inf", sign)
    if exponent == 0:
        # subnormal inputs are zeros of the same sign
        return ("zero", sign)
    mantissa = (1 << fraction_bits) | fraction
    return ("num", sign, mantissa, exponent - 127 - fraction_bits)


def pack_special(kind, sign, fmt):
    precision, fraction_bits = fmt
    if kind == "nan":
        return FP32_NAN if fmt == FP32 else BF16_NAN
    if kind == "inf":
        return sign << (fraction_bits + 8) | 0xFF << fraction_bits
    return sign << (fraction_bits + 8)


def round_pack(sign, mantissa, exponent, fmt, sticky=False):
    """Round sign * (mantissa + sticky part) * 2**exponent to the format.

    A true sticky flag means the exact value is a little above the mantissa,
    and the caller then gives at least two bits beyond the precision.
    """
    precision, fraction_bits = fmt
    length = mantissa.bit_length()
    if length > precision:
        shift = length - precision
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        exponent += shift
    else:
        assert not sticky
        kept = mantissa << (precision - length)
        exponent -= precision - length
    if kept >> precision:
        kept >>= 1
        exponent += 1
    leading = exponent + precision - 1
    if leading < MIN_EXPONENT:
        return pack_special("zero", sign, fmt)
    if leading > MAX_EXPONENT:
        return pack_special("inf", sign, fmt)
    biased = leading + 127
    return sign << (fraction_bits + 8) | biased << fraction_bits | (kept - (1 << (precision - 1)))


# FP32 operations

def fp32_add(a, b):
    x = decode(a, FP32)
    y = decode(b, FP32)
    if x[0] == "nan" or y[0] == "nan":
        return FP32_NAN
    if x[0] == "inf" and y[0] == "inf":
        return FP32_NAN if x[1] != y[1] else pack_special("inf", x[1], FP32)
    if x[0] == "inf":
        return pack_special("inf", x[1], FP32)
    if y[0] == "inf":
        return pack_special("inf", y[1], FP32)
    if x[0] == "zero" and y[0] == "zero":
        return pack_special("zero", x[1] & y[1], FP32)
    if x[0] == "zero":
        return round_pack(y[1], y[2], y[3], FP32)
    if y[0] == "zero":
        return round_pack(x[1], x[2], x[3], FP32)
    base = min(x[3], y[3])
    total = (-1) ** x[1] * (x[2] << (x[3] - base)) + (-1) ** y[1] * (y[2] << (y[3] - base))
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), base, FP32)


def multiply(a, fmt_a, b, fmt_b, fmt_out):
    x = decode(a, fmt_a)
    y = decode(b, fmt_b)
    if x[0] == "nan" or y[0] == "nan":
        return pack_special("nan", 0, fmt_out)
    sign = (x[1] ^ y[1])
    if x[0] == "inf" or y[0] == "inf":
        if x[0] == "zero" or y[0] == "zero":
            return pack_special("nan", 0, fmt_out)
        return pack_special("inf", sign, fmt_out)
    if x[0] == "zero" or y[0] == "zero":
        return pack_special("zero", sign, fmt_out)
    return round_pack(sign, x[2] * y[2], x[3] + y[3], fmt_out)


def fp32_mul(a, b):
    return multiply(a, FP32, b, FP32, FP32)


def fp32_div(a, b):
    x = decode(a, FP32)
    y = decode(b, FP32)
    if x[0] == "nan" or y[0] == "nan":
        return FP32_NAN
    sign = x[1] ^ y[1]
    if x[0] == "inf":
        if y[0] == "inf":
            return FP32_NAN
        return pack_special("inf", sign, FP32)
    if y[0] == "inf":
        return pack_special("zero", sign, FP32)
    if y[0] == "zero":
        if x[0] == "zero":
            return FP32_NAN
        return pack_special("inf", sign, FP32)
    if x[0] == "zero":
        return pack_special("zero", sign, FP32)
    shift = 28 + y[2].bit_length() - x[2].bit_length()
    quotient, remainder = divmod(x[2] << shift, y[2])
    return round_pack(sign, quotient, x[3] - y[3] - shift, FP32, remainder != 0)


def fp32_sqrt(a):
    x = decode(a, FP32)
    if x[0] == "nan":
        return FP32_NAN
    if x[0] == "zero":
        return pack_special("zero", x[1], FP32)
    if x[1]:
        return FP32_NAN
    if x[0] == "inf":
        return pack_special("inf", 0, FP32)
    mantissa, exponent = x[2], x[3]
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1
    mantissa <<= 60
    exponent -= 60
    root = isqrt(mantissa)
    return round_pack(0, root, exponent // 2, FP32, root * root != mantissa)


# BF16 conversions

def widen(bf16):
    kind = decode(bf16, BF16)
    if kind[0] == "zero":
        return kind[1] << 31
    return bf16 << 16


def round_bf16(fp32):
    x = decode(fp32, FP32)
    if x[0] != "num":
        return pack_special(x[0], x[1] if len(x) > 1 else 0, BF16)
    return round_pack(x[1], x[2], x[3], BF16)


def rescale_bf16(value, scale):
    return multiply(value, FP32, scale, FP32, BF16)


def is_nan32(bits):
    return decode(bits, FP32)[0] == "nan"


# scalar unit

def local_sum(partials):
    return fp32_add(fp32_add(partials[0], partials[1]), fp32_add(partials[2], partials[3]))


def group_scale(global_sum, max_norm, eps):
    """Return (scale, nonfinite) for a returned global sum."""
    s = decode(global_sum, FP32)
    if s[0] in ("nan", "inf") or (s[0] == "num" and s[1]):
        return FP32_ONE, 1
    root = fp32_sqrt(global_sum)
    divisor = fp32_add(root, eps)
    quotient = fp32_div(max_norm, divisor)
    return min_num_one(quotient), 0


def group_clipped(global_sum, max_norm, eps):
    """Return 1 when the divide step writes a quotient below 1.0 as the group's scale."""
    s = decode(global_sum, FP32)
    if s[0] in ("nan", "inf") or (s[0] == "num" and s[1]):
        return 0
    quotient = fp32_div(max_norm, fp32_add(fp32_sqrt(global_sum), eps))
    if is_nan32(quotient):
        return 0
    return int(bool(quotient >> 31) or quotient < FP32_ONE)


def clipped_count(flags):
    return min(CLIPPED_MOST, sum(flags))


def min_num_one(q):
    if is_nan32(q):
        return FP32_ONE
    # negative values and both zeros are below 1.0, and positive values order as their bits
    if q >> 31 or q < FP32_ONE:
        return q
    return FP32_ONE


# beats

def beat_elements(beat):
    return [beat >> (16 * i) & 0xFFFF for i in range(BEAT_ELEMENTS)]


def elements_beat(elements):
    beat = 0
    for i, element in enumerate(elements):
        beat |= element << (16 * i)
    return beat


def forward_beat(peer, local):
    p = beat_elements(peer)
    l = beat_elements(local)
    return elements_beat([round_bf16(fp32_add(widen(p[i]), widen(l[i]))) for i in range(BEAT_ELEMENTS)])


def start_beat(local):
    return forward_beat(elements_beat([BF16_NEG_ZERO] * BEAT_ELEMENTS), local)


class Shard:
    """One group's stored FP32 shard and the lanes' sum-of-squares state."""

    def __init__(self):
        self.words = []
        self.accumulators = [[0] * SOS_ACCUMULATORS for _ in range(LANES)]

    def store(self, peer, local):
        p = beat_elements(peer)
        l = beat_elements(local)
        sums = [fp32_add(widen(p[i]), widen(l[i])) for i in range(BEAT_ELEMENTS)]
        word = len(self.words)
        self.words.append(sums)
        for lane in range(LANES):
            squares = []
            for j in range(SLICE_ELEMENTS):
                rounded = widen(round_bf16(sums[SLICE_ELEMENTS * lane + j]))
                squares.append(fp32_mul(rounded, rounded))
            term = fp32_add(fp32_add(squares[0], squares[1]), fp32_add(squares[2], squares[3]))
            slot = word % SOS_ACCUMULATORS
            self.accumulators[lane][slot] = fp32_add(self.accumulators[lane][slot], term)

    def partials(self):
        return [local_sum(acc) for acc in self.accumulators]

    def rescale(self, word, scale):
        return elements_beat([rescale_bf16(v, scale) for v in self.words[word]])


# group schedule

def phase_order(groups):
    if groups == 1:
        return [("RS", 0), ("AG", 0)]
    order = [("RS", 0), ("RS", 1), ("AG", 0)]
    for g in range(2, groups):
        order += [("RS", g), ("AG", g - 1)]
    order.append(("AG", groups - 1))
    return order


def rs_action(q, ring_size, position):
    if q == position:
        return "start"
    if q == (position + 1) % ring_size:
        return "store"
    return "forward"


def ag_action(q, ring_size, position):
    if q == (position + 1) % ring_size:
        return "rescale"
    if q == (position + 2) % ring_size:
        return "last"
    return "cut"


def run(ring_size, position, groups, max_norm, eps, local, receive, global_sums):
    """Expected engine behaviour for one run.

    local: the gradient stream, groups * ring_size * 512 beats in order.
    receive: the beats the upstream neighbour sends, in order.
    global_sums: returns the FP32 global sum of a group, given its number
    and its local sum.
    Returns a dict of the expected streams and status.
    """
    transmit = []
    clipped = []
    local_sums = []
    returned = []
    scales = []
    nonfinite = []
    clipped_groups = []
    shards = {}
    local_index = 0
    receive_index = 0
    for phase, g in phase_order(groups):
        if phase == "RS":
            shard = Shard()
            for q in range(ring_size):
                action = rs_action(q, ring_size, position)
                for b in range(CHUNK_BEATS):
                    mine = local[local_index]
                    local_index += 1
                    if action == "start":
                        transmit.append(start_beat(mine))
                        continue
                    peer = receive[receive_index]
                    receive_index += 1
                    if action == "store":
                        shard.store(peer, mine)
                    else:
                        transmit.append(forward_beat(peer, mine))
            shards[g] = shard
            total = local_sum(shard.partials())
            local_sums.append(total)
            back = global_sums(g, total)
            returned.append(back)
            scale, flag = group_scale(back, max_norm, eps)
            scales.append(scale)
            nonfinite.append(flag)
            clipped_groups.append(group_clipped(back, max_norm, eps))
        else:
            shard = shards.pop(g)
            for q in range(ring_size):
                action = ag_action(q, ring_size, position)
                for b in range(CHUNK_BEATS):
                    if action == "rescale":
                        beat = shard.rescale(b, scales[g])
                        transmit.append(beat)
                        clipped.append(beat)
                        continue
                    peer = receive[receive_index]
                    receive_index += 1
                    clipped.append(peer)
                    if action == "cut":
                        transmit.append(peer)
    assert local_index == len(local)
    assert receive_index == len(receive)
    return {
        "transmit": transmit,
        "clipped": clipped,
        "local_sums": local_sums,
        "global_sums": returned,
        "scales": scales,
        "nonfinite": nonfinite,
        "status_nonfinite": int(any(nonfinite)),
        "clipped_groups": clipped_groups,
        "status_clipped": clipped_count(clipped_groups),
    }


# the examples of the specification's common rules
EXAMPLES = [
    ("round_bf16(0x3F808000)", lambda: round_bf16(0x3F808000), 0x3F80),
    ("round_bf16(0x3F818000)", lambda: round_bf16(0x3F818000), 0x3F82),
    ("round_bf16(0x7F7F8000)", lambda: round_bf16(0x7F7F8000), 0x7F80),
    ("round_bf16(0x7F7FFFFF)", lambda: round_bf16(0x7F7FFFFF), 0x7F80),
    ("round_bf16(0x807FFFFF)", lambda: round_bf16(0x807FFFFF), 0x8000),
    ("round_bf16(0xFFC00001)", lambda: round_bf16(0xFFC00001), 0x7FC0),
    ("fp32_add(0x3F800000, 0xBF800000)", lambda: fp32_add(0x3F800000, 0xBF800000), 0x00000000),
    ("fp32_add(0x80000001, 0x80000000)", lambda: fp32_add(0x80000001, 0x80000000), 0x80000000),
    ("fp32_add(0x00FFFFFF, 0x80800001)", lambda: fp32_add(0x00FFFFFF, 0x80800001), 0x00000000),
    ("fp32_add(0x7F7FFFFF, 0x73000000)", lambda: fp32_add(0x7F7FFFFF, 0x73000000), 0x7F800000),
    ("rescale 0x00800000 by 0x3F7FC000", lambda: rescale_bf16(0x00800000, 0x3F7FC000), 0x0080),
    ("rescale 0x00800000 by 0x3F7F0000", lambda: rescale_bf16(0x00800000, 0x3F7F0000), 0x0000),
    ("rescale 0x3F808001 by 0x3F7FFFFF", lambda: rescale_bf16(0x3F808001, 0x3F7FFFFF), 0x3F81),
    ("scale with max_norm = eps = 0 and S = 0", lambda: group_scale(0, 0, 0)[0], FP32_ONE),
]

# cases of the clipped-group count
CLIPPED_EXAMPLES = [
    ("quotient 0.5", lambda: group_clipped(0x41800000, 0x40000000, 0), 1),
    ("quotient exactly 1.0", lambda: group_clipped(0x40800000, 0x40000000, 0), 0),
    ("quotient just below 1.0", lambda: group_clipped(0x40800004, 0x40000000, 0), 1),
    ("quotient above 1.0", lambda: group_clipped(0x3F800000, 0x40000000, 0), 0),
    ("NaN sum", lambda: group_clipped(0x7FC00000, 0x40000000, 0), 0),
    ("infinite sum", lambda: group_clipped(0x7F800000, 0x40000000, 0), 0),
    ("negative sum", lambda: group_clipped(0xBF800000, 0x40000000, 0), 0),
    ("zero sum, max_norm / eps below 1.0", lambda: group_clipped(0, 0x3F000000, 0x3F800000), 1),
    ("zero sum, max_norm / eps above 1.0", lambda: group_clipped(0, 0x40000000, 0x3F800000), 0),
    ("negative zero sum, max_norm / eps below 1.0", lambda: group_clipped(0x80000000, 0x3F000000, 0x3F800000), 1),
    ("subnormal sum taken as zero", lambda: group_clipped(0x00000005, 0x3F000000, 0x3F800000), 1),
    ("zero sum with max_norm = eps = 0", lambda: group_clipped(0, 0, 0), 0),
    ("zero sum with eps = 0", lambda: group_clipped(0, 0x40000000, 0), 0),
    ("negative quotient", lambda: group_clipped(0x41800000, 0xBF000000, 0), 1),
    ("count of 300 clipped groups", lambda: clipped_count([1] * 300), 255),
]

if __name__ == "__main__":
    EXAMPLES += CLIPPED_EXAMPLES
    wrong = [(text, result(), expected) for text, result, expected in EXAMPLES if result() != expected]
    for text, got, expected in wrong:
        print("%s gives %x, the specification %x" % (text, got, expected))
    print("%d of %d examples agree" % (len(EXAMPLES) - len(wrong), len(EXAMPLES)))
    sys.exit(1 if wrong else 0)
