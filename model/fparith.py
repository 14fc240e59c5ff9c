"""Bit-exact reference arithmetic of the Urbino-FPU.

Operands and results are raw 64-bit register contents, with fmt 0 for binary64
and 1 for binary32, and flags in the bit order of result_flags.

    execute(op, fmt, rm, a, b, c, cfg=0) -> (data, flags)
    residue(fmt, data) -> significand of data mod 15, from 0 to 14
    checked(op, fmt, a, b, c, flags) -> the operation is checked when check_en is 1
    passed_points(op, fmt, a, b, c) -> set of injection points (0 to 8) a checked operation passes

CFGR returns cfg. The command

    python3 fparith.py vectors --count N --seed S [--ops OP ...] [--fmt 64|32|both]

prints one test case a line, every field in hex, for the opcodes named (names,
codes or "reserved", all of them by default):

    op fmt rm a b c data flags checked residue points

For CFGR, c holds the configuration value. residue is meaningful only when
checked is 1, and points is the mask of passed injection points, 0 when the
operation is not checked.
"""

import argparse
import math
import random
import sys

# OPCODES
FADD = 0x00
FSUB = 0x01
FMUL = 0x02
FMADD = 0x03
FMSUB = 0x04
FNMSUB = 0x05
FNMADD = 0x06
FEQ = 0x08
FLT = 0x09
FLE = 0x0A
FCVTF = 0x0C
FCVTIF = 0x0D
FCVTFI = 0x0E
FDIV = 0x10
FSQRT = 0x11
CFGW = 0x1E
CFGR = 0x1F

OP_NAMES = {
    FADD: "FADD", FSUB: "FSUB", FMUL: "FMUL", FMADD: "FMADD", FMSUB: "FMSUB",
    FNMSUB: "FNMSUB", FNMADD: "FNMADD", FEQ: "FEQ", FLT: "FLT", FLE: "FLE",
    FCVTF: "FCVTF", FCVTIF: "FCVTIF", FCVTFI: "FCVTFI", FDIV: "FDIV",
    FSQRT: "FSQRT", CFGW: "CFGW", CFGR: "CFGR",
}
RESERVED_OPS = tuple(op for op in range(32) if op not in OP_NAMES)

FUSED_OPS = (FMADD, FMSUB, FNMSUB, FNMADD)
ADDEND_OPS = (FADD, FSUB) + FUSED_OPS
FMA_CHECKED_OPS = (FADD, FSUB, FMUL) + FUSED_OPS
CHECKED_OPS = FMA_CHECKED_OPS + (FDIV, FSQRT)

# ROUNDING MODES
RNE = 0
RMM = 1
RTZ = 2
RUP = 3
RDN = 4

# FLAGS
NX = 1 << 0
UF = 1 << 1
OF = 1 << 2
DZ = 1 << 3
NV = 1 << 4

# INJECTION POINTS
POINT_OPERAND = 0
POINT_PRODUCT = 1
POINT_ALIGN = 2
POINT_SIGN = 3
POINT_BYPASS = 4
POINT_NORMALIZE = 5
POINT_ROUND = 6
POINT_DIVIDE = 7
POINT_SQRT = 8

MASK64 = (1 << 64) - 1
INT64_MAX = (1 << 63) - 1
INT64_MIN = 1 << 63


class Format:
    def __init__(self, width, exponent_bits):
        self.width = width
        self.exponent_bits = exponent_bits
        self.fraction_bits = width - 1 - exponent_bits
        self.precision = self.fraction_bits + 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.mask = (1 << width) - 1
        self.sign_bit = 1 << (width - 1)
        self.exponent_max = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << self.fraction_bits) - 1
        self.hidden = 1 << self.fraction_bits
        self.quiet_bit = 1 << (self.fraction_bits - 1)
        self.infinity = self.exponent_max << self.fraction_bits
        self.largest = self.infinity - 1
        self.default_nan = self.infinity | self.quiet_bit
        self.one = self.bias << self.fraction_bits


BINARY64 = Format(64, 11)
BINARY32 = Format(32, 8)
FORMATS = (BINARY64, BINARY32)

# OPERAND KINDS
ZERO = 0
FINITE = 1
INF = 2
NAN = 3


class Operand:
    """Value (-1)**sign * m * 2**e of a decoded operand."""

    __slots__ = ("bits", "sign", "exponent", "fraction", "kind", "signaling", "m", "e")

    def __init__(self, f, bits):
        self.bits = bits & f.mask
        self.sign = self.bits >> (f.width - 1)
        self.exponent = (self.bits >> f.fraction_bits) & f.exponent_max
        self.fraction = self.bits & f.fraction_mask
        self.signaling = False
        self.m = 0
        self.e = 0
        if self.exponent == f.exponent_max:
            self.kind = NAN if self.fraction else INF
            self.signaling = self.kind == NAN and not self.fraction & f.quiet_bit
        elif self.exponent == 0 and self.fraction == 0:
            self.kind = ZERO
        else:
            self.kind = FINITE
            self.m = self.fraction | (f.hidden if self.exponent else 0)
            self.e = max(self.exponent, 1) - f.bias - f.fraction_bits


# ROUNDING

def round_integer(m, shift, sticky, negative, rm):
    """Rounds (m + sticky fraction) / 2**shift to an integer, returns (integer, inexact)."""
    if shift <= 0:
        if sticky:
            raise ValueError("sticky bit without a round position")
        return m << -shift, False
    kept = m >> shift
    rest = m & ((1 << shift) - 1)
    if rest == 0 and not sticky:
        return kept, False
    half = 1 << (shift - 1)
    if rm == RNE:
        up = rest > half or (rest == half and (sticky or kept & 1))
    elif rm == RMM:
        up = rest >= half
    elif rm == RUP:
        up = not negative
    elif rm == RDN:
        up = negative
    else:
        up = False
    return kept + up, True


def zero(f, negative):
    return f.sign_bit if negative else 0


def infinity(f, negative):
    return f.infinity | zero(f, negative)


def overflowed(f, negative, rm):
    to_infinity = rm in (RNE, RMM) or (rm == RUP and not negative) or (rm == RDN and negative)
    magnitude = f.infinity if to_infinity else f.largest
    return magnitude | zero(f, negative), OF | NX


def round_pack(f, rm, negative, m, e, sticky=False):
    """Rounds (-1)**negative * (m + sticky fraction) * 2**e into format f, returns (bits, flags).

    A caller that sets sticky must give m at least two bits beyond the precision.
    """
    if m == 0:
        if sticky:
            raise ValueError("sticky bit without a significand")
        return zero(f, negative), 0
    top = e + m.bit_length() - 1

    # Tininess and overflow with an unbounded exponent
    rounded, _ = round_integer(m, top - f.fraction_bits - e, sticky, negative, rm)
    top_unbounded = top + (rounded >> f.precision)
    if top_unbounded > f.emax:
        return overflowed(f, negative, rm)
    tiny = top_unbounded < f.emin

    # Rounding into the format
    quantum = max(top, f.emin) - f.fraction_bits
    rounded, inexact = round_integer(m, quantum - e, sticky, negative, rm)
    if rounded >> f.precision:
        rounded >>= 1
        quantum += 1
    flags = 0
    if inexact:
        flags |= NX
        if tiny:
            flags |= UF

    # Encoding
    if rounded >= f.hidden:
        bits = ((quantum + f.fraction_bits + f.bias) << f.fraction_bits) | (rounded - f.hidden)
    else:
        bits = rounded
    return bits | zero(f, negative), flags


# NAN HANDLING

def quiet(f, x):
    return x.bits | f.quiet_bit


def nan_result(f, operands, invalid=False):
    """First NaN of the operands quieted, or None when there is none."""
    for x in operands:
        if x.kind == NAN:
            signaling = any(y.signaling for y in operands)
            return quiet(f, x), NV if invalid or signaling else 0
    return None


# ARITHMETIC

def fused(f, rm, x, y, z, negate_product, negate_addend):
    """x * y + z rounded once, with z None for a bare product."""
    operands = (x, y) if z is None else (x, y, z)
    zero_times_infinity = {x.kind, y.kind} == {ZERO, INF}
    nan = nan_result(f, operands, zero_times_infinity)
    if nan:
        return nan
    if zero_times_infinity:
        return f.default_nan, NV

    product_negative = bool(x.sign ^ y.sign ^ negate_product)
    addend_negative = z is not None and bool(z.sign ^ negate_addend)
    if INF in (x.kind, y.kind):
        if z is not None and z.kind == INF and addend_negative != product_negative:
            return f.default_nan, NV
        return infinity(f, product_negative), 0
    if z is not None and z.kind == INF:
        return infinity(f, addend_negative), 0

    product = x.m * y.m
    product_e = x.e + y.e
    if z is None:
        return round_pack(f, rm, product_negative, product, product_e)

    e = min(product_e, z.e)
    total = (product << (product_e - e)) * (-1 if product_negative else 1)
    total += (z.m << (z.e - e)) * (-1 if addend_negative else 1)
    if total == 0:
        if product == 0 and z.m == 0 and product_negative == addend_negative:
            return zero(f, product_negative), 0
        return zero(f, rm == RDN), 0
    return round_pack(f, rm, total < 0, abs(total), e)


def divide(f, rm, x, y):
    nan = nan_result(f, (x, y))
    if nan:
        return nan
    negative = bool(x.sign ^ y.sign)
    if x.kind == y.kind and x.kind in (ZERO, INF):
        return f.default_nan, NV
    if x.kind == INF:
        return infinity(f, negative), 0
    if y.kind == INF or x.kind == ZERO:
        return zero(f, negative), 0
    if y.kind == ZERO:
        return infinity(f, negative), DZ

    shift = max(0, f.precision + 3 + y.m.bit_length() - x.m.bit_length())
    quotient, remainder = divmod(x.m << shift, y.m)
    return round_pack(f, rm, negative, quotient, x.e - y.e - shift, remainder != 0)


def square_root(f, rm, x):
    nan = nan_result(f, (x,))
    if nan:
        return nan
    if x.kind == ZERO:
        return x.bits, 0
    if x.sign:
        return f.default_nan, NV
    if x.kind == INF:
        return x.bits, 0

    m, e = x.m, x.e
    extra = max(0, 2 * f.precision + 6 - m.bit_length())
    extra += (extra + e) & 1
    m <<= extra
    e -= extra
    root = math.isqrt(m)
    return round_pack(f, rm, False, root, e // 2, root * root != m)


def compare(op, f, x, y):
    if x.kind == NAN or y.kind == NAN:
        invalid = op != FEQ or x.signaling or y.signaling
        return 0, NV if invalid else 0
    order_x = -(x.bits & ~f.sign_bit) if x.sign else x.bits
    order_y = -(y.bits & ~f.sign_bit) if y.sign else y.bits
    if op == FEQ:
        result = order_x == order_y
    elif op == FLT:
        result = order_x < order_y
    else:
        result = order_x <= order_y
    return int(result), 0


# CONVERSIONS

def convert_float(fmt, rm, a):
    target = FORMATS[fmt]
    source = FORMATS[1 - fmt]
    x = Operand(source, a)
    if x.kind == NAN:
        if target.fraction_bits > source.fraction_bits:
            fraction = x.fraction << (target.fraction_bits - source.fraction_bits)
        else:
            fraction = x.fraction >> (source.fraction_bits - target.fraction_bits)
        bits = zero(target, x.sign) | target.infinity | target.quiet_bit | fraction
        return bits, NV if x.signaling else 0
    if x.kind == INF:
        return infinity(target, x.sign), 0
    return round_pack(target, rm, x.sign, x.m, x.e)


def integer_to_float(f, rm, a):
    value = a - (1 << 64) if a >> 63 else a
    return round_pack(f, rm, value < 0, abs(value), 0)


def float_to_integer(f, rm, x):
    if x.kind == NAN:
        return INT64_MAX, NV
    if x.kind == INF:
        return (INT64_MIN if x.sign else INT64_MAX), NV
    integer, inexact = round_integer(x.m, -x.e, False, x.sign, rm)
    value = -integer if x.sign else integer
    if value > INT64_MAX:
        return INT64_MAX, NV
    if value < -(1 << 63):
        return INT64_MIN, NV
    return value & MASK64, NX if inexact else 0


# OPERATIONS

def execute(op, fmt, rm, a, b, c, cfg=0):
    """Result data and flags of one operation on raw 64-bit register contents."""
    if fmt not in (0, 1) or not 0 <= op < 32 or not 0 <= rm < 8:
        raise ValueError(f"bad operation op={op} fmt={fmt} rm={rm}")
    f = FORMATS[fmt]
    if rm > RDN:
        rm = RNE
    a &= MASK64
    b &= MASK64
    c &= MASK64

    if op in ADDEND_OPS or op == FMUL:
        x = Operand(f, a)
        y = Operand(f, b)
        if op == FMUL:
            return fused(f, rm, x, y, None, False, False)
        if op in (FADD, FSUB):
            return fused(f, rm, x, Operand(f, f.one), y, False, op == FSUB)
        z = Operand(f, c)
        return fused(f, rm, x, y, z, op in (FNMSUB, FNMADD), op in (FMSUB, FNMADD))
    if op == FDIV:
        return divide(f, rm, Operand(f, a), Operand(f, b))
    if op == FSQRT:
        return square_root(f, rm, Operand(f, a))
    if op in (FEQ, FLT, FLE):
        return compare(op, f, Operand(f, a), Operand(f, b))
    if op == FCVTF:
        return convert_float(fmt, rm, a)
    if op == FCVTIF:
        return integer_to_float(f, rm, a)
    if op == FCVTFI:
        return float_to_integer(f, rm, Operand(f, a))
    if op == CFGR:
        return cfg & 0x7FF, 0
    return 0, 0


# RESIDUE CHECKING

def residue(fmt, data):
    """Significand of a result (hidden bit included for a nonzero exponent field) mod 15."""
    x = Operand(FORMATS[fmt], data)
    return ((x.fraction | FORMATS[fmt].hidden) if x.exponent else x.fraction) % 15


def operands_read(op, a, b, c):
    if op == FSQRT:
        return (a,)
    if op in FUSED_OPS:
        return (a, b, c)
    return (a, b)


def checked(op, fmt, a, b, c, flags):
    """Whether the operation is checked, taking check_en as 1."""
    if op not in CHECKED_OPS:
        return False
    f = FORMATS[fmt]
    if any(Operand(f, x).kind in (INF, NAN) for x in operands_read(op, a, b, c)):
        return False
    return not flags & (NV | DZ | OF)


def passed_points(op, fmt, a, b, c):
    """Injection points that the operation passes when it is checked."""
    if op == FDIV:
        return {POINT_DIVIDE}
    if op == FSQRT:
        return {POINT_SQRT}
    if op not in FMA_CHECKED_OPS:
        return set()
    f = FORMATS[fmt]
    points = {POINT_OPERAND, POINT_NORMALIZE, POINT_ROUND}
    if op == FMUL:
        return points | {POINT_PRODUCT}

    if op in (FADD, FSUB):
        factors = (Operand(f, a),)
        addend = Operand(f, b)
    else:
        factors = (Operand(f, a), Operand(f, b))
        addend = Operand(f, c)
    product_sign = (op in (FNMSUB, FNMADD)) ^ (sum(x.sign for x in factors) & 1)
    addend_sign = (op in (FSUB, FMSUB, FNMADD)) ^ addend.sign
    product_exponent = sum(max(x.exponent, 1) for x in factors) - len(factors) * f.bias
    addend_exponent = max(addend.exponent, 1) - f.bias
    nonzero = all(x.kind != ZERO for x in factors) and addend.kind != ZERO
    if nonzero and addend_exponent - product_exponent >= f.precision + 3:
        return points | {POINT_BYPASS}
    points |= {POINT_PRODUCT, POINT_ALIGN}
    if product_sign != addend_sign:
        points.add(POINT_SIGN)
    return points


def point_mask(points):
    return sum(1 << point for point in points)


# OPERAND GENERATION

def encode(f, negative, m, e):
    """Nearest value of format f to (-1)**negative * m * 2**e."""
    return round_pack(f, RNE, negative, m, e)[0]


def biased_value(f, negative, exponent, fraction):
    return zero(f, negative) | (exponent << f.fraction_bits) | (fraction & f.fraction_mask)


class Generator:
    def __init__(self, rng):
        self.rng = rng

    def sign(self):
        return self.rng.getrandbits(1)

    def payload(self, f):
        return self.rng.choice((1, f.quiet_bit >> 1, f.quiet_bit - 1,
                                self.rng.getrandbits(f.fraction_bits - 1) | 1))

    def special(self, f):
        r = self.rng
        s = self.sign()
        choices = (
            lambda: zero(f, s),
            lambda: zero(f, s) | 1,
            lambda: zero(f, s) | f.fraction_mask,
            lambda: zero(f, s) | f.hidden,
            lambda: zero(f, s) | f.hidden | 1,
            lambda: zero(f, s) | f.largest,
            lambda: zero(f, s) | (f.largest - 1),
            lambda: infinity(f, s),
            lambda: infinity(f, s) | f.quiet_bit | r.choice((0, self.payload(f))),
            lambda: infinity(f, s) | self.payload(f),
            lambda: zero(f, s) | f.one,
            lambda: zero(f, s) | (f.one - 1),
            lambda: zero(f, s) | (f.one + 1),
            lambda: biased_value(f, s, f.exponent_max - 1, 0),
            lambda: biased_value(f, s, r.randrange(1, f.exponent_max), r.choice((0, f.fraction_mask))),
        )
        return r.choice(choices)()

    def normal(self, f, low=1, high=None):
        high = f.exponent_max - 1 if high is None else high
        exponent = self.rng.randint(max(low, 1), min(high, f.exponent_max - 1))
        return biased_value(f, self.sign(), exponent, self.fraction(f))

    def fraction(self, f):
        r = self.rng
        kind = r.randrange(6)
        if kind == 0:
            return r.getrandbits(4) << r.randrange(f.fraction_bits - 3)
        if kind == 1:
            return f.fraction_mask ^ r.getrandbits(r.randrange(1, 6))
        if kind == 2:
            return r.getrandbits(r.randrange(1, 6))
        return r.getrandbits(f.fraction_bits)

    def subnormal(self, f):
        return zero(f, self.sign()) | (self.fraction(f) or 1)

    def operand(self, f):
        r = self.rng
        kind = r.random()
        if kind < 0.3:
            return self.special(f)
        if kind < 0.55:
            return self.normal(f)
        if kind < 0.8:
            return self.normal(f, f.bias - 8, f.bias + 8)
        if kind < 0.9:
            return self.subnormal(f)
        return r.getrandbits(f.width)

    def near(self, f, bits, span=4):
        """Bits moved by a few units in the last place, kept finite."""
        x = Operand(f, bits)
        if x.kind in (INF, NAN):
            return bits
        magnitude = bits & ~f.sign_bit
        magnitude = min(max(magnitude + self.rng.randint(-span, span), 0), f.largest)
        return magnitude | (bits & f.sign_bit)

    def with_exponent(self, f, bits, exponent):
        exponent = min(max(exponent, 0), f.exponent_max - 1)
        fraction = self.fraction(f)
        if exponent == 0:
            fraction |= 1
        return biased_value(f, self.sign(), exponent, fraction)

    # Pairs for sums
    def sum_pair(self, f, x):
        r = self.rng
        xo = Operand(f, x)
        if xo.kind != FINITE:
            return self.operand(f)
        kind = r.randrange(7)
        if kind == 0:
            return self.near(f, x, 3) ^ (r.getrandbits(1) * f.sign_bit)
        if kind == 1:
            half = encode(f, r.getrandbits(1), 1, xo.e - 1)
            return self.near(f, half, r.choice((0, 0, 1)))
        if kind == 2:
            odd = r.getrandbits(r.randrange(1, f.precision)) | 1
            return encode(f, r.getrandbits(1), odd, xo.e + xo.m.bit_length() - f.precision - odd.bit_length() - r.randrange(3))
        if kind == 3:
            return self.with_exponent(f, x, max(xo.exponent, 1) + r.randint(-f.precision - 6, f.precision + 6))
        if kind == 4:
            return zero(f, r.getrandbits(1)) | f.largest
        if kind == 5:
            return self.subnormal(f)
        return r.choice((zero(f, 0), zero(f, 1), self.near(f, x, 0) ^ f.sign_bit))

    # Factors for products
    def factors(self, f):
        r = self.rng
        kind = r.randrange(8)
        if kind == 0:
            m = (f.hidden + r.getrandbits(f.precision - 2)) | 1
            x = encode(f, self.sign(), m, r.randint(-40, 40) - f.fraction_bits)
            y = encode(f, self.sign(), 3, r.randint(-40, 40) - 1)
            return x, y
        if kind == 1:
            target = r.randint(f.emax - 3, f.emax + 2) + 2 * f.bias
            ea = r.randint(target - f.exponent_max + 2, f.exponent_max - 1)
            return self.with_exponent(f, 0, ea), self.with_exponent(f, 0, target - ea)
        if kind in (2, 3):
            target = r.randint(f.emin - f.precision - 3, f.emin + 2) + 2 * f.bias
            ea = r.randint(max(1, target - f.exponent_max + 2), min(f.exponent_max - 1, target + f.precision))
            x = self.with_exponent(f, 0, ea)
            y = self.with_exponent(f, 0, target - ea)
            if kind == 3:
                y = zero(f, self.sign()) | self.near(f, f.one, 3)
                x = biased_value(f, self.sign(), r.choice((0, 1, 1, 2)), r.getrandbits(r.randrange(1, f.fraction_bits)))
            return x, y
        if kind == 4:
            small = f.precision // 2 - 1
            x = encode(f, self.sign(), r.getrandbits(small) | 1, r.randint(-20, 20))
            y = encode(f, self.sign(), r.getrandbits(small) | 1, r.randint(-20, 20))
            return x, y
        return self.operand(f), self.operand(f)

    def fused_addend(self, f, rm, op, a, b):
        r = self.rng
        product, _ = execute(FMUL, FORMATS.index(f), rm, a, b, 0)
        po = Operand(f, product)
        kind = r.randrange(6)
        if kind == 0 and po.kind == FINITE:
            return self.near(f, product, r.choice((0, 0, 1, 3))) ^ (r.getrandbits(1) * f.sign_bit)
        if kind == 1:
            ep = max(Operand(f, a).exponent, 1) + max(Operand(f, b).exponent, 1) - f.bias
            return self.with_exponent(f, 0, ep + r.choice((-1, 1)) * (f.precision + r.randint(0, 5)))
        if kind == 2 and po.kind == FINITE:
            return self.sum_pair(f, product)
        if kind == 3:
            return r.choice((zero(f, 0), zero(f, 1), infinity(f, 0) | f.quiet_bit, infinity(f, 1) | 1))
        return self.operand(f)

    def tiny_tie(self, f, op):
        """Operands whose exact product or quotient lies halfway between two subnormals."""
        r = self.rng
        odd = r.getrandbits(r.randint(1, f.precision)) | 1
        scale = r.randint(f.emin - f.fraction_bits, f.emax)
        position = f.emin - f.precision + r.choice((0, 0, -1, 1))
        if op == FDIV:
            exponent = scale + position
        else:
            exponent = position - scale
        a = encode(f, self.sign(), odd, exponent - r.randrange(2) * (odd.bit_length() < f.precision))
        return a, encode(f, self.sign(), 1, scale)

    def fused_tie(self, f):
        """Operands whose fused sum lies at or next to a midpoint of the addend's precision."""
        r = self.rng
        c = self.normal(f, 3)
        z = Operand(f, c)
        odd = 2 * r.getrandbits(r.randint(0, f.precision // 2)) + 1
        split = r.randint(-20, 20)
        a = encode(f, self.sign(), odd, z.e - 1 - split + r.choice((0, 0, 0, -1)))
        b = encode(f, self.sign(), 1, split)
        return a, b, c

    def integer(self):
        r = self.rng
        kind = r.randrange(6)
        if kind == 0:
            value = (1 << 63) - r.randint(0, 2048)
        elif kind == 1:
            value = (1 << r.randrange(64)) + r.randint(-3, 3)
        elif kind == 2:
            width = r.choice((25, 26, 54, 55, r.randint(2, 63)))
            value = ((r.getrandbits(width - 2) | (1 << (width - 2))) << 1 | 1) << r.randrange(64 - width)
        elif kind == 3:
            value = r.getrandbits(64)
        elif kind == 4:
            value = r.randint(0, 100)
        else:
            value = r.choice((0, 1 << 63, (1 << 63) - 1, (1 << 53) + 1, (1 << 24) + 1))
        return (-value if r.getrandbits(1) else value) & MASK64

    def to_integer_operand(self, f):
        r = self.rng
        kind = r.randrange(5)
        if kind == 0:
            return biased_value(f, self.sign(), f.bias + r.choice((62, 63, 64)), r.choice((0, 1, f.fraction_mask)))
        if kind == 1:
            return encode(f, self.sign(), 2 * r.getrandbits(r.randint(1, min(20, f.precision - 2))) + 1, -1)
        if kind == 2:
            return biased_value(f, self.sign(), f.bias + r.randint(-3, 64), self.fraction(f))
        return self.operand(f)

    def narrowing_operand(self):
        r = self.rng
        f = BINARY64
        kind = r.randrange(5)
        if kind == 0:
            exponent = r.choice((r.randint(1023 - 150, 1023 - 120), r.randint(1023 + 124, 1023 + 130), r.randint(1023 - 130, 1023 + 130)))
            low = r.choice((1 << 28, (1 << 28) + 1, (1 << 28) - 1, 0, r.getrandbits(29)))
            return biased_value(f, self.sign(), exponent, (r.getrandbits(23) << 29) | low)
        if kind == 1:
            return infinity(f, self.sign()) | r.choice((1, f.quiet_bit, (1 << 29) - 1, 1 << 29, r.getrandbits(52) | 1))
        if kind == 2:
            return biased_value(f, self.sign(), 1023 + 127, ((1 << 23) - 1) << 29 | r.choice((1 << 28, (1 << 28) - 1, (1 << 29) - 1)))
        if kind == 3:
            odd = r.getrandbits(r.randint(1, 25)) | 1
            return encode(f, self.sign(), odd, -150 + r.choice((0, 0, 0, -1, 1)))
        return self.operand(f)

    def widened(self, bits, f):
        """A binary32 operand in the low half, with junk above it sometimes."""
        if f is BINARY32 and self.rng.random() < 0.25:
            return bits | (self.rng.getrandbits(32) << 32)
        return bits

    def case(self, op, fmt):
        r = self.rng
        f = FORMATS[fmt]
        rm = r.choice((0, 1, 2, 3, 4) * 3 + (5, 6, 7))
        a = self.operand(f)
        b = self.operand(f)
        c = self.operand(f)
        if op in (FADD, FSUB) and r.random() < 0.6:
            b = self.sum_pair(f, a)
        elif op in (FMUL, FDIV) and r.random() < 0.15:
            a, b = self.tiny_tie(f, op)
        elif op in (FMUL, FDIV) and r.random() < 0.6:
            a, b = self.factors(f)
            if op == FDIV:
                a, _ = execute(FMUL, fmt, RNE, a, b, 0)
                if r.random() < 0.5:
                    a = self.near(f, a, 2)
        elif op in FUSED_OPS and r.random() < 0.7:
            if r.random() < 0.2:
                a, b, c = self.fused_tie(f)
            else:
                if r.random() < 0.5:
                    a, b = self.factors(f)
                c = self.fused_addend(f, rm, op, a, b)
        elif op == FSQRT and r.random() < 0.5:
            small = f.precision // 2
            root = encode(f, 0, r.getrandbits(small) | 1, r.randint(-f.bias // 2 - small, f.bias // 2))
            a, _ = execute(FMUL, fmt, RNE, root, root, 0)
            a = self.near(f, a, r.choice((0, 0, 1)))
        elif op in (FEQ, FLT, FLE) and r.random() < 0.5:
            b = r.choice((a, a ^ f.sign_bit, self.near(f, a, 1), zero(f, 1) if a == 0 else a))
        elif op == FCVTIF:
            a = self.integer()
        elif op == FCVTFI:
            a = self.to_integer_operand(f)
        elif op == FCVTF:
            a = self.narrowing_operand() if fmt == 1 else self.operand(BINARY32)
        elif op == CFGR:
            c = r.getrandbits(11)
        if op in (FEQ, FLT, FLE) and r.random() < 0.3:
            a, b = b, a
        if op == FCVTF:
            a = self.widened(a, FORMATS[1 - fmt])
        elif op != FCVTIF:
            a = self.widened(a, f)
        if op != CFGR:
            c = self.widened(c, f)
        return rm, a, self.widened(b, f), c


def vector_line(op, fmt, rm, a, b, c):
    data, flags = execute(op, fmt, rm, a, b, c, c if op == CFGR else 0)
    is_checked = checked(op, fmt, a, b, c, flags)
    points = point_mask(passed_points(op, fmt, a, b, c)) if is_checked else 0
    return (f"{op:02x} {fmt:x} {rm:x} {a:016x} {b:016x} {c:016x} {data:016x} "
            f"{flags:02x} {int(is_checked):x} {residue(fmt, data):x} {points:03x}")


def parse_op(text):
    names = {name: op for op, name in OP_NAMES.items()}
    if text.upper() in names:
        return [names[text.upper()]]
    if text.lower() == "reserved":
        return list(RESERVED_OPS)
    op = int(text, 0)
    if not 0 <= op < 32:
        raise argparse.ArgumentTypeError(f"opcode out of range: {text}")
    return [op]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="fparith.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors")
    vectors.add_argument("--count", type=int, default=1000)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--ops", nargs="+", default=None, help="names, codes or 'reserved'")
    vectors.add_argument("--fmt", choices=("64", "32", "both"), default="both")
    args = parser.parse_args(argv)

    if args.ops:
        ops = [op for text in args.ops for item in text.split(",") if item for op in parse_op(item)]
    else:
        ops = list(OP_NAMES) + [None]
    formats = {"64": (0,), "32": (1,), "both": (0, 1)}[args.fmt]
    rng = random.Random(args.seed)
    generator = Generator(rng)
    out = sys.stdout
    for _ in range(args.count):
        op = rng.choice(ops)
        if op is None:
            op = rng.choice(RESERVED_OPS)
        fmt = rng.choice(formats)
        rm, a, b, c = generator.case(op, fmt)
        out.write(vector_line(op, fmt, rm, a, b, c) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
