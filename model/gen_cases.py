#!/usr/bin/env python3
# Themisto-LDP bench case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldp_float as geometry
import ldp_fp as fp
import ldp_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))
COMMAND = "python3 model/gen_cases.py"

f32 = fp.from_float


def quaternion(yaw, pitch=0.0, roll=0.0):
    cy, sy = math.cos(yaw / 2), math.sin(yaw / 2)
    cp, sp = math.cos(pitch / 2), math.sin(pitch / 2)
    cr, sr = math.cos(roll / 2), math.sin(roll / 2)
    return [cr * cp * cy + sr * sp * sy, sr * cp * cy - cr * sp * sy,
            cr * sp * cy + sr * cp * sy, cr * cp * sy - sr * sp * cy]


class CameraSpec:
    def __init__(self, index, azimuth_deg, k=3, centred=False, radius=0.2, height=-0.1,
                 first=None, last=None, tau=None, near=0.5, focal=None, shift_u=0.0):
        self.index = index
        self.k = k
        width = 64 << k
        height_pixels = 16 << k
        self.focal = focal if focal is not None else width / 2
        if centred:
            # Principal point at pixel (0, 0), so the band window starts negative
            self.u0, self.v0 = -width // 2, -height_pixels // 2
            self.cx, self.cy = 0.0 + shift_u, 0.0
        else:
            self.u0, self.v0 = 0, 0
            self.cx, self.cy = width / 2 + shift_u, height_pixels / 2
        self.azimuth = math.radians(azimuth_deg)
        self.position = [radius * math.cos(self.azimuth), radius * math.sin(self.azimuth), height]
        self.first = first if first is not None else 100 * index
        self.last = last if last is not None else 100 * index + 99
        self.tau = tau if tau is not None else 10000.0 / height_pixels
        self.near = near

    def projection(self):
        a = self.azimuth
        rows = [[math.sin(a), -math.cos(a), 0.0], [0.0, 0.0, -1.0], [math.cos(a), math.sin(a), 0.0]]
        intrinsic = [[self.focal, 0.0, self.cx], [0.0, self.focal, self.cy], [0.0, 0.0, 1.0]]
        rotation = [[sum(intrinsic[i][n] * rows[n][j] for n in range(3)) for j in range(3)] for i in range(3)]
        shift = [-sum(rotation[i][j] * self.position[j] for j in range(3)) for i in range(3)]
        return [[f32(value) for value in rotation[i] + [shift[i]]] for i in range(3)]

    def beats(self):
        return model.calib_beats(self.index, self.first & 0xFFFF, self.last & 0xFFFF, self.u0, self.v0,
                                 self.k, self.projection(), f32(self.tau), f32(self.near))


def float_pose(pose):
    return {"rotation": [geometry.as_float(row) for row in pose["rotation"]],
            "translation": geometry.as_float(pose["translation"])}


def float_calibration(calibration):
    return {"K": [geometry.as_float(row) for row in calibration["K"]],
            "o": geometry.as_float(calibration["o"]), "d": geometry.as_float(calibration["d"]),
            "near": fp.to_float(calibration["near"])}


class Stream:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.lines = []
        self.model = model.Model(keep_trace=True)
        self.rng = random.Random(name)
        self.idle_max = 0

    # Raw beats

    def send(self, beats, idle=None):
        for beat in beats:
            gap = idle if idle is not None else (self.rng.randint(0, self.idle_max) if self.idle_max else 0)
            self.lines.append((gap, beat))
            self.model.decode(beat)

    # Packets

    def calib(self, spec):
        self.send(spec.beats())

    def imu(self, time, q, t):
        self.send(model.imu_beats(time, [f32(value) for value in q], [f32(value) for value in t]))

    def frame(self, camera, time):
        self.send([model.frame_beat(camera, time)])

    def column(self, column, time):
        self.send([model.column_beat(column, time)])

    def point(self, x, y, z):
        self.send([model.point_beat(f32(x), f32(y), f32(z))])

    def point_words(self, x, y, z):
        self.send([model.point_beat(x, y, z)])

    def flush(self):
        self.send([model.flush_beat()])

    def target(self, camera, u, v, z):
        """Send a point that the current column pose and frame calibration place at (u, v, z)."""
        pose = float_pose(self.model.column_pose)
        calibration = float_calibration(self.model.cameras[camera].calibration)
        world = geometry.back_project(calibration, u, v, z)
        sensor = geometry.inverse_transform(pose, world)
        self.point(*sensor)

    def cell_centre(self, camera, cell, z):
        spec = self.model.cameras[camera]
        size = 1 << spec.k
        u = spec.u0 + (cell % 64) * size + size / 2
        v = spec.v0 + (cell // 64) * size + size / 2
        self.target(camera, u, v, z)
        pair = [pair for pair in self.model.trace["pairs"] if pair["camera"] == camera][-1]
        require(pair["cell"] == cell, f"{self.name}: aimed at cell {cell} of camera {camera}, got {pair['cell']}")

    # Output files

    def write(self, folder, extra=None):
        result = model.Model().run([beat for gap, beat in self.lines])
        assert result.out_beats == self.model.out_beats, "incremental and full runs differ"
        header = [f"// {self.name}: generated by model/gen_cases.py, do not edit",
                  f"// command: {COMMAND}",
                  f"// {self.description}"]
        with open(os.path.join(folder, f"{self.name}.in.hex"), "w") as handle:
            handle.write("\n".join(header + ["// idle cycles, then the 128-bit beat"]) + "\n")
            for gap, beat in self.lines:
                handle.write(f"{gap:x}{beat:032x}\n")
        with open(os.path.join(folder, f"{self.name}.out.hex"), "w") as handle:
            handle.write("\n".join(header + ["// out_last, then the 128-bit band beat"]) + "\n")
            for last, beat in result.out_beats:
                handle.write(f"{last:x}{beat:032x}\n")
        meta = {"beats": len(self.lines), "out_beats": len(result.out_beats), "pairs": result.pairs_written,
                "bands": len(result.bands)}
        meta.update(result.status())
        meta.update({"points": result.counts["points"], "pairs_made": result.counts["pairs"],
                     "pairs_dropped": result.counts["pairs_dropped"], "columns": result.counts["columns"]})
        meta.update(extra or {})
        with open(os.path.join(folder, f"{self.name}.meta"), "w") as handle:
            handle.write("\n".join(header) + "\n")
            for key, value in meta.items():
                handle.write(f"{key} {value}\n")
        print(f"  {self.name}: {meta['beats']} beats in, {meta['out_beats']} beats out, "
              f"{meta['bands']} bands, {meta['pairs']} pairs written, {meta['pairs_dropped']} pairs dropped, "
              f"point drops {meta['status_point_drops']}, error {meta['status_error']}, "
              f"fallback {meta['status_fallback']}")
        return result


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# Workload

WORKLOAD_START = 1_000_000
COLUMN_PERIOD = 6250
IMU_PERIOD = 15625
WORKLOAD_COLUMNS = 18
POINTS_PER_COLUMN = 32
SWEEP_COLUMNS = 2048
COLUMN_STEP = 128


def workload_rig():
    rig = []
    for index in range(8):
        # Axis between two columns, so each column is in exactly two sectors
        centre = 256 * index + 64
        rig.append(CameraSpec(index, 45.0 * index + 11.25, k=[3, 3, 4, 4][index % 4],
                              centred=index % 2 == 1, radius=0.25, height=-0.25,
                              first=(centre - 255) % SWEEP_COLUMNS, last=(centre + 255) % SWEEP_COLUMNS))
    return rig


def true_pose(seconds):
    yaw0, rate, speed = 0.3, 0.15, 12.0
    yaw = yaw0 + rate * seconds
    pitch = 0.01 * math.sin(2 * math.pi * 1.5 * seconds)
    roll = 0.008 * math.sin(2 * math.pi * 2.0 * seconds + 1.0)
    x = 152.3 + speed / rate * (math.sin(yaw) - math.sin(yaw0))
    y = -47.9 - speed / rate * (math.cos(yaw) - math.cos(yaw0))
    z = 1.8 + 0.02 * math.sin(2 * math.pi * 0.7 * seconds)
    return quaternion(yaw, pitch, roll), [x, y, z]


def workload(name, start, description, columns=WORKLOAD_COLUMNS, points=POINTS_PER_COLUMN, flush=True,
             elevations=(-6.0, 5.0), distances=(6.0, 45.0), exact=True):
    stream = Stream(name, description)
    rng = random.Random(7)
    rig = workload_rig()
    for spec in rig:
        stream.calib(spec)

    # Sample clock and column clock share one origin
    sent = {"imu": 0, "newest": None}

    def imu_until(time):
        while sent["newest"] is None or model.time_difference(sent["newest"], time) <= 0:
            offset = -25000 + IMU_PERIOD * sent["imu"]
            q, t = true_pose(offset * 1e-6)
            stream.imu(start + offset, q, t)
            sent["newest"] = (start + offset) & 0xFFFF_FFFF
            sent["imu"] += 1

    for index in range(columns):
        offset = COLUMN_PERIOD * index + rng.randint(-20, 20)
        time = (start + offset) & 0xFFFF_FFFF
        imu_until(time)

        # Cameras are triggered as the sweep reaches their sector
        cameras = [camera for camera in range(8) if (2 * camera - 1) % 16 == index % 16]
        if index == 0:
            cameras = [7, 0]
        for camera in cameras:
            stream.frame(camera, time - 2000)

        column = (COLUMN_STEP * index) % SWEEP_COLUMNS
        stream.column(column, time)
        azimuth = math.radians(22.5 * index)
        for beam in range(points):
            elevation = math.radians(elevations[0] + beam * (elevations[1] - elevations[0]) / (points - 1))
            heading = azimuth + math.radians(rng.uniform(-0.3, 0.3))
            distance = rng.uniform(*distances)
            stream.point(distance * math.cos(elevation) * math.cos(heading),
                         distance * math.cos(elevation) * math.sin(heading),
                         distance * math.sin(elevation))
    if flush:
        stream.flush()

    # Every pair passes the exact test, unless the beams reach outside the images, and no status bit is set
    result = stream.model
    pairs = columns * points * 2
    require(result.counts["pairs"] == pairs, f"{name}: {result.counts['pairs']} pairs made, want {pairs}")
    if exact:
        require(result.pairs_written == pairs, f"{name}: {pairs - result.pairs_written} pairs fail the exact test")
    require(not any(result.status().values()), f"{name}: status {result.status()}")
    return stream


# Directed cases

def directed_rig(**overrides):
    rig = [CameraSpec(index, 45.0 * index) for index in range(8)]
    for index, spec in overrides.items():
        rig[int(index[1:])] = spec
    return rig


def stationary(stream, times, q=(1.0, 0.0, 0.0, 0.0), t=(0.0, 0.0, 0.0)):
    for time in times:
        stream.imu(time, q, t)


def simple_start(name, description, frames=(0, 1), rig=None):
    stream = Stream(name, description)
    for spec in rig or directed_rig():
        stream.calib(spec)
    stationary(stream, [0, 1_000_000])
    for camera in frames:
        stream.frame(camera, 100)
    return stream


def case_no_imu():
    stream = Stream("no_imu", "COLUMN, POINT and FRAME before any IMU sample after reset")
    for spec in directed_rig():
        stream.calib(spec)

    # Point before any column, column and frame before any sample
    stream.point(5.0, 0.0, 0.0)
    stream.column(10, 1000)
    for index in range(3):
        stream.point(5.0 + index, 0.1, 0.0)
    stream.frame(0, 900)
    require(stream.model.status_point_drops == 4, "no_imu: point drops before the samples")

    # Two samples, camera 0 still has no applied frame
    stream.imu(500, [1.0, 0.0, 0.0, 0.0], [0.0, 0.0, 0.0])
    stream.imu(1_000_000, [1.0, 0.0, 0.0, 0.0], [0.0, 0.0, 0.0])
    stream.column(20, 2000)
    for index in range(2):
        stream.point(6.0, 0.5 * index, 0.2)
    require(stream.model.cameras[0].drops == 2, "no_imu: pairs of a camera with no frame")

    # Frame applied, pairs written
    stream.frame(0, 3000)
    stream.column(30, 4000)
    for cell in (0, 63, 64 * 15, 1023, 517):
        stream.cell_centre(0, cell, 7.0)
    stream.column(1000, 5000)
    require(stream.model.status_fallback is False, "no_imu: fallback")
    return stream


def case_imu_late():
    stream = Stream("imu_late", "a column before its newer IMU sample, and jobs outside the wrapped ring")
    for spec in directed_rig():
        stream.calib(spec)

    # 52 samples, so the ring holds samples 4 to 51
    def sample(index):
        return index * 10000, quaternion(0.002 * index), [0.0, 0.2 * index, 0.0]

    for index in range(52):
        stream.imu(*sample(index))
    stream.frame(0, 305000)
    stream.frame(1, 306000)

    # Normal bracket, then exactly on a sample time and on the oldest held sample
    for column, time in [(10, 305000), (12, 310000), (14, 40000)]:
        stream.column(column, time)
        for cell in (200, 301, 402):
            stream.cell_centre(0, cell, 6.0)
    require(not stream.model.status_fallback, "imu_late: set by a bracketed job")

    # Older than the oldest held sample, then exactly the newest
    for column, time in [(16, 25000), (18, 510000)]:
        stream.column(column, time)
        require(stream.model.trace["columns"][-1]["fallback"], f"imu_late: column at {time}")
        for cell in (210, 311):
            stream.cell_centre(0, cell, 6.0)

    # A column newer than every sample, before its newer sample
    stream.column(20, 515000)
    require(stream.model.trace["columns"][-1]["fallback"], "imu_late: column after the newest sample")
    for cell in (220, 321, 422):
        stream.cell_centre(0, cell, 6.0)
    stream.imu(*sample(52))
    stream.column(22, 516000)
    require(not stream.model.trace["columns"][-1]["fallback"], "imu_late: late sample not used")
    for cell in (230, 331):
        stream.cell_centre(0, cell, 6.0)

    # Frame newer than every sample, so its velocity is zero
    stream.frame(1, 600000)
    stream.column(110, 520000)
    for cell in (240, 341, 442):
        stream.cell_centre(1, cell, 8.0)
    stream.column(1000, 521000)
    return stream


def case_same_word():
    rig = directed_rig(c1=CameraSpec(1, 45.0, first=50, last=199))
    stream = simple_start("same_word", "back-to-back updates to one word from different lanes", rig=rig)

    # One word of bank 1 (cells 340 to 343), nearer and farther in turn
    stream.column(10, 1000)
    for cell, z in [(340, 10.0), (341, 9.0), (342, 11.0), (340, 8.0), (340, 12.0), (343, 7.5),
                    (341, 9.5), (341, 8.5), (340, 7.9), (342, 10.9), (343, 7.6), (340, 7.8), (340, 9.0)]:
        stream.cell_centre(0, cell, z)

    # One cell of each of two cameras per point
    stream.column(60, 2000)
    for z in [12.0, 11.0, 13.0, 10.5, 10.7, 9.9, 10.2]:
        stream.target(0, 34.0 + z, 60.0, z)
    stream.column(1000, 3000)
    return stream


def case_both_banks():
    stream = simple_start("both_banks", "back-to-back updates to both banks of a camera at one address")

    # Words 84 (bank 0) and 85 (bank 1) share address 42
    stream.column(10, 1000)
    for cell, z in [(336, 5.0), (340, 5.5), (337, 5.2), (341, 5.1), (338, 6.0), (342, 4.9),
                    (339, 6.1), (343, 6.2), (336, 4.5), (343, 4.4), (337, 5.3), (341, 5.0)]:
        stream.cell_centre(0, cell, z)

    # Same bank, neighbouring addresses
    for cell, z in [(8, 3.0), (0, 3.1), (8, 2.9), (16, 3.2), (0, 3.3), (8, 3.4)]:
        stream.cell_centre(0, cell, z)
    stream.column(1000, 2000)
    return stream


def case_band_time():
    stream = simple_start("band_time", "one band with a few updates, closed by a COLUMN beat", frames=(0,))
    stream.column(10, 1000)
    for cell in (0, 100, 500, 1023):
        stream.cell_centre(0, cell, 4.0)
    stream.column(1000, 2000)
    return stream


def case_flush_mid_sector():
    stream = simple_start("flush_mid_sector", "FLUSH while the sweep is inside a sector")

    # Flush inside camera 0, then more pairs of the same column
    stream.column(10, 1000)
    for cell in range(100, 106):
        stream.cell_centre(0, cell, 5.0 + 0.1 * cell)
    stream.flush()
    for cell in range(100, 104):
        stream.cell_centre(0, cell, 4.0)

    # Sweep on into camera 1
    stream.column(20, 2000)
    for cell in (500, 501, 502, 503):
        stream.cell_centre(0, cell, 9.0)
    stream.column(110, 3000)
    for cell in (10, 20, 30):
        stream.cell_centre(1, cell, 6.0)
    stream.column(1000, 4000)
    return stream


def case_flush_sweep_end():
    stream = simple_start("flush_sweep_end", "FLUSH at the end of a sweep, then the next sweep")

    # First sweep
    stream.column(20, 1000)
    for cell in (500, 501, 502, 503):
        stream.cell_centre(0, cell, 9.0)
    stream.column(110, 2000)
    for cell in (10, 20, 30, 40, 50):
        stream.cell_centre(1, cell, 6.0)
    stream.column(150, 3000)
    for cell in (60, 70, 80):
        stream.cell_centre(1, cell, 6.5)
    stream.flush()

    # Next sweep, whose first column closes camera 1 while its flush runs
    stream.column(15, 4000)
    for cell in (900, 901, 902, 903):
        stream.cell_centre(0, cell, 3.0)
    stream.column(120, 5000)
    for cell in (90, 91):
        stream.cell_centre(1, cell, 3.5)
    stream.column(1000, 6000)
    return stream


def case_close_pending():
    stream = simple_start("close_pending", "a second closure of a camera whose flush has not ended", frames=(0,))

    # Columns 1000 and up lie in no sector
    stream.column(10, 1000)
    for cell in range(200, 206):
        stream.cell_centre(0, cell, 5.0)
    stream.column(1000, 1100)
    stream.column(20, 1200)
    stream.column(1001, 1300)

    # Pairs of the third band wait for both flushes
    stream.column(30, 1400)
    for cell in range(300, 304):
        stream.cell_centre(0, cell, 6.0)
    stream.column(1002, 1500)
    return stream


def case_short():
    stream = Stream("short", "a short case for the reset runs, with three IMU packets and eight CALIB packets")
    for spec in directed_rig():
        stream.calib(spec)

    # Every IMU and CALIB packet is followed by a COLUMN beat before any POINT
    def sample(index):
        return index * 10000, quaternion(0.01 * index), [0.5 * index, 0.0, 0.0]

    stream.imu(*sample(0))
    stream.imu(*sample(1))
    stream.frame(0, 5000)
    stream.column(10, 6000)
    for cell in (100, 200, 300, 400):
        stream.cell_centre(0, cell, 6.0)
    stream.imu(*sample(2))
    stream.column(20, 15000)
    for cell in (110, 210, 310, 410):
        stream.cell_centre(0, cell, 7.0)
    stream.column(1000, 16000)
    require(not stream.model.status_fallback, "short: fallback")
    return stream


def case_calib_busy():
    stream = Stream("calib_busy", "CALIB of a camera while its pairs are in the lanes")
    rig = directed_rig()
    for spec in rig:
        stream.calib(spec)
    stationary(stream, [0, 1_000_000])
    stream.frame(0, 100)
    stream.column(10, 1000)
    for cell in range(200, 212):
        stream.cell_centre(0, cell, 6.0)

    # New band geometry now, new projection from the next FRAME
    changed = CameraSpec(0, 0.0, k=2, first=0, last=49, focal=200.0, shift_u=-40.0)
    changed.u0, changed.v0 = -32, 8
    stream.calib(changed)
    for index in range(6):
        stream.target(0, 100.0 + 20 * index, 40.0, 6.0)
    stream.column(40, 2000)
    for index in range(4):
        stream.target(0, 60.0 + 24 * index, 20.0, 7.0)
    stream.frame(0, 2100)
    for index in range(4):
        stream.target(0, 61.0 + 24 * index, 21.0, 7.0)
    stream.calib(CameraSpec(1, 45.0, first=300, last=399))

    # Column 60 lies outside the new sector
    stream.column(60, 3000)
    require(stream.model.bands and stream.model.bands[-1]["camera"] == 0, "calib_busy: sector closure")
    return stream


def case_malformed():
    stream = Stream("malformed", "malformed beats and packets of each kind between valid traffic")
    stream.idle_max = 3
    header = model.beat_header

    # Beat without START, unknown types
    stream.send([header(model.TYPE_POINT, 0, start=False) | 0x1234])
    for spec in directed_rig():
        stream.calib(spec)
    stream.send([header(0) | 5, header(7) | 6, header(7, 1, start=False)])
    stationary(stream, [0, 1_000_000])
    stream.frame(0, 100)

    # A sample far off the path, which no broken packet may write
    wild = model.imu_beats(2_000_000, [f32(0.6), f32(0.8), f32(0.0), f32(0.0)], [f32(50.0)] * 3)

    # IMU broken by a START, whose beat is taken
    stream.send(wild[0:2])
    stream.column(10, 600)
    for cell in (100, 200, 300):
        stream.cell_centre(0, cell, 6.0)

    # IMU with a TYPE change, then its orphaned last beat
    stream.send([wild[0], header(model.TYPE_CALIB, 1, start=False) | (wild[1] & ((1 << 120) - 1)), wild[2]])
    for cell in (110, 210):
        stream.cell_centre(0, cell, 6.0)

    # IMU with an INDEX change
    stream.send([wild[0], wild[2], wild[2]])

    # CALIB broken by a POINT, which is taken
    moved = CameraSpec(0, 0.0, first=500, last=600, focal=100.0).beats()
    stream.send(moved[0:4])
    stream.cell_centre(0, 120, 6.0)

    # CALIB with a TYPE change on its last beat
    stream.send(moved[0:5] + [header(model.TYPE_IMU, 5, start=False) | (moved[5] & ((1 << 120) - 1))])
    for cell in (130, 230):
        stream.cell_centre(0, cell, 6.0)

    # FRAME and COLUMN without START, then a valid COLUMN
    stream.send([model.frame_beat(0, 700) & ~(1 << 127), model.column_beat(550, 700) & ~(1 << 127)])
    stream.column(11, 800)
    for cell in (140, 240, 340):
        stream.cell_centre(0, cell, 6.0)

    # COLUMN without START, whose points are dropped until the next valid COLUMN
    stream.send([model.column_beat(560, 900) & ~(1 << 127)])
    stream.send([model.point_beat(f32(6.0), f32(0.5), f32(0.25)), model.point_beat(f32(6.0), f32(-0.5), f32(0.25))])
    stream.column(13, 900)
    stream.cell_centre(0, 170, 6.0)

    # A column between the wild time and the next valid sample
    stationary(stream, [3_000_000])
    stream.column(12, 2_500_000)
    for cell in (150, 250, 350):
        stream.cell_centre(0, cell, 6.0)
    stream.column(1000, 2_600_000)
    drops = stream.model.counts["packets_dropped"]
    require(drops == 14, f"malformed: {drops} beats or packets dropped, want 14")
    require(stream.model.pairs_written == 15, "malformed: pairs lost")
    require(stream.model.status_point_drops == 2, "malformed: points after a lost COLUMN were kept")
    return stream


def case_yaw_flip():
    stream = Stream("yaw_flip", "interpolation across 180 degrees of yaw with quaternion sign flips")
    for spec in directed_rig():
        stream.calib(spec)

    # Canonical w >= 0 form, so the sign flips past 180 degrees
    def sample(index):
        yaw = math.radians(178.5 + index)
        q = quaternion(yaw)
        if q[0] < 0:
            q = [-component for component in q]
        if index == 4:
            q = [-component for component in q]
        speed = 10.0
        return 20000 * index, q, [-speed * 0.02 * index, 0.0, 0.0]

    samples = [sample(index) for index in range(6)]
    for time, q, t in samples:
        stream.imu(time, q, t)

    # Frame and columns between pairs that need the flip
    stream.frame(0, 30000)
    cell = 100
    for column, time in [(10, 10000), (11, 30000), (12, 50000), (13, 70000), (14, 90000)]:
        stream.column(column, time)
        for z in (6.0, 9.0, 14.0):
            stream.cell_centre(0, cell, z)
            cell += 37
    stream.frame(0, 70000)
    stream.column(15, 75000)
    for z in (6.0, 9.0, 14.0):
        stream.cell_centre(0, cell, z)
        cell += 37

    # Exactly on the oldest sample, which brackets without fallback
    stream.column(16, 0)
    stream.cell_centre(0, cell, 7.0)
    stream.column(1000, 95000)
    require(stream.model.pairs_written == 19, "yaw_flip: pairs lost")
    require(not stream.model.status_fallback, "yaw_flip: fallback")
    return stream


def case_exact_drop():
    stream = Stream("exact_drop", "pairs dropped by the exact frustum test, and its edges")

    # Camera 0 at the origin with an exact projection, camera 1 with a centred band
    exact = CameraSpec(0, 0.0, radius=0.0, height=0.0)
    centred = CameraSpec(1, 0.0, k=4, centred=True, radius=0.0, height=0.0)
    for spec in directed_rig(c0=exact, c1=centred):
        stream.calib(spec)
    stationary(stream, [0, 1_000_000])
    stream.frame(0, 100)
    stream.frame(1, 100)

    # u = 256 - 256 y / x, v = 64 - 256 z / x for camera 0
    def pixel(u, v, x):
        return x, -(u - 256.0) * x / 256.0, -(v - 64.0) * x / 256.0

    stream.column(10, 1000)
    points = [
        pixel(100.5, 50.5, 6.0),
        (0.5, 0.0, 0.0),
        (f32(0.5) + 1, 0.0, 0.0),
        pixel(300.5, 60.5, -4.0),
        pixel(511.5, 60.5, 6.0), pixel(512.5, 60.5, 6.0),
        pixel(0.25, 60.5, 6.0), pixel(-0.25, 60.5, 6.0),
        pixel(200.5, 127.5, 6.0), pixel(200.5, 128.5, 6.0), pixel(200.5, -0.5, 6.0),
        pixel(220.5, 20.5, 300.0),
        pixel(230.5, 20.5, 255.99),
        (3e38, 0.0, 0.0), (0.0, 0.0, 0.0), (1e-30, 0.0, 0.0), (float("nan"), 1.0, 1.0),
    ]
    keeps = [True, False, True, False, True, False, True, False, True, False, False, True, True,
             False, False, False, False]
    for (x, y, z), keep in zip(points, keeps):
        if isinstance(x, int):
            stream.point_words(x, f32(y), f32(z))
        else:
            stream.point(x, y, z)
        require(stream.model.trace["pairs"][-1]["keep"] == keep, f"exact_drop: point {x, y, z}")

    # Camera 1: floor(u) - u0 goes negative, shifted arithmetically by k = 4
    stream.column(110, 2000)
    for u, v in [(-512.5, 0.5), (-511.5, 0.5), (511.5, 0.5), (512.5, 0.5), (0.5, -128.5), (0.5, -127.5),
                 (0.5, 127.5), (0.5, 128.5), (-600.0, 0.5)]:
        x = 8.0
        stream.point(x, -u * x / 512.0, -v * x / 512.0)
        keep = -512 <= u < 512 and -128 <= v < 128
        require(stream.model.trace["pairs"][-1]["keep"] == keep, f"exact_drop: pixel {u, v} of camera 1")
    stream.column(1000, 3000)
    return stream


def case_full_fov():
    # The lidar's whole vertical field and returns from 0.3 m, so beams above and below the images
    # and points inside the near plane fail the exact test in ordinary traffic
    stream = workload("full_fov", 3_000_000, "the workload over the lidar's whole field, with frustum misses",
                      elevations=(-25.0, 15.0), distances=(0.3, 45.0), exact=False)
    pairs = stream.model.trace["pairs"]
    near = [pair for pair in pairs if not fp.gt(pair["z"], pair["calibration"]["near"])]
    outside = [pair for pair in pairs if not pair["keep"] and fp.gt(pair["z"], pair["calibration"]["near"])]
    require(near and outside, f"full_fov: {len(near)} pairs inside the near plane, {len(outside)} outside the image")
    return stream


def case_not_ready():
    stream = simple_start("not_ready", "frustum misses of a ready camera, then pairs of a camera with no FRAME",
                          frames=(0,))

    # Camera 0: cells, then pairs above, below and inside the near plane
    stream.column(10, 1000)
    for cell in (100, 300, 700):
        stream.cell_centre(0, cell, 6.0)
    for u, v, z in [(200.5, -20.5, 6.0), (200.5, 140.5, 6.0), (200.5, 60.5, 0.3)]:
        stream.target(0, u, v, z)
    require(stream.model.cameras[0].drops == 3 and not stream.model.status_drop, "not_ready: frustum misses")

    # Camera 1 has its CALIB but no FRAME
    stream.column(110, 2000)
    for index in range(4):
        stream.point(5.0, 4.0 + 0.5 * index, 0.0)
    require(stream.model.cameras[1].drops == 4 and stream.model.status_drop, "not_ready: pairs of camera 1")
    stream.column(1000, 3000)
    return stream


def case_reset_geometry():
    stream = Stream("reset_geometry", "cameras with no CALIB since core reset, then one late CALIB")

    # Move cameras 0 to 5 off columns 0 and 250, leave 6 and 7 with the reset sector 0 to 65535
    for index in range(6):
        stream.calib(CameraSpec(index, 45.0 * index, first=1000 + 100 * index, last=1099 + 100 * index))
    stationary(stream, [0, 1_000_000])

    # Column 0 lies only in the reset sectors of cameras 6 and 7
    stream.column(0, 1000)
    for index in range(3):
        stream.point(5.0 + index, 0.2, 0.0)
    require(stream.model.cameras[6].drops == 3 and stream.model.cameras[7].drops == 3,
            "reset_geometry: pairs of the uncalibrated cameras")

    # Column 250 lies below the new sector of camera 7, which starts at 700 (bit 9 set)
    stream.calib(CameraSpec(7, 315.0))
    stream.column(250, 2000)
    for index in range(2):
        stream.point(6.0, 0.3 * index, 0.1)
    require(stream.model.cameras[6].drops == 5, "reset_geometry: pairs of camera 6 at column 250")
    stream.flush()
    return stream


def case_unit_cells():
    # Camera 0 with k = 0, so the floor of u and v in [1, 2) picks its own cell. Camera 1 looks along x from
    # the origin with focal length and principal point 2^21, so u = 2^19 (4 - y) at x = 4.
    far = CameraSpec(1, 0.0, k=0, radius=0.0, height=0.0, focal=2.0 ** 21, shift_u=2.0 ** 21 - 32)
    rig = directed_rig(c0=CameraSpec(0, 0.0, k=0), c1=far)
    stream = simple_start("unit_cells", "a band of one-pixel cells near the band origin", rig=rig)

    # Cells in column 1 and in row 1, back to back, so every lane takes some
    stream.column(10, 1000)
    for row in range(16):
        stream.cell_centre(0, 64 * row + 1, 4.0 + 0.25 * row)
    for column in range(24):
        stream.cell_centre(0, 64 + column, 5.0 + 0.5 * column)

    # Cells in column 0 from 8 m out, where 32 x - 32 y cancels four or more leading bits
    for row in range(16):
        stream.cell_centre(0, 64 * row, 8.0 + 0.5 * row)

    # Points m ulps below y = 4, whose first addition in the lane cancels 20 to 22 leading bits
    stream.column(110, 2000)
    for ulps in (8, 12, 16, 20, 24, 28, 5, 6, 7):
        stream.point_words(f32(4.0), f32(4.0) - ulps, f32(0.0))
        pair = stream.model.trace["pairs"][-1]
        require(pair["camera"] == 1 and pair["cell"] == 8 * 64 + ulps // 8, f"unit_cells: y at {ulps} ulps below 4")
    stream.column(1000, 3000)
    return stream


def case_bank_fill():
    stream = simple_start("bank_fill", "pairs of camera 3 left in its bank, with the band still open", frames=(3,))

    # Cells at addresses 1, 3, 32 and 34 of both banks
    stream.column(310, 1000)
    for cell in (8, 12, 24, 28, 256, 260, 272, 276):
        stream.cell_centre(3, cell, 6.0)
    return stream


CASE_BUILDERS = [case_short, case_band_time, case_flush_mid_sector, case_flush_sweep_end, case_same_word,
                 case_both_banks, case_no_imu, case_imu_late, case_calib_busy, case_malformed, case_close_pending,
                 case_yaw_flip, case_exact_drop, case_reset_geometry,
                 case_unit_cells, case_bank_fill, case_full_fov, case_not_ready]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print("generating the workload, wrap and traffic")
    base = workload("workload", WORKLOAD_START, "sustained traffic over 18 columns, every point in two sectors")
    base_result = base.write(args.out, {"points_per_column": POINTS_PER_COLUMN, "time_start": WORKLOAD_START})

    # Nine columns before the tick counter wraps
    wrap_start = (1 << 32) - 9 * COLUMN_PERIOD - 3000
    wrapped = workload("wrap", wrap_start, "the workload with every time stamp offset across 2^32")
    wrapped_result = wrapped.write(args.out, {"points_per_column": POINTS_PER_COLUMN, "time_start": wrap_start})
    require(wrapped_result.out_beats == base_result.out_beats, "wrap bands differ from the workload's")
    print("  wrap bands are identical to the workload's")

    traffic = workload("traffic", 5_000_000, "six columns of the workload for the reset runs", columns=6, points=12,
                       flush=False)
    traffic.write(args.out, {"points_per_column": 12, "time_start": 5_000_000})

    print("generating directed cases")
    for builder in CASE_BUILDERS:
        builder().write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
