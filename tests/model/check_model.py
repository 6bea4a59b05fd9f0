#!/usr/bin/env python3
# Block model checks

import argparse
import inspect
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ldp_fp as fp
import ldp_model as model

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "wrap", "traffic", "short", "band_time", "flush_mid_sector", "flush_sweep_end",
              "same_word", "both_banks", "no_imu", "imu_late", "calib_busy", "malformed", "close_pending",
              "yaw_flip", "exact_drop"]


def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                lines.append((int(line[0], 16), int(line[1:], 16)))
    return lines


def read_beats_only(name):
    return [beat for idle, beat in read_hex(os.path.join(CASES, f"{name}.in.hex"))]


def read_meta(path):
    meta = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                key, value = line.split()
                meta[key] = int(value)
    return meta


# Bracket search against a linear search

def linear_bracket(samples, time):
    if len(samples) < 2:
        return False, False, None, None
    not_newer = [index for index, sample in enumerate(samples) if model.time_difference(time, sample["time"]) >= 0]
    if not not_newer:
        return True, True, samples[0], samples[0]
    last = not_newer[-1]
    if last == len(samples) - 1:
        return True, True, samples[-1], samples[-1]
    return True, False, samples[last], samples[last + 1]


def check_bracket(rng):
    failures = 0
    for trial in range(400):
        history = model.PoseHistory()
        start = rng.getrandbits(32)
        count = rng.randint(0, 70)
        time = start
        written = []
        for index in range(count):
            time = (time + rng.choice([1, 7, 1000, 15625, 100000])) & 0xFFFF_FFFF
            sample = {"time": time, "q": [fp.ONE, 0, 0, 0], "t": [0, 0, 0]}
            history.write_sample(sample)
            written.append(sample)
        held = written[-48:]
        probes = [sample["time"] for sample in held] + [(sample["time"] + 1) & 0xFFFF_FFFF for sample in held]
        probes += [(start + rng.randint(-200000, 8_000_000)) & 0xFFFF_FFFF for index in range(10)]
        for probe in probes:
            got = history.bracket(probe)
            want = linear_bracket(held, probe)
            if got[0:2] != want[0:2] or got[2] is not want[2] or got[3] is not want[3]:
                failures += 1
    return failures == 0, f"{failures} bracket mismatches"


# Band beat layout by hand

def check_layout(rng):
    cells = [model.DEPTH_EMPTY] * model.CELLS
    cells[8 * 5 + 6] = 0x1234
    cells[1023] = 0x0042
    beats = model.band_beats(6, 300, 70000, 3, cells)
    problems = []
    if len(beats) != 129 or beats[-1][0] != 1 or any(last for last, data in beats[:-1]):
        problems.append("beat count or out_last")
    if beats[0][1] != (3 << 32) | (0xFFFF << 16) | (44 << 8) | 6:
        problems.append(f"header {beats[0][1]:032x}")
    if (beats[1 + 5][1] >> 96) & 0xFFFF != 0x1234:
        problems.append("cell 46 not in bank 1 lane 2 of beat 5")
    if beats[128][1] >> 112 != 0x0042:
        problems.append("cell 1023 not at the top of the last beat")

    # Calibration RAM words of a frame job
    frame = model.Model(keep_trace=True).run(read_beats_only("calib_busy")).trace["frames"][0]
    words, calibration = frame["ram_words"], frame["calibration"]
    if (words[0] & 0xFFFF_FFFF != calibration["K"][0][0] or words[4] >> 32 != calibration["o"][0]
            or words[7] >> 32 != calibration["near"] or words[6] & 0xFFFF_FFFF != calibration["d"][0]):
        problems.append("calibration RAM words")
    return not problems, ", ".join(problems)


# Decoder by hand

def check_decoder(rng):
    header = model.beat_header
    imu = model.imu_beats(5, [fp.ONE, 0, 0, 0], [0, 0, 0])
    problems = []

    # A complete IMU packet after a stray beat
    block = model.Model().run([header(model.TYPE_IMU, 1, start=False)] + imu)
    if block.history.count != 1 or not block.status_error:
        problems.append("stray beat before an IMU")

    # A START beat with INDEX 1 is not a packet start
    block = model.Model().run([header(model.TYPE_IMU, 1, start=True)] + imu[1:])
    if block.history.count != 0 or block.counts["packets_dropped"] != 3:
        problems.append("START with INDEX 1")

    # A POINT after reset is dropped by the decoder and counted
    block = model.Model().run([model.point_beat(fp.ONE, 0, 0), model.point_beat(fp.ONE, 0, 0)])
    if block.status_point_drops != 2 or not block.status_drop or block.counts["points"] != 0:
        problems.append("POINT before any COLUMN")

    # Every header field of a packet start
    block = model.Model().run(imu[0:2] + [header(model.TYPE_IMU, 2, start=True)])
    if block.history.count != 0 or block.counts["packets_dropped"] != 2:
        problems.append("START inside a packet")
    return not problems, ", ".join(problems)


# Committed case files against a fresh run

def run_case(name):
    stream = read_hex(os.path.join(CASES, f"{name}.in.hex"))
    return model.Model().run([beat for idle, beat in stream])


def case_matches(name):
    block = run_case(name)
    expected = read_hex(os.path.join(CASES, f"{name}.out.hex"))
    meta = read_meta(os.path.join(CASES, f"{name}.meta"))
    problems = []
    if block.out_beats != expected:
        problems.append("band beats differ")
    if block.pairs_written != meta["pairs"] or len(block.out_beats) != meta["out_beats"]:
        problems.append("counts differ")
    for key, value in block.status().items():
        if meta[key] != value:
            problems.append(f"{key} {value} against {meta[key]}")
    return not problems, ", ".join(problems)


def check_ingest_resets(rng):
    # The reset runs rely on these: an ingest reset just before a non-POINT packet of traffic,
    # or inside an IMU or CALIB packet of short whose tail and then whole packet are sent on,
    # changes no band and sets status_error only for a cut packet.
    problems = []
    for name, kinds in (("traffic", None), ("short", (model.TYPE_IMU, model.TYPE_CALIB))):
        beats = [beat for idle, beat in read_hex(os.path.join(CASES, f"{name}.in.hex"))]
        reference = run_case(name)
        for start, beat in enumerate(beats):
            packet_type = model.bit_field(beat, 124, 3)
            if not beat >> 127 or packet_type == model.TYPE_POINT:
                continue
            if kinds and packet_type not in kinds:
                continue
            length = model.PACKET_BEATS[packet_type]
            for count in range(0, length + 1 if kinds else 1):
                block = model.Model().run(beats[:start + count])
                block.ingest_reset()
                cut = 0 < count < length
                if cut:
                    block.run(beats[start + count:start + length] + beats[start:])
                else:
                    block.run(beats[start + count:])
                error = 1 if cut else reference.status()["status_error"]
                if (block.out_beats != reference.out_beats or block.status_point_drops != reference.status_point_drops
                        or block.status()["status_error"] != error):
                    problems.append(f"{name} beat {start} count {count}")
    return not problems, ", ".join(problems[:5])


def check_cases(rng):
    problems = []
    for name in CASE_NAMES:
        ok, text = case_matches(name)
        print(f"    {name}: {'matches' if ok else text}")
        if not ok:
            problems.append(name)
    return not problems, ", ".join(problems)


# Model faults that every check or case must catch

MUTATIONS = [
    ("no short arc", "interpolate", "if dot & fp.SIGN", "if False and dot & fp.SIGN", ["yaw_flip"]),
    ("absolute times in binary32", "interpolate", "cvt(time_difference(", "absolute_difference((", ["wrap"]),
    ("fallback extrapolates", "PoseHistory.bracket", "return True, True, newest, newest",
     "return True, True, self.held(self.count - 2), newest", ["imu_late", "bracket"]),
    ("bracket off by one", "PoseHistory.bracket", ">= 0:", "> 0:", ["yaw_flip", "bracket"]),
    ("TYPE and INDEX unchecked", "Model.decode",
     "packet_type != self.packet_type or index != len(self.packet_beats)", "False", ["malformed"]),
    ("INDEX unchecked at START", "Model.decode", "or index != 0:", ":", ["decoder"]),
    ("last write wins", "Model.do_point", 'min(camera.cells[cell], result["value"])', 'result["value"]',
     ["same_word", "both_banks"]),
    ("FLUSH closes nothing", "Model.finish_packet", "self.close(camera)", "pass", ["flush_mid_sector", "flush_sweep_end"]),
    ("no closure by sector", "Model.do_column", "self.close(camera)", "pass", ["close_pending", "workload"]),
    ("CALIB clears ready", "Model.do_calib", "camera.calibrated = True",
     "camera.calibrated = True; camera.ready = False", ["calib_busy"]),
    ("dispatcher drops uncounted", "Model.pair_drop_event", "camera.drops = min(SATURATE, camera.drops + 1)",
     "pass", ["no_imu", "exact_drop"]),
    ("near plane inclusive", "project", 'fp.gt(z, calibration["near"])', 'not fp.gt(calibration["near"], z)',
     ["exact_drop"]),
    ("cell shift truncates", "project", "(fp.floor_int(u) - u0) >> k", "int((fp.floor_int(u) - u0) / (1 << k))",
     ["exact_drop"]),
    ("one rolling-shutter pass", "project", "for rolling_pass in range(2):", "for rolling_pass in range(1):",
     ["workload"]),
    ("band header fields", "band_beats", "((number & 0xFF) << 8)", "((number & 0xFF) << 7)", ["layout"]),
    ("ingest reset keeps the partial packet", "Model.ingest_reset", "self.drop_partial()", "pass",
     ["ingest resets"]),
]

def absolute_difference(times):
    # Each time rounded to binary32 on its own, as a design without modular differences would
    later, earlier = times
    return fp.add(fp.from_float(float(later)), fp.neg(fp.from_float(float(earlier))))


CHECKS = {"bracket": check_bracket, "layout": check_layout, "decoder": check_decoder,
          "ingest resets": check_ingest_resets}


def mutate(target, old, new):
    owner = model
    parts = target.split(".")
    for part in parts[:-1]:
        owner = getattr(owner, part)
    original = getattr(owner, parts[-1])
    source = inspect.getsource(original)
    if old not in source:
        raise SystemExit(f"mutation text not found in {target}: {old}")
    lines = source.replace(old, new).splitlines()
    indent = len(lines[0]) - len(lines[0].lstrip())
    namespace = {}
    model.absolute_difference = absolute_difference
    exec("\n".join(line[indent:] for line in lines), vars(model), namespace)
    setattr(owner, parts[-1], namespace[parts[-1]])
    return owner, parts[-1], original


def check_mutations(rng):
    survivors = []
    for label, target, old, new, catchers in MUTATIONS:
        owner, attribute, original = mutate(target, old, new)
        try:
            caught = []
            for catcher in catchers:
                if catcher in CHECKS:
                    ok, text = CHECKS[catcher](random.Random(3))
                else:
                    ok, text = case_matches(catcher)
                if not ok:
                    caught.append(catcher)
        finally:
            setattr(owner, attribute, original)
        missed = [catcher for catcher in catchers if catcher not in caught]
        print(f"    {label}: caught by {', '.join(caught) or 'nothing'}"
              + (f", missed by {', '.join(missed)}" if missed else ""))
        if missed:
            survivors.append(label)
    return not survivors, ", ".join(survivors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    failed = []
    for name, check in [("bracket", check_bracket), ("layout", check_layout), ("decoder", check_decoder),
                        ("cases", check_cases), ("ingest resets", check_ingest_resets),
                        ("mutations", check_mutations)]:
        print(f"checking {name}")
        ok, text = check(rng)
        print(f"{'pass' if ok else 'FAIL'} {name}{'' if ok else ': ' + text}")
        if not ok:
            failed.append(name)
    print("FAILED" if failed else "PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
