"""Tests of the reference model against hand-worked cases and exact rational arithmetic."""

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import opa_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"
TOP_CASES = ["special_values", "fp16_mix", "rotations", "short_commands", "random_mix", "overflow",
             "far_path_2", "far_path_24", "far_path_25_26"]

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


# Exact reference, written apart from the model

def decode(bits):
    """Return ('nan',), ('inf', negative), ('zero', negative) or ('finite', Fraction)."""
    negative = bool(bits >> 31)
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return ("nan",) if fraction else ("inf", negative)
    if field == 0:
        return ("zero", negative)
    value = Fraction(0x800000 + fraction) * Fraction(2) ** (field - 150)
    return ("finite", -value if negative else value)


def encode(value):
    """Round a non-zero Fraction to FP32, nearest even, tininess after rounding."""
    negative = value < 0
    magnitude = -value if negative else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1

    sign = 0x80000000 if negative else 0
    if exponent > 127:
        return sign | POS_INF
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (whole - (1 << 23))


def exact(numerator, denominator=1):
    """FP32 pattern of a value that must be exactly representable."""
    value = Fraction(numerator, denominator)
    if value == 0:
        return POS_ZERO
    bits = encode(value)
    assert decode(bits) == ("finite", value)
    return bits


def reference_add(a, b, subtract=False):
    if subtract:
        b ^= 0x80000000
    left, right = decode(a), decode(b)
    if left[0] == "nan" or right[0] == "nan":
        return QNAN
    if left[0] == "inf" and right[0] == "inf":
        return QNAN if left[1] != right[1] else (NEG_INF if left[1] else POS_INF)
    for side in (left, right):
        if side[0] == "inf":
            return NEG_INF if side[1] else POS_INF
    if left[0] == "zero" and right[0] == "zero":
        return NEG_ZERO if left[1] and right[1] else POS_ZERO
    total = sum(side[1] for side in (left, right) if side[0] == "finite")
    if total == 0:
        return POS_ZERO
    return encode(total)


def reference_mul(a, b):
    left, right = decode(a), decode(b)
    if left[0] == "nan" or right[0] == "nan":
        return QNAN
    negative = bool((a ^ b) >> 31)
    kinds = {left[0], right[0]}
    if "inf" in kinds:
        return QNAN if "zero" in kinds else (NEG_INF if negative else POS_INF)
    if "zero" in kinds:
        return NEG_ZERO if negative else POS_ZERO
    return encode(left[1] * right[1])


def reference_widen(half):
    negative = bool(half >> 15)
    field = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if field == 0x1F:
        return QNAN if fraction else (NEG_INF if negative else POS_INF)
    if field == 0:
        value = Fraction(fraction, 1 << 24)
    else:
        value = Fraction(0x400 + fraction) * Fraction(2) ** (field - 25)
    if value == 0:
        return NEG_ZERO if negative else POS_ZERO
    return encode(-value if negative else value)


def read_hex(name):
    words = []
    for line in (CASES / name).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    return words[1:1 + words[0]], words[0]


# FP32 add, worked cases

ADD_CASES = [
    # integers and exact sums
    (ONE, ONE, False, TWO),
    (exact(3), ONE, True, TWO),
    (exact(3), exact(5), False, exact(8)),
    # 1 + 2**-24 is a tie and stays at the even 1.0
    (ONE, exact(1, 1 << 24), False, ONE),
    # (1 + 2**-23) + 2**-24 ties up to the even 1 + 2**-22
    (0x3F800001, exact(1, 1 << 24), False, 0x3F800002),
    # just above the tie rounds up
    (ONE, 0x33800001, False, 0x3F800001),
    # signed zeros
    (ONE, ONE, True, POS_ZERO),
    (MINUS_ONE, ONE, False, POS_ZERO),
    (NEG_ZERO, NEG_ZERO, False, NEG_ZERO),
    (POS_ZERO, NEG_ZERO, False, POS_ZERO),
    (NEG_ZERO, POS_ZERO, True, NEG_ZERO),
    (NEG_ZERO, NEG_ZERO, True, POS_ZERO),
    # subnormal inputs flush to zeros of their own sign
    (0x00000001, 0x00000001, False, POS_ZERO),
    (0x80000001, 0x80000001, False, NEG_ZERO),
    (0x80000001, 0x00000001, False, POS_ZERO),
    (0x807FFFFF, NEG_ZERO, False, NEG_ZERO),
    (0x00400000, ONE, False, ONE),
    # flush boundary
    (0x01000000, MIN_NORMAL, True, MIN_NORMAL),
    (0x00800001, MIN_NORMAL, True, POS_ZERO),
    (MIN_NORMAL, 0x00800001, True, NEG_ZERO),
    (0x00C00000, 0x01000000, True, NEG_ZERO),
    (0x80C00000, 0x81000000, True, POS_ZERO),
    # overflow
    (MAX, MAX, False, POS_INF),
    (0xFF7FFFFF, MAX, True, NEG_INF),
    (MAX, 0x73000000, False, POS_INF),
    (MAX, 0x72FFFFFF, False, MAX),
    # infinities and NaNs
    (POS_INF, NEG_INF, False, QNAN),
    (POS_INF, POS_INF, True, QNAN),
    (POS_INF, POS_INF, False, POS_INF),
    (NEG_INF, MAX, False, NEG_INF),
    (ONE, POS_INF, True, NEG_INF),
    (0x7F800001, ONE, False, QNAN),
    (0xFFC00000, POS_ZERO, False, QNAN),
    (ONE, 0xFFFFFFFF, True, QNAN),
]


@pytest.mark.parametrize("a, b, subtract, expected", ADD_CASES)
def test_add_worked(a, b, subtract, expected):
    assert m.fp32_add(a, b, subtract) == expected


# FP32 multiply, worked cases

MUL_CASES = [
    (exact(3), exact(5), exact(15)),
    (exact(-7), exact(9), exact(-63)),
    (exact(3, 2), exact(3, 2), exact(9, 4)),
    # 3 * (1 + 2**-23) = 2 * (1.5 + 1.5 * 2**-23), a tie that rounds up to even
    (exact(3), 0x3F800001, 0x40400002),
    # 3 * (1 + 3 * 2**-23), a tie that rounds down to even
    (exact(3), 0x3F800003, 0x40400004),
    # (1 + 2**-23)**2 = 1 + 2**-22 + 2**-46 rounds down
    (0x3F800001, 0x3F800001, 0x3F800002),
    # 2**-63 * 2**-63 = 2**-126 is kept
    (0x20000000, 0x20000000, MIN_NORMAL),
    # (1 + 2**-23)(1 - 2**-23) * 2**-126 rounds up to 2**-126 and is kept
    (0x20000001, 0x1FFFFFFE, MIN_NORMAL),
    (0xA0000001, 0x1FFFFFFE, 0x80800000),
    # (1 - 2**-24) * 2**-126 is exact but below 2**-126, so it is flushed
    (0x20000000, 0x1FFFFFFF, POS_ZERO),
    (0x20000000, 0x9FFFFFFF, NEG_ZERO),
    (0x20000000, 0x1F800000, POS_ZERO),
    # overflow
    (0x5F800000, 0x5F800000, POS_INF),
    (MAX, ONE, MAX),
    (MAX, 0x3F800001, POS_INF),
    (MAX, 0xC0000000, NEG_INF),
    # zeros, infinities, NaNs
    (NEG_ZERO, exact(5), NEG_ZERO),
    (exact(-3), POS_ZERO, NEG_ZERO),
    (NEG_ZERO, NEG_ZERO, POS_ZERO),
    (POS_ZERO, POS_INF, QNAN),
    (NEG_INF, NEG_ZERO, QNAN),
    (POS_INF, exact(-2), NEG_INF),
    (NEG_INF, NEG_INF, POS_INF),
    (0x7FA00000, POS_ZERO, QNAN),
    (0xFFC00000, ONE, QNAN),
    # subnormal inputs
    (0x00000001, POS_INF, QNAN),
    (0x807FFFFF, exact(2), NEG_ZERO),
    (0x00400000, 0x7E800000, POS_ZERO),
]


@pytest.mark.parametrize("a, b, expected", MUL_CASES)
def test_mul_worked(a, b, expected):
    assert m.fp32_mul(a, b) == expected
    assert m.fp32_mul(b, a) == expected


# FP16 widening

WIDEN_CASES = [
    (0x0000, POS_ZERO),
    (0x8000, NEG_ZERO),
    (0x3C00, ONE),
    (0xC000, 0xC0000000),
    (0x3555, 0x3EAAA000),
    # smallest subnormal 2**-24 and largest subnormal 1023 * 2**-24
    (0x0001, 0x33800000),
    (0x8001, 0xB3800000),
    (0x03FF, 0x387FC000),
    (0x0200, 0x38000000),
    (0x0400, 0x38800000),
    # largest finite 65504
    (0x7BFF, 0x477FE000),
    (0xFBFF, 0xC77FE000),
    (0x7C00, POS_INF),
    (0xFC00, NEG_INF),
    (0x7E00, QNAN),
    (0x7C01, QNAN),
    (0xFE01, QNAN),
    (0xFFFF, QNAN),
]


@pytest.mark.parametrize("half, expected", WIDEN_CASES)
def test_widen_worked(half, expected):
    assert m.fp16_widen(half) == expected


def test_widen_every_pattern():
    misses = [half for half in range(1 << 16) if m.fp16_widen(half) != reference_widen(half)]
    assert not misses, [f"{half:04x}" for half in misses[:10]]


# Cross-check against exact arithmetic

EDGE_PATTERNS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x01000000, 0x3F7FFFFF, ONE, 0x3F800001, 0xBF800000, 0x33800000, 0x33800001,
    0x337FFFFF, 0x1FFFFFFF, 0x20000000, 0x20000001, 0x5F800000, 0x5F7FFFFF, 0x7F000000,
    MAX, 0xFF7FFFFF, 0x73000000, POS_INF, NEG_INF, QNAN, 0x7F800001, 0xFFFFFFFF,
]


def random_patterns(seed, count):
    source = random.Random(seed)
    patterns = []
    for _ in range(count):
        style = source.getrandbits(2)
        if style == 0:
            patterns.append(source.getrandbits(32))
        elif style == 1:
            patterns.append(source.choice(EDGE_PATTERNS) ^ source.getrandbits(3))
        else:
            field = source.choice([1, 2, 3, 60, 63, 64, 120, 127, 130, 190, 253, 254])
            patterns.append((source.getrandbits(1) << 31) | (field << 23)
                            | source.getrandbits(23))
    return patterns


def near_operand(source, a, subtract):
    """An operand close to -a (or to a when subtracting), for cancellation and ties."""
    field = (a >> 23) & 0xFF
    shift = source.choice([0, 0, 1, 24, 25])
    field = max(0, field - shift)
    fraction = (a & 0x7FFFFF) ^ source.getrandbits(source.randint(0, 23))
    sign = ((a >> 31) ^ 1 ^ int(subtract)) if source.getrandbits(1) else (a >> 31)
    return (sign << 31) | (field << 23) | fraction


def test_add_against_fractions():
    source = random.Random(11)
    left = random_patterns(12, 4000)
    right = random_patterns(13, 4000)
    pairs = [(a, b, bool(source.getrandbits(1))) for a, b in zip(left, right)]
    pairs += [(a, b, subtract) for a in EDGE_PATTERNS for b in EDGE_PATTERNS
              for subtract in (False, True)]
    for a in random_patterns(14, 2000):
        subtract = bool(source.getrandbits(1))
        pairs.append((a, near_operand(source, a, subtract), subtract))
    misses = [(a, b, s) for a, b, s in pairs if m.fp32_add(a, b, s) != reference_add(a, b, s)]
    assert not misses, [f"{a:08x} {'-' if s else '+'} {b:08x}" for a, b, s in misses[:10]]


def test_mul_against_fractions():
    pairs = list(zip(random_patterns(21, 4000), random_patterns(22, 4000)))
    pairs += [(a, b) for a in EDGE_PATTERNS for b in EDGE_PATTERNS]
    source = random.Random(23)
    for _ in range(1000):
        sig_a = source.randint((1 << 23) + 1, (1 << 24) - 1)
        sig_b = ((1 << 47) - 1) // sig_a
        field_a = source.randint(1, 126)
        pairs.append(((field_a << 23) | (sig_a - (1 << 23)),
                      ((127 - field_a) << 23) | (sig_b - (1 << 23))))
    misses = [(a, b) for a, b in pairs if m.fp32_mul(a, b) != reference_mul(a, b)]
    assert not misses, [f"{a:08x} * {b:08x}" for a, b in misses[:10]]


def test_flush_boundary_both_ways():
    """The product set near 2**-126 holds results that are kept and ones that are flushed."""
    source = random.Random(31)
    kept = flushed = 0
    for _ in range(500):
        sig_a = source.randint((1 << 23) + 1, (1 << 24) - 1)
        sig_b = ((1 << 47) - 1) // sig_a
        a = (60 << 23) | (sig_a - (1 << 23))
        b = (67 << 23) | (sig_b - (1 << 23))
        result = m.fp32_mul(a, b)
        assert result in (POS_ZERO, MIN_NORMAL)
        assert result == reference_mul(a, b)
        kept += result == MIN_NORMAL
        flushed += result == POS_ZERO
    assert kept > 50 and flushed > 50


# Committed unit vectors

def test_mul_vectors():
    vectors, count = read_hex("fp32_mul.hex")
    assert count == len(vectors) >= 4000
    misses = []
    for word in vectors:
        a, b, product = word >> 64, (word >> 32) & m.MASK32, word & m.MASK32
        if product != reference_mul(a, b):
            misses.append(f"{a:08x} * {b:08x} = {product:08x}")
    assert not misses, misses[:10]


def test_add_vectors():
    vectors, count = read_hex("fp32_add.hex")
    assert count == len(vectors) >= 4000
    misses = []
    for word in vectors:
        subtract = word >> 96
        a, b, total = (word >> 64) & m.MASK32, (word >> 32) & m.MASK32, word & m.MASK32
        assert subtract in (0, 1)
        if total != reference_add(a, b, bool(subtract)):
            misses.append(f"{subtract} {a:08x} {b:08x} = {total:08x}")
    assert not misses, misses[:10]


def test_widen_vectors():
    vectors, count = read_hex("fp16_widen.hex")
    assert count == len(vectors) >= 4000
    misses = [f"{word:016x}" for word in vectors
              if word >> 48 or (word & m.MASK32) != reference_widen(word >> 32)]
    assert not misses, misses[:10]


def test_vectors_cover_classes():
    mul, _ = read_hex("fp32_mul.hex")
    add, _ = read_hex("fp32_add.hex")
    results = [word & m.MASK32 for word in mul + add]
    for pattern in (QNAN, POS_INF, NEG_INF, POS_ZERO, NEG_ZERO, MIN_NORMAL, 0x80800000,
                    MAX, 0xFF7FFFFF):
        assert pattern in results, f"{pattern:08x}"

    # flushed non-zero exact results and exact ties
    flushed = ties = cancels = 0
    for word in mul:
        a, b = word >> 64, (word >> 32) & m.MASK32
        left, right = decode(a), decode(b)
        if left[0] == right[0] == "finite":
            value = abs(left[1] * right[1])
            flushed += value < Fraction(2) ** -126 and (word & m.MASK32) & 0x7FFFFFFF == 0
            exponent = value.numerator.bit_length() - value.denominator.bit_length()
            if value < Fraction(2) ** exponent:
                exponent -= 1
            scaled = value / Fraction(2) ** (exponent - 24)
            ties += scaled.denominator == 1 and scaled.numerator % 2 == 1
    for word in add:
        a, b = (word >> 64) & m.MASK32, (word >> 32) & m.MASK32
        left, right = decode(a), decode(b ^ ((word >> 96) << 31))
        if left[0] == right[0] == "finite" and left[1] * right[1] < 0:
            total = abs(left[1] + right[1])
            cancels += total < abs(left[1]) / (1 << 12)
    assert flushed > 200 and ties > 200 and cancels > 300, (flushed, ties, cancels)


# Datapath steps

def test_complex_product_three_multiply_form():
    # (1 + 2i)(3 + 4i) = -5 + 10i with s = 3, t = 7, u = 1
    x = m.feed_x((exact(2) << 32) | exact(1))
    y = m.feed_y((exact(4) << 32) | exact(3))
    assert x == (exact(1), exact(2), exact(3))
    assert y == (exact(3), exact(7), exact(1))
    assert m.products(x, y) == (exact(9), exact(1), exact(14))
    assert m.post_add(*m.products(x, y)) == (exact(-5), exact(10))


@pytest.mark.parametrize("rotation, expected", [
    (0, (-5, 10)), (1, (-10, -5)), (2, (5, -10)), (3, (10, 5))])
def test_rotation_of_product(rotation, expected):
    x = m.feed_x((exact(2) << 32) | exact(1))
    y = m.feed_y((exact(4) << 32) | exact(3))
    result = m.cell_update(x, y, rotation, None)
    assert result == (exact(expected[0]), exact(expected[1]))


def test_rotation_flips_signs_exactly():
    assert m.rotate(QNAN, NEG_ZERO, 1) == (POS_ZERO, QNAN)
    assert m.rotate(QNAN, POS_INF, 2) == (0xFFC00000, NEG_INF)
    assert m.rotate(POS_ZERO, QNAN, 3) == (QNAN, NEG_ZERO)


def test_conjugation_and_fp16_feed():
    # FP16 x = 1 - 2i read from bits 31:0, bits 63:32 ignored
    word = (0xDEADBEEF << 32) | (0xC000 << 16) | 0x3C00
    assert m.feed_x(word, conjugate=False, half=True) == (ONE, 0xC0000000, MINUS_ONE)
    assert m.feed_x(word, conjugate=True, half=True) == (ONE, TWO, exact(3))
    # conjugation flips the sign of a zero and a NaN too
    assert m.feed_y((POS_ZERO << 32) | ONE, conjugate=True) == (ONE, ONE, MINUS_ONE)
    assert m.feed_y((QNAN << 32) | ONE, conjugate=True)[1:] == (QNAN, QNAN)
    # widening comes before conjugation, so an FP16 NaN stays a NaN
    assert m.feed_x((0x7E00 << 16) | 0x3C00, conjugate=True, half=True)[1] == 0xFFC00000


# DR-5 directed cases, x = +inf + 0i and y = 1 + 0i

INF_X = (POS_ZERO << 32) | POS_INF
ONE_Y = (POS_ZERO << 32) | ONE


def test_inf_product_steps():
    x = m.feed_x(INF_X)
    y = m.feed_y(ONE_Y)
    assert x == (POS_INF, POS_ZERO, POS_INF)
    assert y == (ONE, ONE, MINUS_ONE)
    assert m.products(x, y) == (POS_INF, NEG_INF, POS_ZERO)
    assert m.post_add(*m.products(x, y)) == (POS_INF, QNAN)


@pytest.mark.parametrize("rotation, expected", [
    (0, (POS_INF, QNAN)), (1, (QNAN, POS_INF)), (2, (NEG_INF, QNAN)), (3, (QNAN, NEG_INF))])
def test_inf_first_update(rotation, expected):
    # the rotated NaN is 0xFFC00000 for 90 and 180 degrees, and adding -0 canonicalizes it
    assert m.cell_update(m.feed_x(INF_X), m.feed_y(ONE_Y), rotation, None) == expected


@pytest.mark.parametrize("rotation", range(4))
def test_inf_later_update(rotation):
    x, y = m.feed_x(INF_X), m.feed_y(ONE_Y)
    first = m.cell_update(x, y, rotation, None)
    assert m.cell_update(x, y, rotation, first) == first
    finite = (exact(5), exact(-3))
    later = m.cell_update(x, y, rotation, finite)
    assert later == first


def test_inf_tiles_of_opposite_sign():
    x, y = m.feed_x(INF_X), m.feed_y(ONE_Y)
    first = m.cell_update(x, y, 0, None)
    assert m.cell_update(x, y, 2, first) == (QNAN, QNAN)


def test_nan_product_after_finite_update():
    finite = m.cell_update(m.feed_x((exact(2) << 32) | exact(1)),
                           m.feed_y((exact(4) << 32) | exact(3)), 1, None)
    x, y = m.feed_x((POS_ZERO << 32) | POS_INF), m.feed_y((POS_ZERO << 32) | POS_ZERO)
    assert m.cell_update(x, y, 1, finite) == (QNAN, QNAN)


@pytest.mark.parametrize("rotation, expected", [
    (0, (POS_ZERO, POS_ZERO)), (1, (NEG_ZERO, POS_ZERO)),
    (2, (NEG_ZERO, NEG_ZERO)), (3, (POS_ZERO, NEG_ZERO))])
def test_zero_products_first_update(rotation, expected):
    zero = m.feed_x(0)
    assert m.cell_update(zero, m.feed_y(0), rotation, None) == expected


def test_negative_zero_product_returned_exactly():
    # x = -0 - 0i, y = 1 - 2i: k1 = -0, k2 = +0, k3 = +0, so p = (-0, +0)
    x = m.feed_x((NEG_ZERO << 32) | NEG_ZERO)
    y = m.feed_y((exact(-2) << 32) | ONE)
    assert m.products(x, y) == (NEG_ZERO, POS_ZERO, POS_ZERO)
    assert m.cell_update(x, y, 0, None) == (NEG_ZERO, POS_ZERO)
    assert m.cell_update(x, y, 2, None) == (POS_ZERO, NEG_ZERO)


def test_zero_products_later_update():
    zero_x, zero_y = m.feed_x(0), m.feed_y(0)
    tile = m.cell_update(zero_x, zero_y, 2, None)
    assert m.cell_update(zero_x, zero_y, 2, tile) == (NEG_ZERO, NEG_ZERO)
    assert m.cell_update(zero_x, zero_y, 0, tile) == (POS_ZERO, POS_ZERO)


def test_first_update_returns_product_exactly():
    source = random.Random(41)
    for _ in range(500):
        x = m.feed_x(source.getrandbits(64))
        y = m.feed_y(source.getrandbits(64))
        rotation = source.randrange(4)
        rotated = m.rotate(*m.post_add(*m.products(x, y)), rotation)
        result = m.cell_update(x, y, rotation, None)
        for got, want in zip(result, rotated):
            if (want & 0x7FFFFFFF) > POS_INF:
                assert got == QNAN
            else:
                assert got == want


# Command level

def exact_element(real, imag):
    return (exact(imag) << 32) | exact(real)


def rotate_exact(value, rotation):
    real, imag = value
    return [(real, imag), (-imag, real), (-real, -imag), (imag, -real)][rotation]


def expected_beats(tile):
    beats = []
    for j in range(8):
        low = tile[j % 2][j // 2]
        high = tile[2 + j % 2][j // 2]
        beats.append((exact_element(*high) << 64) | exact_element(*low))
    return beats


@pytest.mark.parametrize("rotation, conj_x, conj_y", [
    (0, False, False), (1, True, False), (2, False, True), (3, True, True)])
def test_command_against_exact(rotation, conj_x, conj_y):
    source = random.Random(51 + rotation)
    count = 3
    while True:
        xs = [[(source.randint(-40, 40), source.randint(-40, 40)) for _ in range(4)]
              for _ in range(count)]
        ys = [[(source.randint(-40, 40), source.randint(-40, 40)) for _ in range(4)]
              for _ in range(count)]
        tile = [[[0, 0] for _ in range(4)] for _ in range(4)]
        for k in range(count):
            for i in range(4):
                for j in range(4):
                    a, b = xs[k][i]
                    c, d = ys[k][j]
                    b = -b if conj_x else b
                    d = -d if conj_y else d
                    real, imag = rotate_exact((a * c - b * d, a * d + b * c), rotation)
                    tile[i][j][0] += real
                    tile[i][j][1] += imag
        if all(part != 0 for row in tile for element in row for part in element):
            break

    engine = m.DuckweedOpa()
    for k in range(count):
        engine.load((254 + k) % 256, x=[exact_element(*element) for element in xs[k]])
        engine.load(100 + k, y=[exact_element(*element) for element in ys[k]])
    cmd_addr = m.encode_cmd_addr(254, 100, count)
    cmd_mode = m.encode_cmd_mode(bank=2, rotation=rotation, conj_x=conj_x, conj_y=conj_y,
                                 clear=True, drain=True)
    assert cmd_addr == 0x0264FE
    beats = engine.execute(cmd_addr, cmd_mode)
    assert beats == expected_beats(tile)


def test_command_words():
    assert m.encode_cmd_mode(bank=3, rotation=2, conj_x=True, conj_y=False, fp16_x=False,
                             fp16_y=True, clear=True, drain=True) == 0x39B
    fields = m.decode_cmd(0x00071005, 0x39B)
    assert (fields["x_addr"], fields["y_addr"], fields["count"]) == (5, 0x10, 8)
    assert (fields["bank"], fields["rotation"], fields["fp16_y"], fields["conj_y"]) == \
        (3, 2, True, False)


def test_banks_continue_and_drain_keeps_contents():
    engine = m.DuckweedOpa()
    for address in (0, 1):
        engine.load(address, x=[exact_element(1, 0)] * 4, y=[exact_element(1, 0)] * 4)
    clear = m.encode_cmd_mode(bank=1, clear=True)
    assert engine.execute(m.encode_cmd_addr(0, 0, 1), clear) == []
    engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=2, clear=True))
    first = engine.execute(m.encode_cmd_addr(0, 0, 2), m.encode_cmd_mode(bank=1, drain=True))
    again = engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=1, drain=True))
    other = engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=2, drain=True))
    three = (exact_element(3, 0) << 64) | exact_element(3, 0)
    four = (exact_element(4, 0) << 64) | exact_element(4, 0)
    two = (exact_element(2, 0) << 64) | exact_element(2, 0)
    assert first == [three] * 8 and again == [four] * 8 and other == [two] * 8


def test_fp16_command_ignores_high_bits():
    engine = m.DuckweedOpa()
    for garbage in (0, 0xFFFFFFFF):
        engine.load(garbage & 1, x=[(garbage << 32) | (0x4000 << 16) | 0x3C00] * 4,
                    y=[(garbage << 32) | 0x4200] * 4)
    beats = [engine.execute(m.encode_cmd_addr(address, address, 1),
                            m.encode_cmd_mode(fp16_x=True, fp16_y=True, clear=True, drain=True))
             for address in (0, 1)]
    # (1 + 2i) * 3 = 3 + 6i
    element = exact_element(3, 6)
    assert beats[0] == beats[1] == [(element << 64) | element] * 8


def test_undefined_bank_is_refused():
    engine = m.DuckweedOpa()
    engine.load(0, x=[0] * 4, y=[0] * 4)
    with pytest.raises(m.UndefinedState):
        engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=0))
    engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=0, clear=True))
    engine.reset_clk()
    with pytest.raises(m.UndefinedState):
        engine.execute(m.encode_cmd_addr(0, 0, 1), m.encode_cmd_mode(bank=0, drain=True))


# Committed top-level cases

@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_replays(name):
    expected, beats = m.run_case(CASES / name)
    assert beats == expected
    assert len(beats) % 8 == 0 and beats


@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_format(name):
    for suffix, digits in ((".x.hex", 64), (".y.hex", 64), (".cmd.hex", 16), (".res.hex", 32)):
        lines = (CASES / (name + suffix)).read_text().splitlines()
        assert lines[0].startswith("// generated by model/gen_cases.py")
        assert all(len(line) == digits for line in lines[1:])
        if suffix in (".x.hex", ".y.hex"):
            assert len(lines) == 257
        else:
            assert int(lines[1], 16) == len(lines) - 2
    commands = len((CASES / (name + ".cmd.hex")).read_text().splitlines()) - 2
    assert 1 <= commands <= 40


def independent_replay(name):
    """Recompute a case from its operand and command files with the exact reference."""
    def words(suffix):
        values = []
        for line in (CASES / (name + suffix)).read_text().splitlines():
            line = line.split("//", 1)[0].strip()
            if line:
                values.append(int(line, 16))
        return values

    x_vectors = words(".x.hex")
    y_vectors = words(".y.hex")
    commands = words(".cmd.hex")
    banks = {}
    beats = []
    for word in commands[1:1 + commands[0]]:
        x_addr, y_addr, count = word & 0xFF, (word >> 8) & 0xFF, ((word >> 16) & 0xFF) + 1
        mode = word >> 32
        bank, rotation = mode & 3, (mode >> 2) & 3
        conj_x, conj_y, half_x, half_y, clear, drain = [bool((mode >> bit) & 1)
                                                         for bit in range(4, 10)]
        for k in range(count):
            x_vector = x_vectors[(x_addr + k) % 256]
            y_vector = y_vectors[(y_addr + k) % 256]
            first = clear and k == 0
            tile = banks.get(bank)
            updated = []
            for i in range(4):
                row = []
                for j in range(4):
                    x_element = (x_vector >> (64 * i)) & ((1 << 64) - 1)
                    y_element = (y_vector >> (64 * j)) & ((1 << 64) - 1)
                    if half_x:
                        a = reference_widen(x_element & 0xFFFF)
                        b = reference_widen((x_element >> 16) & 0xFFFF)
                    else:
                        a, b = x_element & m.MASK32, x_element >> 32
                    if half_y:
                        c = reference_widen(y_element & 0xFFFF)
                        d = reference_widen((y_element >> 16) & 0xFFFF)
                    else:
                        c, d = y_element & m.MASK32, y_element >> 32
                    b ^= 0x80000000 if conj_x else 0
                    d ^= 0x80000000 if conj_y else 0
                    s, t, u = reference_add(a, b), reference_add(c, d), reference_add(d, c, True)
                    k1, k2, k3 = reference_mul(s, c), reference_mul(a, u), reference_mul(b, t)
                    p_re, p_im = reference_add(k1, k3, True), reference_add(k1, k2)
                    flip = 0x80000000
                    r_re, r_im = [(p_re, p_im), (p_im ^ flip, p_re), (p_re ^ flip, p_im ^ flip),
                                  (p_im, p_re ^ flip)][rotation]
                    c_re, c_im = (NEG_ZERO, NEG_ZERO) if first else tile[i][j]
                    row.append((reference_add(c_re, r_re), reference_add(c_im, r_im)))
                updated.append(row)
            banks[bank] = updated
        if drain:
            tile = banks[bank]
            for j in range(8):
                low_re, low_im = tile[j % 2][j // 2]
                high_re, high_im = tile[2 + j % 2][j // 2]
                beats.append((high_im << 96) | (high_re << 64) | (low_im << 32) | low_re)
    return beats


@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_independent(name):
    expected = read_hex(name + ".res.hex")[0]
    beats = independent_replay(name)
    assert len(beats) == len(expected)
    misses = [index for index, (got, want) in enumerate(zip(beats, expected)) if got != want]
    assert not misses, [f"beat {index}: {beats[index]:032x} file {expected[index]:032x}"
                        for index in misses[:5]]
