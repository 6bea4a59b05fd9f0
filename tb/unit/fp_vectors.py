#!/usr/bin/env python3
"""Write binary32 unit test vectors with expected results from fp_golden."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp_golden as golden  # noqa: E402

CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x80FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x7E800000, 0xFEFFFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF,
    0x3F800000, 0xBF800000, 0x40000000, 0xC0000000, 0x3F800001, 0x3FFFFFFF,
    0x3F7FFFFF, 0xBF7FFFFF, 0x3F000000, 0xBF000000, 0x3FC00000, 0x40400000,
    0x4B7FFFFF, 0x4B800000, 0x4B800001, 0x4F000000, 0xCF000000, 0x4EFFFFFF,
    0xCF000001, 0x4F800000, 0x1F800000, 0x5F800000, 0x1F7FFFFF, 0x20000000,
    0x33800000, 0x34000000, 0x3E800000, 0x42FE0000, 0x477FFF00, 0x477FFF80,
    0x47800000, 0x437F0000, 0x3B800000, 0x3B7FFFFF, 0x3A800000, 0x7E7FFFFF,
]


def random_float(rng):
    """Mix of uniform patterns and values that stress rounding and ranges."""
    pick = rng.random()
    if pick < 0.4:
        return rng.getrandbits(32)
    sign = rng.getrandbits(1) << 31
    exponent = rng.randint(1, 254) if pick < 0.7 else rng.choice([1, 2, 3, 126, 127, 128, 252, 253, 254])
    if rng.random() < 0.3:
        fraction = rng.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF, 0x400001])
        fraction ^= rng.getrandbits(rng.randint(0, 4))
    else:
        fraction = rng.getrandbits(23)
    return sign | (exponent << 23) | (fraction & 0x7FFFFF)


def near_partner(rng, a):
    """An operand close to a or -a in exponent or value."""
    exponent = (a >> 23) & 0xFF
    pick = rng.random()
    if pick < 0.4:
        delta = rng.randint(-2, 2)
        e = min(max(exponent + delta, 0), 255)
        b = (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)
    elif pick < 0.8:
        b = (a ^ 0x80000000) + rng.randint(-70000, 70000)
    else:
        e = min(max(exponent + rng.randint(-30, 30), 0), 255)
        b = (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)
    return b & 0xFFFFFFFF


def product_partner(rng, a):
    """An operand that puts the product near the underflow or overflow edge."""
    exponent = (a >> 23) & 0xFF
    target = rng.choice([rng.randint(-3, 3), rng.randint(251, 258), rng.randint(1, 254)])
    e = min(max(target + 127 - exponent, 0), 255)
    return (rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23)


def write_pairs(path, function, pairs):
    with open(path, "w") as out:
        for a, b in pairs:
            out.write(f"{a:08x} {b:08x} {function(a, b):08x}\n")


def write_singles(path, function, values):
    with open(path, "w") as out:
        for a in values:
            out.write(f"{a:08x} 00000000 {function(a):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=2000000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    corner_pairs = [(a, b) for a in CORNERS for b in CORNERS]

    print(f"fp_vectors: writing mul, {len(corner_pairs)} corner pairs and {args.count} random", flush=True)
    pairs = list(corner_pairs)
    for _ in range(args.count):
        a = random_float(rng)
        b = product_partner(rng, a) if rng.random() < 0.4 else random_float(rng)
        pairs.append((a, b))
    write_pairs(os.path.join(args.out, "mul.hex"), golden.mul, pairs)

    print(f"fp_vectors: writing add, {len(corner_pairs)} corner pairs and {args.count} random", flush=True)
    pairs = list(corner_pairs)
    for _ in range(args.count):
        a = random_float(rng)
        b = near_partner(rng, a) if rng.random() < 0.6 else random_float(rng)
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))
    write_pairs(os.path.join(args.out, "add.hex"), golden.add, pairs)

    print("fp_vectors: writing cvt", flush=True)
    values = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x01000001, 0xFEFFFFFF]
    for k in range(32):
        for delta in range(-3, 4):
            values.append(((1 << k) + delta) & 0xFFFFFFFF)
            values.append((-(1 << k) + delta) & 0xFFFFFFFF)
    for _ in range(args.count // 4):
        width = rng.randint(1, 32)
        values.append(rng.getrandbits(width) ^ (0xFFFFFFFF if rng.getrandbits(1) else 0))
    write_singles(os.path.join(args.out, "cvt.hex"), golden.cvt, values)

    print("fp_vectors: writing floor", flush=True)
    values = list(CORNERS) + [c ^ 0x80000000 for c in CORNERS]
    for _ in range(args.count // 4):
        a = random_float(rng)
        if rng.random() < 0.7:
            a = (a & 0x807FFFFF) | (rng.randint(120, 160) << 23)
        if rng.random() < 0.2:
            a &= ~((1 << rng.randint(0, 23)) - 1)
        values.append(a)
    write_singles(os.path.join(args.out, "floor.hex"), golden.floor_int, values)

    print("fp_vectors: writing seed", flush=True)
    values = list(CORNERS) + [c ^ 0x80000000 for c in CORNERS]
    values += [(e << 23) | (i << 16) | rng.getrandbits(16) for e in range(256) for i in range(128)]
    for _ in range(args.count // 8):
        values.append(random_float(rng))
    write_singles(os.path.join(args.out, "seed.hex"), golden.seed, values)

    print("fp_vectors: writing depth", flush=True)
    values = list(CORNERS) + [c ^ 0x80000000 for c in CORNERS]
    for _ in range(args.count // 8):
        a = random_float(rng)
        if rng.random() < 0.7:
            a = (a & 0x807FFFFF) | (rng.randint(110, 140) << 23)
        if rng.random() < 0.6:
            a &= 0x7FFFFFFF
        values.append(a)
    write_singles(os.path.join(args.out, "depth.hex"), golden.depth, values)

    print("fp_vectors: writing gt", flush=True)
    pairs = list(corner_pairs)
    for _ in range(args.count // 8):
        a = random_float(rng)
        pick = rng.random()
        if pick < 0.3:
            b = a
        elif pick < 0.6:
            b = (a + rng.randint(-2, 2)) & 0xFFFFFFFF
        elif pick < 0.7:
            b = a ^ 0x80000000
        else:
            b = random_float(rng)
        pairs.append((a, b))
    write_pairs(os.path.join(args.out, "gt.hex"), golden.gt, pairs)
    print("fp_vectors: done", flush=True)


if __name__ == "__main__":
    main()
