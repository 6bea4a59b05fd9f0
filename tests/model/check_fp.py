#!/usr/bin/env python3
# Binary32 model checks

import argparse
import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ldp_fp as fp

GROUPS = ["mul", "add", "cvt", "seed", "recip", "floor_int", "depth", "gt"]
FAULTS = GROUPS + ["ties", "flush"]


def bits(sign, significand, exponent):
    # Exact binary32 for sign * significand * 2^exponent, significand of at most 24 bits
    assert 0 < significand < 1 << 24
    while significand < 1 << 23:
        significand <<= 1
        exponent -= 1
    field = exponent + 23 + 127
    assert 1 <= field <= 254
    return (sign << 31) | (field << 23) | (significand & 0x7F_FFFF)


def double(a):
    # IEEE double of a binary32 input read with subnormals flushed
    return fp.to_float(a)


def pack(value):
    # Round a double to binary32, overflow to infinity
    if math.isnan(value):
        return fp.NAN
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return fp.INF | (fp.SIGN if value < 0 else 0)


def near_boundary(result):
    # The double route rounds at subnormal precision, so nonzero results up to
    # 2^-126 are left to the hand cases.
    return 0 < (result & fp.MAGNITUDE) <= 0x0080_0000


def random_operand(rng, exponent_low=1, exponent_high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(exponent_low, exponent_high) << 23) | rng.getrandbits(23)


def special(rng):
    return rng.choice([
        0x0000_0000, 0x8000_0000, 0x0000_0001, 0x807F_FFFF, 0x7F80_0000, 0xFF80_0000,
        0x7FC0_0000, 0xFFC0_0001, 0x7F80_0001, 0x0080_0000, 0x8080_0000, 0x7F7F_FFFF,
        0xFF7F_FFFF, fp.ONE, fp.TWO, 0xBF80_0000])


class Checker:
    def __init__(self, fault):
        self.fault = fault
        self.failures = {group: 0 for group in GROUPS}
        self.counts = {group: 0 for group in GROUPS}

    def expect(self, group, label, got, want):
        self.counts[group] += 1
        if got != want:
            self.failures[group] += 1
            if self.failures[group] <= 5:
                print(f"  FAIL {group} {label}: got {got!r} want {want!r}")


def round_ties_up(sign, significand, shift):
    # Ties away from zero instead of to even
    drop = significand.bit_length() - 24
    if drop > 0 and significand & ((1 << drop) - 1) == 1 << (drop - 1):
        significand += 1 << (drop - 1)
    return ROUND(sign, significand, shift)


def round_flush_early(sign, significand, shift):
    # Flush on the exact value instead of the rounded one
    if shift < -126 and significand < 1 << (-126 - shift):
        return sign << 31
    return ROUND(sign, significand, shift)


ROUND = fp._round


def install_fault(group):
    # Corrupt one operation or rule so that its checks can be seen to fail
    if group == "ties":
        fp._round = round_ties_up
        return
    if group == "flush":
        fp._round = round_flush_early
        return
    original = getattr(fp, group)
    if group in ("floor_int", "depth"):
        wrong = lambda *args: original(*args) ^ 1
    elif group == "gt":
        wrong = lambda a, b: original(a, b) if a != fp.ONE else not original(a, b)
    else:
        wrong = lambda *args: original(*args) ^ 1 if not fp.is_nan(original(*args)) else fp.ZERO
    setattr(fp, group, wrong)


def check_mul(checker, rng, count):
    print("checking mul against the double route")
    for index in range(count):
        a = random_operand(rng) if rng.random() < 0.9 else special(rng)
        b = random_operand(rng, 64, 190) if rng.random() < 0.8 else random_operand(rng)
        if rng.random() < 0.1:
            b = special(rng)
        want = pack(double(a) * double(b))
        if near_boundary(want):
            continue
        checker.expect("mul", f"{a:08x}*{b:08x}", fp.mul(a, b), want)

    print("checking mul hand cases")
    hand = [
        # ties to even
        (bits(0, 0x1001, -12), bits(0, 0x1001, -12), bits(0, 0x80_1000, -23)),
        (bits(0, 0x80_0001, -23), 0x3FC0_0000, bits(0, 0xC0_0002, -23)),
        # overflow, also by rounding up to 2^128
        (0x7F7F_FFFF, fp.TWO, fp.INF),
        (0x7F7F_FFFF, 0x3F80_0001, fp.INF),
        (0xFF7F_FFFF, 0x3F80_0001, fp.SIGN | fp.INF),
        # flush of results below 2^-126, decided after rounding
        (bits(0, 1, -63), bits(0, 1, -63), 0x0080_0000),
        (bits(0, 1, -63), bits(1, 1, -64), fp.SIGN),
        (bits(0, 31, -100), bits(0, 1082401, -51), 0x0080_0000),
        (bits(0, 3, -100), bits(0, 11184809, -51), fp.ZERO),
        # subnormal inputs read as zero
        (0x0000_0001, 0x7F00_0000, fp.ZERO),
        (0x8000_0001, fp.ONE, fp.SIGN),
        # NaN and infinities
        (fp.INF, fp.ZERO, fp.NAN),
        (fp.ZERO, fp.SIGN | fp.INF, fp.NAN),
        (fp.INF, 0x0000_0001, fp.NAN),
        (0xFFC0_1234, fp.ONE, fp.NAN),
        (fp.ONE, 0x7F80_0001, fp.NAN),
        (fp.INF, fp.SIGN | fp.INF, fp.SIGN | fp.INF),
        (fp.SIGN | fp.INF, 0xC000_0000, fp.INF),
        (fp.SIGN, 0x40A0_0000, fp.SIGN),
    ]
    for a, b, want in hand:
        checker.expect("mul", f"hand {a:08x}*{b:08x}", fp.mul(a, b), want)
        checker.expect("mul", f"hand {b:08x}*{a:08x}", fp.mul(b, a), want)


def check_add(checker, rng, count):
    print("checking add against the double route")
    for index in range(count):
        a = random_operand(rng) if rng.random() < 0.9 else special(rng)
        choice = rng.random()
        if choice < 0.4:
            # close exponents, both signs
            exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-3, 3)))
            b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        elif choice < 0.6:
            # near cancellation
            b = fp.neg(a) ^ rng.getrandbits(rng.randint(1, 8))
        elif choice < 0.9:
            exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-30, 30)))
            b = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
        else:
            b = special(rng)
        want = pack(double(a) + double(b))
        if near_boundary(want):
            continue
        checker.expect("add", f"{a:08x}+{b:08x}", fp.add(a, b), want)

    print("checking add hand cases")
    hand = [
        # ties to even
        (fp.ONE, bits(0, 1, -24), fp.ONE),
        (fp.ONE, bits(0, 3, -24), bits(0, 0x80_0002, -23)),
        (bits(0, 0x80_0001, -23), bits(0, 1, -24), bits(0, 0x80_0002, -23)),
        (fp.ONE, bits(1, 1, -25), fp.ONE),
        (fp.ONE, bits(1, 3, -26), bits(0, 0xFF_FFFF, -24)),
        (fp.ONE, bits(1, 1, -26), fp.ONE),
        # far and near path edges
        (fp.ONE, bits(1, 0xFF_FFFF, -24), bits(0, 1, -24)),
        (fp.TWO, bits(1, 0xFF_FFFF, -23), bits(0, 1, -23)),
        (bits(0, 0xFF_FFFF, -23), bits(0, 1, -23), fp.TWO),
        # overflow
        (0x7F7F_FFFF, 0x7F7F_FFFF, fp.INF),
        (0x7F7F_FFFF, bits(0, 1, 103), fp.INF),
        (0x7F7F_FFFF, bits(0, 0xFF_FFFF, 79), 0x7F7F_FFFF),
        # flush keeps the sign of the exact result
        (0x0080_0001, 0x8080_0000, fp.ZERO),
        (0x0080_0000, 0x8080_0001, fp.SIGN),
        (0x0100_0000, 0x8080_0001, fp.ZERO),
        (0x0100_0000, 0x8080_0000, 0x0080_0000),
        # exact zero sums
        (fp.ONE, 0xBF80_0000, fp.ZERO),
        (0xBF80_0000, fp.ONE, fp.ZERO),
        (fp.SIGN, fp.SIGN, fp.SIGN),
        (fp.ZERO, fp.SIGN, fp.ZERO),
        (0x8000_0001, fp.SIGN, fp.SIGN),
        (0x8000_0001, 0x0000_0001, fp.ZERO),
        (0x0000_0001, fp.ONE, fp.ONE),
        # NaN and infinities
        (fp.INF, fp.SIGN | fp.INF, fp.NAN),
        (fp.INF, fp.INF, fp.INF),
        (fp.SIGN | fp.INF, 0x7F7F_FFFF, fp.SIGN | fp.INF),
        (0xFFFF_FFFF, fp.ONE, fp.NAN),
        (fp.INF, 0x7FC0_0000, fp.NAN),
    ]
    for a, b, want in hand:
        checker.expect("add", f"hand {a:08x}+{b:08x}", fp.add(a, b), want)
        checker.expect("add", f"hand {b:08x}+{a:08x}", fp.add(b, a), want)
    checker.expect("add", "neg exact", fp.neg(0x3FC0_0000), 0xBFC0_0000)


def check_cvt(checker, rng, count):
    print("checking cvt")
    values = [0, 1, -1, (1 << 24) + 1, (1 << 24) + 3, -(1 << 24) - 1, fp.INT_MAX, fp.INT_MIN,
              (1 << 25) + 2, (1 << 25) + 6, 0x7FFF_FF7F, 0x7FFF_FFC0]
    values += [fp.to_int32(rng.getrandbits(32)) for index in range(count)]
    values += [rng.randint(-(1 << 26), 1 << 26) for index in range(count // 4)]
    for value in values:
        checker.expect("cvt", str(value), fp.cvt(value), pack(float(value)))
    checker.expect("cvt", "zero is +0", fp.cvt(0), fp.ZERO)
    checker.expect("cvt", "2^24+1", fp.cvt((1 << 24) + 1), 0x4B80_0000)
    checker.expect("cvt", "2^24+3", fp.cvt((1 << 24) + 3), 0x4B80_0002)
    checker.expect("cvt", "-2^31", fp.cvt(fp.INT_MIN), 0xCF00_0000)
    checker.expect("cvt", "wrapped pattern", fp.cvt(0xFFFF_FFFF), 0xBF80_0000)


def check_seed(checker, rng, count):
    print("checking seed table and special values")
    for index in range(128):
        # T[i] = min(255, floor(131072 / (257 + 2i) - 256 + 1/2)), in exact rationals
        want = min(255, math.floor(Fraction(131072, 257 + 2 * index) - 256 + Fraction(1, 2)))
        checker.expect("seed", f"table {index}", fp.SEED_TABLE[index], want)
    checker.expect("seed", "T[0]", fp.SEED_TABLE[0], 254)
    checker.expect("seed", "T[127]", fp.SEED_TABLE[127], 1)
    hand = [
        (fp.ONE, 0x3F7F_0000),
        (0x3FC0_0000, (126 << 23) | (fp.SEED_TABLE[64] << 15)),
        (0xC040_0000, fp.SIGN | (125 << 23) | (fp.SEED_TABLE[64] << 15)),
        (fp.ZERO, fp.INF),
        (fp.SIGN, fp.SIGN | fp.INF),
        (0x0000_0001, fp.INF),
        (fp.INF, fp.ZERO),
        (fp.SIGN | fp.INF, fp.SIGN),
        (253 << 23, fp.ZERO),
        (0x7F7F_FFFF, fp.ZERO),
        (252 << 23, (1 << 23) | (fp.SEED_TABLE[0] << 15)),
        (1 << 23, (252 << 23) | (fp.SEED_TABLE[0] << 15)),
        (0x7FC0_0000, fp.NAN),
        (0xFF80_0001, fp.NAN),
    ]
    for z, want in hand:
        checker.expect("seed", f"{z:08x}", fp.seed(z), want)

    # Every seed lies within 2^-7 of the true reciprocal
    for index in range(count):
        z = random_operand(rng, 1, 252)
        ratio = fp.to_float(fp.seed(z)) * fp.to_float(z)
        checker.expect("seed", f"accuracy {z:08x}", abs(ratio - 1.0) < 2.0 ** -7, True)


def check_recip(checker, rng, count):
    print("checking recip")
    worst = 0.0
    for index in range(count):
        z = random_operand(rng, 2, 251)
        result = fp.recip(z)
        error = abs(fp.to_float(result) * fp.to_float(z) - 1.0)
        worst = max(worst, error)
        checker.expect("recip", f"accuracy {z:08x}", error < 2.0 ** -21, True)
    print(f"  largest relative error {worst:.3e} ({math.log2(worst) if worst else -99:.1f} in log2)")

    # Two Newton-Raphson steps reach 1.0 and 0.5 exactly from their seeds
    checker.expect("recip", "1.0", fp.recip(fp.ONE), fp.ONE)
    checker.expect("recip", "2.0", fp.recip(fp.TWO), 0x3F00_0000)
    checker.expect("recip", "-4.0", fp.recip(0xC080_0000), 0xBE80_0000)
    checker.expect("recip", "zero gives NaN", fp.recip(fp.ZERO), fp.NAN)
    checker.expect("recip", "infinity gives NaN", fp.recip(fp.INF), fp.NAN)
    checker.expect("recip", "NaN", fp.recip(fp.NAN), fp.NAN)
    checker.expect("recip", "2^126 flushes", fp.recip(253 << 23), fp.ZERO)


def check_floor(checker, rng, count):
    print("checking floor_int")
    values = [random_operand(rng, 100, 170) for index in range(count)]
    values += [random_operand(rng) for index in range(count // 4)]
    for x in values:
        value = math.floor(double(x))
        want = max(fp.INT_MIN, min(fp.INT_MAX, value))
        checker.expect("floor_int", f"{x:08x}", fp.floor_int(x), want)
    hand = [
        (0xBF00_0000, -1), (0x3F00_0000, 0), (0x4F00_0000, fp.INT_MAX), (0xCF00_0000, fp.INT_MIN),
        (0x4EFF_FFFF, 2147483520), (0xCF00_0001, fp.INT_MIN), (fp.NAN, fp.INT_MIN),
        (0xFFC0_0000, fp.INT_MIN), (fp.INF, fp.INT_MAX), (fp.SIGN | fp.INF, fp.INT_MIN),
        (0x8000_0001, 0), (0x0000_0001, 0), (fp.SIGN, 0), (0xC0A0_0000, -5), (0xC0A0_0001, -6),
    ]
    for x, want in hand:
        checker.expect("floor_int", f"hand {x:08x}", fp.floor_int(x), want)


def check_depth(checker, rng, count):
    print("checking depth")
    values = [random_operand(rng, 110, 140) for index in range(count)]
    for z in values:
        want = max(0, min(fp.DEPTH_MAX, math.floor(double(z) * 256.0)))
        checker.expect("depth", f"{z:08x}", fp.depth(z), want)
    hand = [
        (fp.ONE, 256), (fp.from_float(65534 / 256), 0xFFFE), (fp.from_float(65535 / 256), 0xFFFE),
        (fp.from_float(256.0), 0xFFFE), (fp.from_float(65533.5 / 256), 65533),
        (0xBF80_0000, 0), (fp.from_float(1 / 512), 0), (fp.from_float(3 / 512), 1),
        (0x0000_0001, 0), (fp.INF, 0xFFFE), (fp.SIGN | fp.INF, 0), (0x7F7F_FFFF, 0xFFFE),
    ]
    for z, want in hand:
        checker.expect("depth", f"hand {z:08x}", fp.depth(z), want)


def check_gt(checker, rng, count):
    print("checking gt")
    for index in range(count):
        a = random_operand(rng) if rng.random() < 0.8 else special(rng)
        b = a ^ rng.getrandbits(rng.randint(1, 32)) if rng.random() < 0.7 else special(rng)
        da, db = double(a), double(b)
        want = (not math.isnan(da)) and (not math.isnan(db)) and da > db
        checker.expect("gt", f"{a:08x}>{b:08x}", fp.gt(a, b), want)
    hand = [
        (fp.ZERO, fp.SIGN, False), (fp.SIGN, fp.ZERO, False), (0x0000_0001, fp.ZERO, False),
        (0x0080_0000, 0x0000_0001, True), (fp.ONE, fp.NAN, False), (fp.NAN, fp.ONE, False),
        (fp.INF, 0x7F7F_FFFF, True), (0xBF80_0000, 0xC000_0000, True), (fp.ONE, fp.ONE, False),
        (fp.ONE, 0xFF80_0000, True),
    ]
    for a, b, want in hand:
        checker.expect("gt", f"hand {a:08x}>{b:08x}", fp.gt(a, b), want)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS)
    args = parser.parse_args()

    if args.fault:
        print(f"injecting a fault into {args.fault}")
        install_fault(args.fault)

    rng = random.Random(args.seed)
    checker = Checker(args.fault)
    check_mul(checker, rng, args.count)
    check_add(checker, rng, args.count)
    check_cvt(checker, rng, args.count // 10)
    check_seed(checker, rng, args.count // 10)
    check_recip(checker, rng, args.count // 10)
    check_floor(checker, rng, args.count // 10)
    check_depth(checker, rng, args.count // 10)
    check_gt(checker, rng, args.count // 10)

    failed = 0
    for group in GROUPS:
        status = "FAIL" if checker.failures[group] else "pass"
        print(f"{status} {group}: {checker.counts[group]} checks, {checker.failures[group]} failures")
        failed += checker.failures[group]
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
