#!/usr/bin/env python3
"""Write calibration words and pairs for the lane testbench, with each pair's
expected request or drop from the reference model's lane steps."""

import argparse
import math
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)
import ldp_model as model  # noqa: E402
import fp_golden as golden  # noqa: E402

# Dispatch bus and request fields, as in ldp_pkg
PAIR_CAMERA_LO = 96
PAIR_BAND = 99
PAIR_SLOT = 100
PAIR_U0_LO = 101
PAIR_V0_LO = 117
PAIR_K_LO = 133
REQ_LANE_LO = 16
REQ_ADDRESS_LO = 18
REQ_BANK = 25
REQ_BAND = 26
REQ_SLOT = 27
REQ_CAMERA_LO = 28


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def calibration(rng, degenerate=False):
    """A camera looking down +z with focal length, principal point, drift and near plane."""
    focal = rng.uniform(150.0, 400.0)
    center_u = rng.uniform(200.0, 320.0)
    center_v = rng.uniform(40.0, 70.0)
    angle = rng.uniform(-0.2, 0.2)
    c, s = math.cos(angle), math.sin(angle)
    rows = [[focal * c, 0.0, focal * s], [0.0, focal, 0.0], [-s, 0.0, c]]
    k_matrix = [[rows[i][j] + (center_u if i == 0 else center_v if i == 1 else 0.0) * rows[2][j]
                 for j in range(3)] for i in range(3)]
    offset = [rng.uniform(-50.0, 50.0), rng.uniform(-20.0, 20.0), rng.uniform(-0.5, 0.5)]
    drift = [rng.uniform(-0.02, 0.02), rng.uniform(-0.02, 0.02), rng.uniform(-1e-4, 1e-4)]
    near = rng.uniform(0.5, 2.0)
    result = {
        "K": [[word(v) for v in row] for row in k_matrix],
        "o": [word(v) for v in offset],
        "d": [word(v) for v in drift],
        "near": word(near),
    }
    if degenerate:
        result["d"] = [0, 0x80000000, word(rng.uniform(-1e-3, 1e-3))]
    return result


def point(rng, kind):
    """A point in the vehicle frame, shaped to reach one outcome of the exact test."""
    if kind == "near":
        z = rng.uniform(0.01, 0.5)
    elif kind == "far":
        z = rng.uniform(200.0, 3000.0)
    elif kind == "behind":
        z = rng.uniform(-20.0, -0.1)
    else:
        z = rng.uniform(1.0, 60.0)
    spread = {"wide": 3.0, "negative": 1.5}.get(kind, 0.9)
    x = rng.uniform(-spread, spread) * z
    y = rng.uniform(-0.3 * spread, 0.3 * spread) * z
    if kind == "negative":
        x = -abs(x) - 0.5 * z
    if kind == "special":
        choice = rng.choice(["nan", "inf", "zero", "subnormal"])
        value = {"nan": 0x7FC00001, "inf": 0x7F800000, "zero": 0x80000000, "subnormal": 0x00000005}[choice]
        coordinates = [word(x), word(y), word(z)]
        coordinates[rng.randrange(3)] = value
        return coordinates
    return [word(x), word(y), word(z)]


def golden_lane(calibration_words, coordinates, u0, v0, k):
    """The lane steps again on the project's own integer golden, as a cross-check of the model."""
    g = golden
    k_matrix, offset, drift = calibration_words["K"], calibration_words["o"], calibration_words["d"]

    def dot(row):
        return g.add(g.add(g.mul(row[0], coordinates[0]), g.mul(row[1], coordinates[1])),
                     g.mul(row[2], coordinates[2]))

    def recip(z):
        s0 = g.seed(z)
        s1 = g.mul(s0, g.add(0x40000000, g.neg(g.mul(z, s0))))
        return g.mul(s1, g.add(0x40000000, g.neg(g.mul(z, s1))))

    x0, y0, z0 = [g.add(dot(k_matrix[i]), offset[i]) for i in range(3)]
    r = recip(z0)
    v = g.mul(y0, r)
    u = g.mul(x0, r)
    z = z0
    for _ in range(2):
        x = g.add(x0, g.neg(g.mul(drift[0], v)))
        y = g.add(y0, g.neg(g.mul(drift[1], v)))
        z = g.add(z0, g.neg(g.mul(drift[2], v)))
        r = recip(z)
        u = g.mul(x, r)
        v = g.mul(y, r)

    def signed(value):
        return value - (1 << 32) if value & 0x80000000 else value

    cell_u = (signed(g.floor_int(u)) - u0) >> k
    cell_v = (signed(g.floor_int(v)) - v0) >> k
    beyond_near = bool(g.gt(z, calibration_words["near"]))
    keep = beyond_near and 0 <= cell_u < 64 and 0 <= cell_v < 16
    return keep, (64 * cell_v + cell_u if keep else None), g.depth(z), beyond_near, cell_u, cell_v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Calibrate every camera slot, a few with zero drift terms
    slots = {}
    lines = []
    for camera in range(8):
        for slot in range(2):
            calibration_words = calibration(rng, degenerate=(camera == 5 and slot == 1))
            slots[(camera, slot)] = calibration_words
            for n, value in enumerate(model.calibration_ram_words(calibration_words)):
                lines.append(f"w {16 * camera + 8 * slot + n:02x} {value:016x}")

    kinds = ["normal"] * 10 + ["near", "far", "behind", "wide", "negative", "special"]
    counts = {"request": 0, "drop": 0}
    reasons = {}
    mismatches = 0
    for index in range(args.pairs):
        camera = rng.randrange(8)
        slot = rng.randrange(2)
        band = rng.randrange(2)
        kind = rng.choice(kinds)
        coordinates = point(rng, kind)
        k = rng.choice([0, 1, 2, 3, 3, 3, 4, 15])
        u0 = rng.randint(-200, 100) if rng.random() < 0.8 else rng.choice([-32768, 32767, 0])
        v0 = rng.randint(-100, 60) if rng.random() < 0.8 else rng.choice([-32768, 32767, 0])
        calibration_words = slots[(camera, slot)]
        result = model.project(calibration_words, coordinates, u0, v0, k)

        # Place most ordinary points inside the band by choosing its origin
        if kind in ("normal", "far") and rng.random() < 0.85:
            floor_u = golden.floor_int(result["u"])
            floor_v = golden.floor_int(result["v"])
            floor_u -= (1 << 32) if floor_u & 0x80000000 else 0
            floor_v -= (1 << 32) if floor_v & 0x80000000 else 0
            u0 = min(max(floor_u - rng.randrange(64 << k), -32768), 32767)
            v0 = min(max(floor_v - rng.randrange(16 << k), -32768), 32767)
            result = model.project(calibration_words, coordinates, u0, v0, k)
        check = golden_lane(calibration_words, coordinates, u0, v0, k)
        if (result["keep"], result["cell"], result["value"] if result["keep"] else None) != \
                (check[0], check[1], check[2] if check[0] else None):
            mismatches += 1
        if not check[3]:
            reason = "near test"
        elif check[4] < 0 or check[5] < 0:
            reason = "negative cell"
        elif not check[0]:
            reason = "beyond the grid"
        else:
            reason = "depth saturated" if check[2] == 0xFFFE else "kept"
        reasons[reason] = reasons.get(reason, 0) + 1
        pair = coordinates[0] | (coordinates[1] << 32) | (coordinates[2] << 64)
        pair |= camera << PAIR_CAMERA_LO | band << PAIR_BAND | slot << PAIR_SLOT
        pair |= (u0 & 0xFFFF) << PAIR_U0_LO | (v0 & 0xFFFF) << PAIR_V0_LO | k << PAIR_K_LO
        gap = 0 if index < args.pairs // 2 else rng.choice([0, 0, 0, 1, 2])
        if result["keep"]:
            cell = result["cell"]
            memory_word = cell >> 2
            request = result["value"] | (cell & 3) << REQ_LANE_LO | (memory_word >> 1) << REQ_ADDRESS_LO
            request |= (memory_word & 1) << REQ_BANK | band << REQ_BAND | slot << REQ_SLOT
            request |= camera << REQ_CAMERA_LO
            counts["request"] += 1
            lines.append(f"p {gap:x} {pair:035x} 1 {request:08x} {camera:x} {slot:x}")
        else:
            counts["drop"] += 1
            lines.append(f"p {gap:x} {pair:035x} 0 00000000 {camera:x} {slot:x}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"lane_vectors: {args.pairs} pairs, {counts['request']} requests, {counts['drop']} drops")
    print(f"lane_vectors: outcomes {reasons}")
    print(f"lane_vectors: model against the integer golden, {mismatches} mismatches")
    if mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
