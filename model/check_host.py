import argparse
import math
import random
import struct
import sys

import fparith as fp


CODES = ("<d", "<f")
RAW_CODES = ("<Q", "<I")


def to_float(bits, fmt=0):
    bits &= fp.FORMATS[fmt].mask
    return struct.unpack(CODES[fmt], struct.pack(RAW_CODES[fmt], bits))[0]


def to_bits(value, fmt=0):
    return struct.unpack(RAW_CODES[fmt], struct.pack(CODES[fmt], value))[0]


def is_nan(bits, fmt=0):
    return fp.Operand(fp.FORMATS[fmt], bits).kind == fp.NAN


def is_infinity(bits, fmt=0):
    return fp.Operand(fp.FORMATS[fmt], bits).kind == fp.INF


# HOST OPERATIONS
HOST = {
    fp.FADD: lambda a, b, c: a + b,
    fp.FSUB: lambda a, b, c: a - b,
    fp.FMUL: lambda a, b, c: a * b,
    fp.FDIV: lambda a, b, c: a / b,
    fp.FSQRT: lambda a, b, c: math.sqrt(a),
}
SINGLE_OPS = tuple(HOST)
if hasattr(math, "fma"):
    HOST[fp.FMADD] = lambda a, b, c: math.fma(a, b, c)


class Tally:
    def __init__(self, flip):
        self.flip = flip
        self.counts = {}
        self.failures = []

    def count(self, name, outcome):
        row = self.counts.setdefault(name, {"exact": 0, "nan": 0, "class": 0, "failed": 0})
        row[outcome] += 1

    def model(self, op, fmt, a, b, c):
        data, _ = fp.execute(op, fmt, fp.RNE, a, b, c)
        if self.flip:
            self.flip = False
            data ^= 1
        return data

    def fail(self, name, operands, model, host):
        self.count(name, "failed")
        if len(self.failures) < 20:
            self.failures.append(f"{name} {' '.join(f'{x:016x}' for x in operands)} model {model:016x} host {host}")

    def arithmetic(self, op, a, b, c, fmt=0):
        name = f"{fp.OP_NAMES[op]}{('', '.s')[fmt]}"
        model = self.model(op, fmt, a, b, c)
        try:
            host = to_bits(HOST[op](to_float(a, fmt), to_float(b, fmt), to_float(c, fmt)), fmt)
        except (ZeroDivisionError, ValueError, OverflowError) as error:
            # Python raises where IEEE returns a special value, so only the class of the result can be compared.
            if isinstance(error, OverflowError):
                good = is_infinity(model, fmt)
            elif isinstance(error, ValueError):
                good = is_nan(model, fmt)
            else:
                good = is_nan(model, fmt) or is_infinity(model, fmt)
            if good:
                self.count(name, "class")
            else:
                self.fail(name, (a, b, c), model, type(error).__name__)
            return
        if is_nan(host, fmt) and is_nan(model, fmt):
            self.count(name, "nan")
        elif host == model:
            self.count(name, "exact")
        else:
            self.fail(name, (a, b, c), model, f"{host:016x}")

    def narrowing(self, a):
        name = "FCVTF"
        model = self.model(fp.FCVTF, 1, a, 0, 0)
        value = to_float(a)
        if math.isnan(value):
            if is_nan(model, 1):
                self.count(name, "nan")
            else:
                self.fail(name, (a,), model, "nan")
            return
        try:
            host = struct.unpack("<I", struct.pack("<f", value))[0]
        except OverflowError:
            if is_infinity(model, 1):
                self.count(name, "class")
            else:
                self.fail(name, (a,), model, "OverflowError")
            return
        if host == model:
            self.count(name, "exact")
        else:
            self.fail(name, (a,), model, f"{host:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="check_host.py", description="Compare nearest-even results of the model with host floating point.")
    parser.add_argument("--count", type=int, default=20000, help="random cases per operation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", action="store_true", help="flip one model result bit to see the check fail")
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    generator = fp.Generator(rng)
    tally = Tally(args.flip)

    # Specials against each other
    specials = sorted({generator.special(fp.BINARY64) for _ in range(400)})
    for a in specials:
        tally.arithmetic(fp.FSQRT, a, 0, 0)
        for b in specials:
            for op in (fp.FADD, fp.FSUB, fp.FMUL, fp.FDIV):
                tally.arithmetic(op, a, b, 0)
            if fp.FMADD in HOST:
                tally.arithmetic(fp.FMADD, a, b, rng.choice(specials))

    # Generated cases
    for op in HOST:
        for _ in range(args.count):
            _, a, b, c = generator.case(op, 0)
            tally.arithmetic(op, a, b, c)

    # Binary32 through binary64
    # The binary64 result rounded again to binary32 is the correctly rounded one for these operations, because 53 >= 2 * 24 + 2.
    for op in SINGLE_OPS:
        for _ in range(args.count):
            _, a, b, c = generator.case(op, 1)
            tally.arithmetic(op, a, b, c, 1)

    for _ in range(args.count):
        tally.narrowing(generator.narrowing_operand())
    for a in specials:
        tally.narrowing(a)

    for failure in tally.failures:
        print("mismatch", failure)
    passed = failed = 0
    for name, row in tally.counts.items():
        print(f"{name:7} exact {row['exact']:7} nan {row['nan']:6} class {row['class']:6} failed {row['failed']}")
        passed += row["exact"] + row["nan"] + row["class"]
        failed += row["failed"]
    if not hasattr(math, "fma"):
        print("FMADD not compared, this Python has no math.fma")
    print(f"host: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
