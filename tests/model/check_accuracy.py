#!/usr/bin/env python3
# Projection accuracy of the binary32 model

import argparse
import math
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases
import ldp_float as geometry
import ldp_fp as fp
import ldp_model as model

CASES = os.path.join(ROOT, "tests", "cases")
PIXEL_TOLERANCE = 0.05
DEPTH_TOLERANCE = 1


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                beats.append(int(line[1:], 16))
    return beats


def double_pair(pair):
    time, sample_a, sample_b = pair["column_job"]
    pose = geometry.interpolate(time, sample_a, sample_b)
    world = geometry.transform_point(pose, geometry.as_float(pair["point"]))

    frame_time, frame_a, frame_b, words = pair["calibration"]["job"]
    frame_pose = geometry.interpolate(frame_time, frame_a, frame_b)
    calibration = geometry.frame_calibration(frame_pose, frame_a, frame_b, words)
    return geometry.project(calibration, world)


def true_pixel(pair, start, spec):
    # Exposure at the row's own time, with the generator's continuous trajectory
    time = pair["column_job"][0]
    q, t = gen_cases.true_pose(model.time_difference(time, start) * 1e-6)
    rotation = geometry.rotation_matrix(q)
    world = [geometry.dot(rotation[i], geometry.as_float(pair["point"])) + t[i] for i in range(3)]

    frame_time = pair["calibration"]["job"][0]
    projection = [geometry.as_float(row) for row in spec.projection()]
    v = 0.0
    for iteration in range(6):
        exposure = model.time_difference(frame_time, start) + spec.tau * v
        q_row, t_row = gen_cases.true_pose(exposure * 1e-6)
        rotation_row = geometry.rotation_matrix(q_row)
        shifted = [world[i] - t_row[i] for i in range(3)]
        vehicle = [sum(rotation_row[j][i] * shifted[j] for j in range(3)) for i in range(3)]
        pixel = [geometry.dot(projection[i][0:3], vehicle) + projection[i][3] for i in range(3)]
        u, v = pixel[0] / pixel[2], pixel[1] / pixel[2]
    return u, v


def time_start(name):
    with open(os.path.join(CASES, f"{name}.meta")) as handle:
        for line in handle:
            if line.startswith("time_start "):
                return int(line.split()[1])
    raise SystemExit(f"no time_start in {name}.meta")


def measure(name, start):
    print(f"measuring {name}")
    block = model.Model(keep_trace=True).run(read_beats(os.path.join(CASES, f"{name}.in.hex")))
    rig = gen_cases.workload_rig()
    worst_u = worst_v = worst_depth = 0.0
    sum_square = 0.0
    cells_differ = 0
    worst_truth = 0.0
    pairs = block.trace["pairs"]
    for pair in pairs:
        u64, v64, z64 = double_pair(pair)
        u32, v32, z32 = (fp.to_float(pair[key]) for key in ("u", "v", "z"))
        du, dv = abs(u32 - u64), abs(v32 - v64)
        depth64 = max(0, min(fp.DEPTH_MAX, math.floor(z64 * 256.0)))
        worst_u, worst_v = max(worst_u, du), max(worst_v, dv)
        worst_depth = max(worst_depth, abs(pair["value"] - depth64))
        sum_square += du * du + dv * dv

        # Cells from the double-precision pixel
        size = 1 << pair["k"]
        cell64 = 64 * ((math.floor(v64) - pair["v0"]) // size) + (math.floor(u64) - pair["u0"]) // size
        if cell64 != pair["cell"]:
            cells_differ += 1

        ut, vt = true_pixel(pair, start, rig[pair["camera"]])
        worst_truth = max(worst_truth, math.hypot(u32 - ut, v32 - vt))

    rms = math.sqrt(sum_square / (2 * len(pairs)))
    print(f"  {len(pairs)} pairs, largest |du| {worst_u:.5f} px, |dv| {worst_v:.5f} px, rms {rms:.5f} px, "
          f"largest depth difference {worst_depth:.0f} LSB, {cells_differ} cells differ")
    print(f"  for information: largest distance to the continuous trajectory {worst_truth:.3f} px")
    ok = worst_u < PIXEL_TOLERANCE and worst_v < PIXEL_TOLERANCE and worst_depth <= DEPTH_TOLERANCE and pairs
    print(f"{'pass' if ok else 'FAIL'} {name}: tolerance {PIXEL_TOLERANCE} px and {DEPTH_TOLERANCE} LSB")
    return ok


def main():
    global PIXEL_TOLERANCE
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=PIXEL_TOLERANCE)
    parser.add_argument("--fault", action="store_true", help="convert absolute times, as a wrong model would")
    args = parser.parse_args()
    PIXEL_TOLERANCE = args.tolerance

    if args.fault:
        print("injecting absolute-time conversion into the model")
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import check_model
        for label, target, old, new, catchers in check_model.MUTATIONS:
            if label == "absolute times in binary32":
                check_model.mutate(target, old, new)

    results = [measure(name, time_start(name)) for name in ("workload", "wrap")]
    print("PASSED" if all(results) else "FAILED")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
