#!/usr/bin/env python3
"""Write FMA and reciprocal test vectors from the reference model.

Each line is "fma A B C EXPECTED" or "recip X EXPECTED" in hexadecimal, the format that the
model's own self-test reads. Derived operations (multiply, add, x - y*z) are written as the FMA
operands that the solver issues for them.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import pwl_fp32 as fp  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000,  # zeros
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,  # quiet, negative and signalling NaN
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000,  # smallest normals
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000,
    0x7F7FFFFF, 0xFF7FFFFF,  # largest normals
    0x3FFFFFFF, 0x3F800001,
]


def word(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fma_line(a, b, c):
    return "fma %08X %08X %08X %08X" % (a, b, c, fp.fma(a, b, c))


def recip_line(x):
    return "recip %08X %08X" % (x, fp.recip(x))


def random_normal(generator, low=1, high=254):
    return word(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def directed_fma(generator, count, specials):
    lines = ["# model's own cases"]
    for name, operands, _ in fp.KNOWN:
        if name == "fma":
            lines.append(fma_line(*operands))
        elif name == "multiply":
            lines.append(fma_line(operands[0], operands[1], fp.NEGATIVE_ZERO))
        elif name == "add":
            lines.append(fma_line(operands[0], fp.ONE, operands[1]))
        elif name == "subtract":
            lines.append(fma_line(operands[1], fp.MINUS_ONE, operands[0]))
        elif name == "multiply_subtract":
            lines.append(fma_line(fp.negate(operands[1]), operands[2], operands[0]))

    lines.append("# special operands, every combination")
    for a in specials:
        for b in specials:
            for c in specials:
                lines.append(fma_line(a, b, c))

    lines.append("# products just below and above 2^-126")
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(100, 140), generator.getrandbits(23))
        exponent = 127 - 126 - (fp.exponent_of(a) - 127) + generator.randint(-2, 1)
        b = word(generator.getrandbits(1), exponent + 127, generator.getrandbits(23))
        if 1 <= fp.exponent_of(b) <= 254:
            lines.append(fma_line(a, b, fp.NEGATIVE_ZERO))
            lines.append(fma_line(a, b, word(generator.getrandbits(1), generator.randint(1, 3),
                                             generator.getrandbits(23))))

    lines.append("# sums that cancel to near 2^-126")
    for _ in range(count):
        c = word(generator.getrandbits(1), generator.randint(1, 4), generator.getrandbits(23))
        a = word(0, generator.randint(120, 134), generator.getrandbits(23))
        target = fp.negate(c) if generator.getrandbits(1) else c
        quotient = fp.from_fraction(fp.to_fraction(target) / fp.to_fraction(a))
        b = (quotient + generator.randint(-3, 3)) & 0xFFFFFFFF
        lines.append(fma_line(a, b, c))

    lines.append("# overflow near 2^128")
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(127, 254), generator.getrandbits(23))
        exponent = 254 - fp.exponent_of(a) + 127 + generator.randint(-1, 1)
        if 1 <= exponent <= 254:
            b = word(generator.getrandbits(1), exponent, generator.getrandbits(23))
            lines.append(fma_line(a, b, random_normal(generator, 200, 254)))
            lines.append(fma_line(a, b, fp.NEGATIVE_ZERO))

    lines.append("# exact cancellation: short significands give an exact product")
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(60, 190), generator.getrandbits(11) << 12)
        b = word(generator.getrandbits(1), generator.randint(60, 190), generator.getrandbits(11) << 12)
        product = fp.multiply(a, b)
        lines.append(fma_line(a, b, fp.negate(product)))
        lines.append(fma_line(a, b, (fp.negate(product) + generator.choice([-1, 1])) & 0xFFFFFFFF))

    lines.append("# near ties: the addend puts the sum on, or one unit beside, a rounding midpoint")
    for _ in range(count):
        a = random_normal(generator, 110, 144)
        b = random_normal(generator, 110, 144)
        exact = fp.to_fraction(a) * fp.to_fraction(b)
        rounded = fp.from_fraction(exact)
        unit = fp.Fraction(2) ** (fp.exponent_of(rounded) - 150)
        midpoint = fp.to_fraction(rounded) + generator.choice([-1, 1]) * unit / 2
        c = fp.from_fraction(midpoint - exact)
        lines.append(fma_line(a, b, c))
        lines.append(fma_line(a, b, (c + generator.choice([-1, 1])) & 0xFFFFFFFF))

    lines.append("# midpoint products with an addend whose lowest set bit is at the bottom edge of the window")
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(100, 154), 1 << generator.randint(0, 3))
        b = word(generator.getrandbits(1), generator.randint(100, 154), 0x400000 | (generator.getrandbits(3) << 19))
        trailing = generator.randint(0, 23)
        lowest = (fp.exponent_of(a) - 150) + (fp.exponent_of(b) - 150) + generator.randint(-3, 1)
        exponent = lowest - trailing + 23 + 127 + 1 - 1
        fraction = (generator.getrandbits(23) | (1 << trailing)) & ~((1 << trailing) - 1) & 0x7FFFFF
        if trailing == 23:
            fraction = 0
        if 1 <= exponent <= 254:
            lines.append(fma_line(a, b, word(generator.getrandbits(1), exponent, fraction)))

    lines.append("# addend far above and far below the product")
    for _ in range(count):
        a = random_normal(generator, 100, 154)
        b = random_normal(generator, 100, 154)
        shift = generator.choice([-30, -26, -25, -24, -2, -1, 0, 1, 2, 46, 47, 48, 49, 50, 73, 74, 75, 100])
        exponent = fp.exponent_of(a) + fp.exponent_of(b) - 127 - shift + 23 - 23
        exponent = max(1, min(254, exponent))
        lines.append(fma_line(a, b, word(generator.getrandbits(1), exponent, generator.getrandbits(23))))
        lines.append(fma_line(a, b, word(generator.getrandbits(1), exponent, 0)))
    return lines


def random_fma(generator, count):
    lines = ["# random operands"]
    for index in range(count):
        choice = index % 4
        if choice == 0:
            # anything, including specials and subnormals
            a, b, c = (generator.getrandbits(32) for _ in range(3))
        elif choice == 1:
            # all exponents
            a, b, c = (random_normal(generator) for _ in range(3))
        else:
            # addend near the product, where the sum cancels or carries
            a = random_normal(generator, 90, 164)
            b = random_normal(generator, 90, 164)
            exponent = fp.exponent_of(a) + fp.exponent_of(b) - 127 + generator.randint(-26, 26)
            exponent = max(1, min(254, exponent))
            c = word(generator.getrandbits(1), exponent, generator.getrandbits(23))
            if choice == 3:
                a = a & ~((1 << generator.randint(0, 22)) - 1)
                c = c & ~((1 << generator.randint(0, 22)) - 1)
        lines.append(fma_line(a, b, c))
    return lines


def directed_recip(generator, stride):
    lines = ["# model's own cases"]
    for name, operands, _ in fp.KNOWN:
        if name == "recip":
            lines.append(recip_line(*operands))
    lines.append("# special operands")
    for x in SPECIALS:
        lines.append(recip_line(x))
    lines.append("# powers of two at every exponent")
    for exponent in range(0, 256):
        for sign in (0, 1):
            lines.append(recip_line(word(sign, exponent, 0)))
    lines.append("# significands across 1.0 to 2.0, and at the exponents that flush")
    for step in range(0, 1 << 23, stride):
        lines.append(recip_line(word(0, 127, step)))
    for fraction in (1, 2, 3, 0x400000, 0x555555, 0x2AAAAA, 0x7FFFFE, 0x7FFFFF):
        for exponent in (1, 2, 126, 127, 128, 252, 253, 254):
            lines.append(recip_line(word(generator.getrandbits(1), exponent, fraction)))
    return lines


def random_recip(generator, count):
    lines = ["# random operands"]
    for index in range(count):
        if index % 4 == 0:
            x = generator.getrandbits(32)
        else:
            x = random_normal(generator)
        lines.append(recip_line(x))
    return lines


def recip_sweep(generator):
    """Every significand at one exponent, with random signs."""
    return [recip_line(word(generator.getrandbits(1), 127, fraction)) for fraction in range(1 << 23)]


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("# written by tests/unit/fpu/gen_vectors.py %s\n" % " ".join(sys.argv[1:]))
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--directed", help="write the directed FMA and reciprocal cases to this file")
    parser.add_argument("--small", action="store_true",
                        help="a short directed set: fewer special operands and cases per kind")
    parser.add_argument("--random", help="write random cases to this file")
    parser.add_argument("--recip-sweep", help="write the reciprocal of every significand to this file")
    parser.add_argument("--fma-count", type=int, default=100000)
    parser.add_argument("--recip-count", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not (arguments.directed or arguments.random or arguments.recip_sweep):
        parser.error("nothing to write")

    generator = random.Random(arguments.seed)
    if arguments.directed:
        if arguments.small:
            lines = directed_fma(generator, 20, SPECIALS[:10]) + directed_recip(generator, 65521)
        else:
            lines = directed_fma(generator, 500, SPECIALS) + directed_recip(generator, 4099)
        write(arguments.directed, lines)
    if arguments.random:
        write(arguments.random,
              random_fma(generator, arguments.fma_count) + random_recip(generator, arguments.recip_count))
    if arguments.recip_sweep:
        write(arguments.recip_sweep, recip_sweep(generator))
    return 0


if __name__ == "__main__":
    sys.exit(main())
