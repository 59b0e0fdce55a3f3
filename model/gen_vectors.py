"""Writes the bench's cases into tests/cases/ (python3 model/gen_vectors.py).

A case is 256-bit words for $readmemh: a header, one word a group for the
scalar port, the local stream, the beats the upstream engine sends, and the
expected ltx and gout streams. Cases named clip_ also carry the model's
clipped-group count in header bits 111 to 104, marked by header bit 97, and
each group's clipped flag in bit 113 of its word.
"""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import are_model as m

MAGIC = 0x41524531
MAX_WORDS = 32768
# clip_ cases run only on the bench of the revisions with the clipped-group count, which holds twice as many words
CLIP_MAX_WORDS = 65536
DEFAULT_EPS = 0x358637BD


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# random elements

def random_normal(rng, low, high):
    exponent = rng.randint(low, high) + 127
    return rng.getrandbits(1) << 15 | exponent << 7 | rng.getrandbits(7)


def random_element(rng, specials, low=-8, high=5):
    r = rng.random()
    if specials:
        if r < specials:
            return rng.getrandbits(1) << 15 | 0x7F80 | rng.randint(1, 127)
        if r < 2 * specials:
            return rng.getrandbits(1) << 15 | 0x7F80
        if r < 4 * specials:
            return random_normal(rng, 123, 127)
    r = rng.random()
    if r < 0.04:
        return rng.getrandbits(1) << 15
    if r < 0.07:
        return rng.getrandbits(1) << 15 | rng.randint(1, 127)
    if r < 0.09:
        return random_normal(rng, -126, -121)
    return random_normal(rng, low, high)


def partner_element(rng, local, specials, low=-8, high=5):
    """An upstream element, sometimes chosen to cancel or tie with the local one."""
    r = rng.random()
    exponent = local >> 7 & 0xFF
    if 9 < exponent < 250:
        if r < 0.03:
            return local ^ 0x8000
        if r < 0.05:
            return (local ^ 0x8000) + rng.choice([-1, 1])
        if r < 0.07:
            # half a unit in the last place of the local value
            return rng.getrandbits(1) << 15 | (exponent - 8) << 7
        if r < 0.08:
            return rng.getrandbits(1) << 15 | (exponent - rng.randint(8, 24)) << 7 | rng.getrandbits(7)
    return random_element(rng, specials, low, high)


def slot_range(word):
    """Store values grow with the accumulator slot of their word, so the grouping of the partial shows."""
    low = -10 + 5 * (word % m.SOS_ACCUMULATORS)
    return low, low + 6


def random_beat(rng, specials, low=-8, high=5):
    return m.elements_beat([random_element(rng, specials, low, high) for _ in range(m.BEAT_ELEMENTS)])


def partner_beat(rng, local, specials, low=-8, high=5):
    return m.elements_beat([partner_element(rng, e, specials, low, high) for e in m.beat_elements(local)])


def passed_beat(rng):
    elements = []
    for _ in range(m.BEAT_ELEMENTS):
        if rng.random() < 0.1:
            elements.append(rng.getrandbits(16))
        else:
            elements.append(random_normal(rng, -126, 127))
    return m.elements_beat(elements)


def grouping_pattern(rng):
    """Four store words per lane whose squares give a partial, and lane partials whose sum,
    that differ under any other pairing of the accumulators or of the lanes."""

    def square(value):
        wide = m.widen(value)
        return m.fp32_mul(wide, wide)

    def paired(values, order):
        acc = [0] * 4
        for k in range(4):
            acc[order[k]] = m.fp32_add(acc[order[k]], values[k])
        return m.local_sum(acc)

    others = ([1, 2, 3, 0], [0, 2, 1, 3])
    while True:
        lanes = []
        partials = []
        while len(lanes) < m.LANES:
            xs = [random_normal(rng, -12, 7) & 0x7FFF for _ in range(4)]
            squares = [square(x) for x in xs]
            base = paired(squares, [0, 1, 2, 3])
            if all(paired(squares, order) != base for order in others):
                lanes.append(xs)
                partials.append(base)
        base = paired(partials, [0, 1, 2, 3])
        if all(paired(partials, order) != base for order in others):
            return lanes


def inject(beat, element, value):
    return beat & ~(0xFFFF << (16 * element)) | value << (16 * element)


# streams

def make_streams(rng, ring_size, position, groups, specials, store_inject, sparse_store):
    local = []
    receive = []
    pattern = grouping_pattern(rng) if sparse_store else None
    for phase, g in m.phase_order(groups):
        if phase == "RS":
            for q in range(ring_size):
                action = m.rs_action(q, ring_size, position)
                store = action == "store"
                for b in range(m.CHUNK_BEATS):
                    low, high = slot_range(b) if store else (-8, 5)
                    mine = random_beat(rng, 0 if store else specials, low, high)
                    if store and (g, b) in store_inject:
                        mine = inject(mine, *store_inject[(g, b)])
                    if store and pattern and g == 0:
                        # zeros of either sign and subnormals, with the pattern in words 0 to 3
                        mine = m.elements_beat([rng.getrandbits(1) << 15 | (rng.getrandbits(7) if rng.random() < 0.2 else 0)
                                                for _ in range(m.BEAT_ELEMENTS)])
                        if b < 4:
                            for lane in range(m.LANES):
                                mine = inject(mine, m.SLICE_ELEMENTS * lane + b % m.SLICE_ELEMENTS, pattern[lane][b])
                        local.append(mine)
                        receive.append(m.elements_beat([m.BF16_NEG_ZERO] * m.BEAT_ELEMENTS))
                        continue
                    local.append(mine)
                    if action != "start":
                        receive.append(partner_beat(rng, mine, 0 if store else specials, low, high))
        else:
            for q in range(ring_size):
                if m.ag_action(q, ring_size, position) != "rescale":
                    receive.extend(passed_beat(rng) for _ in range(m.CHUNK_BEATS))
    return local, receive


def sum_policy(rng, kinds, max_norm):
    """Global sum of each group: local sum plus a positive amount, a small sum, or given bits."""

    def choose(g, total):
        kind = kinds[g % len(kinds)]
        if isinstance(kind, int):
            return kind
        x = m.decode(total, m.FP32)
        if kind == "scaled":
            if x[0] in ("nan", "inf"):
                return total
            extra = fp32_bits(max(abs(fp32_value(total)), 1.0) * rng.uniform(0.1, 3.0))
            return m.fp32_add(total, extra)
        if kind == "negative":
            return fp32_bits(-(abs(fp32_value(total)) + 1.0)) if x[0] == "num" else NEG_INF
        if kind == "unit":
            norm = abs(fp32_value(max_norm))
            return fp32_bits((norm * rng.uniform(0.05, 0.9)) ** 2)
        if kind == "clip":
            norm = abs(fp32_value(max_norm))
            return fp32_bits((norm * rng.uniform(2.0, 40.0)) ** 2)
        raise ValueError(kind)

    return choose


def build(name, ring_size, position, groups, seed, max_norm=None, eps=DEFAULT_EPS,
          sums=("scaled", "scaled", "unit"), specials=0.005, store_inject=None, sparse_store=False,
          max_words=MAX_WORDS):
    rng = random.Random(seed)
    if max_norm is None:
        max_norm = fp32_bits(rng.uniform(1.0, 100.0))
    local, receive = make_streams(rng, ring_size, position, groups, specials, store_inject or {}, sparse_store)
    expected = m.run(ring_size, position, groups, max_norm, eps, local, receive,
                     sum_policy(rng, list(sums), max_norm))
    words = []
    header = (ring_size | position << 8 | groups << 16 | max_norm << 32 | eps << 64
              | expected["status_nonfinite"] << 96)
    words.append(header)
    for g in range(groups):
        words.append(expected["local_sums"][g] | expected["global_sums"][g] << 32
                      | rng.getrandbits(16) << 64 | expected["scales"][g] << 80
                      | expected["nonfinite"][g] << 112)
    words += local
    words += receive
    words += expected["transmit"]
    words += expected["clipped"]
    assert len(words) <= max_words, name
    words[0] |= len(words) << 192 | MAGIC << 224
    return words, expected


def write(folder, name, words, ring_size, position, groups, expected, clipped=False):
    path = os.path.join(folder, name + ".hex")
    with open(path, "w") as out:
        out.write("// generated by model/gen_vectors.py from model/are_model.py; do not edit\n")
        out.write("// ring size %d, position %d, groups %d\n" % (ring_size, position, groups))
        for g in range(groups):
            out.write("// group %d: local sum %08x, global sum %08x, scale %08x, nonfinite %d%s\n"
                      % (g, expected["local_sums"][g], expected["global_sums"][g],
                         expected["scales"][g], expected["nonfinite"][g],
                         ", clipped %d" % expected["clipped_groups"][g] if clipped else ""))
        if clipped:
            out.write("// clipped groups %d\n" % expected["status_clipped"])
        for word in words:
            out.write("%064x\n" % word)


NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

CASES = [
    # name, ring size, position, groups, options
    ("workload", 4, 1, 3, dict(seed=11)),
    ("ring2_p0", 2, 0, 2, dict(seed=21)),
    ("ring2_p1", 2, 1, 2, dict(seed=22, sparse_store=True)),
    ("ring3_p0", 3, 0, 3, dict(seed=31)),
    ("ring3_p2", 3, 2, 2, dict(seed=32)),
    ("ring4_p2", 4, 2, 3, dict(seed=42)),
    ("groups1_n3p1", 3, 1, 1, dict(seed=51)),
    ("groups1_n2p0", 2, 0, 1, dict(seed=52, sums=("scaled",), sparse_store=True)),
    ("groups1_n8p5", 8, 5, 1, dict(seed=53)),
    ("groups2_n4p0", 4, 0, 2, dict(seed=61)),
    ("nonfinite_sums", 2, 1, 6, dict(
        seed=71,
        sums=(NAN, POS_INF, "negative", 0x00000000, NEG_INF, 0x80000010),
        store_inject={(3, 17): (5, 0x7F80), (5, 300): (12, 0xFFC1), (1, 40): (14, 0xFF80), (4, 77): (2, 0x7F80),
                      (2, 500): (9, 0xFF80)})),
    ("nonfinite_zero", 2, 0, 3, dict(seed=72, max_norm=0, eps=0,
                                     sums=(0x00000000, "scaled", 0x80000000))),
    ("nonfinite_negative_norm", 2, 1, 2, dict(seed=73, max_norm=0xBF000000, eps=0x00000005,
                                              sums=("scaled", 0x7FA00000))),
    # a quotient just below 2^128, one that overflows, and a zero divisor, with a negative max_norm that
    # makes the scale huge
    ("nonfinite_huge_norm", 2, 0, 3, dict(seed=74, max_norm=0xFF000000, eps=0,
                                          sums=(0x3F100000, 0x0D800000, 0x00000000))),
    ("nonfinite_tiny_norm", 2, 1, 1, dict(seed=75, max_norm=0x00800000, eps=0, sums=("scaled",))),
    ("nonfinite_infinite_norm", 2, 0, 1, dict(seed=76, max_norm=0x7F800000, sums=("scaled",))),
    ("ahb_config", 3, 2, 1, dict(seed=81, eps=0x3A83126F)),
    ("reset_sweep", 2, 1, 1, dict(seed=91)),
    ("reset_traffic", 2, 1, 2, dict(seed=92)),
    ("random_stalls", 3, 1, 3, dict(seed=101, specials=0.01)),
]


# clipped, unclipped, nonfinite and zero-sum groups; each case states the flags that its sums must give
CLIP_CASES = [
    # a quotient of exactly 1.0 (S = 4.0), one just below it, and a zero sum that divides by eps = 0
    ("clip_mixed", 2, 1, 8, (1, 0, 0, 0, 0, 1, 0, 1), dict(
        seed=111, max_norm=0x40000000, eps=0,
        sums=("clip", "unit", NAN, 0x00000000, 0x40800000, 0x40800004, NEG_INF, "clip"))),
    # eps above max_norm, so a zero sum of either sign, or a subnormal one, clips
    ("clip_zero_sum", 2, 0, 4, (1, 1, 0, 1), dict(
        seed=112, max_norm=0x3F000000, eps=0x3F800000,
        sums=(0x00000000, 0x00000005, POS_INF, 0x80000000))),
    ("clip_every", 2, 0, 8, (1,) * 8, dict(seed=113, sums=("clip",))),
]


def add_clipped(words, groups, expected):
    words[0] |= 1 << 97 | expected["status_clipped"] << 104
    for g in range(groups):
        words[1 + g] |= expected["clipped_groups"][g] << 113


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for name, ring_size, position, groups, options in CASES:
        words, expected = build(name, ring_size, position, groups, **options)
        write(folder, name, words, ring_size, position, groups, expected)
        print("%-24s N=%d p=%d G=%d words=%d" % (name, ring_size, position, groups, len(words)))
    for name, ring_size, position, groups, flags, options in CLIP_CASES:
        words, expected = build(name, ring_size, position, groups, max_words=CLIP_MAX_WORDS, **options)
        if tuple(expected["clipped_groups"]) != flags:
            raise SystemExit("%s: the sums give clipped flags %s, not %s" % (name, expected["clipped_groups"], flags))
        add_clipped(words, groups, expected)
        write(folder, name, words, ring_size, position, groups, expected, clipped=True)
        print("%-24s N=%d p=%d G=%d words=%d clipped=%d" % (name, ring_size, position, groups, len(words),
                                                             expected["status_clipped"]))


if __name__ == "__main__":
    main()
