# Themisto-LDP reference model

import ldp_fp as fp
from ldp_fp import add, cvt, mul, neg, recip

CAMERAS = 8
RING_SAMPLES = 48
GRID_COLUMNS = 64
GRID_ROWS = 16
CELLS = GRID_COLUMNS * GRID_ROWS
BAND_DATA_BEATS = 128
SATURATE = 0xFFFF
DEPTH_EMPTY = 0xFFFF

TYPE_COLUMN = 1
TYPE_POINT = 2
TYPE_IMU = 3
TYPE_FRAME = 4
TYPE_CALIB = 5
TYPE_FLUSH = 6
PACKET_BEATS = {TYPE_COLUMN: 1, TYPE_POINT: 1, TYPE_IMU: 3, TYPE_FRAME: 1, TYPE_CALIB: 6, TYPE_FLUSH: 1}


def bit_field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def time_difference(later, earlier):
    return signed(later - earlier, 32)


def dot3(a, b):
    return add(add(mul(a[0], b[0]), mul(a[1], b[1])), mul(a[2], b[2]))


def dot4(a, b):
    return add(add(add(mul(a[0], b[0]), mul(a[1], b[1])), mul(a[2], b[2])), mul(a[3], b[3]))


# Beat building

def beat_header(packet_type, index=0, start=None):
    if start is None:
        start = index == 0
    return (int(start) << 127) | (packet_type << 124) | (index << 120)


def column_beat(column, time):
    return beat_header(TYPE_COLUMN) | ((time & 0xFFFF_FFFF) << 32) | (column & 0xFFFF)


def point_beat(x, y, z):
    return beat_header(TYPE_POINT) | (z << 64) | (y << 32) | x


def imu_beats(time, quaternion, translation):
    qw, qx, qy, qz = quaternion
    tx, ty, tz = translation
    return [
        beat_header(TYPE_IMU, 0) | (qx << 64) | (qw << 32) | (time & 0xFFFF_FFFF),
        beat_header(TYPE_IMU, 1) | (tx << 64) | (qz << 32) | qy,
        beat_header(TYPE_IMU, 2) | (tz << 32) | ty,
    ]


def frame_beat(camera, time):
    return beat_header(TYPE_FRAME) | ((time & 0xFFFF_FFFF) << 32) | camera


def calib_beats(camera, first, last, u0, v0, k, projection, tau, near):
    values = [projection[row][col] for row in range(3) for col in range(4)]
    beats = [beat_header(TYPE_CALIB, 0) | (k << 80) | ((v0 & 0xFFFF) << 64) | ((u0 & 0xFFFF) << 48)
             | (last << 32) | (first << 16) | camera]
    for index in range(4):
        body = values[3 * index] | (values[3 * index + 1] << 32) | (values[3 * index + 2] << 64)
        beats.append(beat_header(TYPE_CALIB, index + 1) | body)
    beats.append(beat_header(TYPE_CALIB, 5) | (near << 32) | tau)
    return beats


def flush_beat():
    return beat_header(TYPE_FLUSH)


# Pose history

class PoseHistory:
    def __init__(self):
        self.ring = [None] * RING_SAMPLES
        self.head = 0
        self.count = 0
        self.calib = [None] * CAMERAS

    def write_sample(self, sample):
        self.ring[self.head] = sample
        self.head = (self.head + 1) % RING_SAMPLES
        self.count = min(RING_SAMPLES, self.count + 1)

    def held(self, position):
        # Position 0 is the oldest held sample
        return self.ring[(self.head - self.count + position) % RING_SAMPLES]

    def bracket(self, time):
        """Return (ok, fallback, sample a, sample b) for a job at time."""
        if self.count < 2:
            return False, False, None, None

        # Find the newest sample that is not newer than time
        low, high = 0, self.count
        while low < high:
            middle = (low + high) // 2
            if time_difference(time, self.held(middle)["time"]) >= 0:
                low = middle + 1
            else:
                high = middle
        newest_not_newer = low - 1

        if newest_not_newer < 0:
            oldest = self.held(0)
            return True, True, oldest, oldest
        if newest_not_newer == self.count - 1:
            newest = self.held(self.count - 1)
            return True, True, newest, newest
        return True, False, self.held(newest_not_newer), self.held(newest_not_newer + 1)


# Pose interpolator

def interpolate(time, sample_a, sample_b):
    """Steps 1 to 6 for a job at time between two samples, plus r_ab for step 7."""
    same = sample_a is sample_b
    if same:
        weight = fp.ZERO
        r_ab = None
    else:
        d_a = cvt(time_difference(time, sample_a["time"]))
        d_ab = cvt(time_difference(sample_b["time"], sample_a["time"]))
        r_ab = recip(d_ab)
        weight = mul(d_a, r_ab)

    # Keep the short arc
    qa = sample_a["q"]
    qb = list(sample_b["q"])
    dot = dot4(qa, qb)
    if dot & fp.SIGN and not fp.is_zero(dot) and not fp.is_nan(dot):
        qb = [neg(component) for component in qb]

    # Blend quaternion and translation
    q = [add(a, mul(weight, add(b, neg(a)))) for a, b in zip(qa, qb)]
    t = [add(a, mul(weight, add(b, neg(a)))) for a, b in zip(sample_a["t"], sample_b["t"])]

    # Normalizing scale
    qw, qx, qy, qz = q
    n2 = dot4(q, q)
    s = mul(recip(n2), fp.TWO)

    # Rotation matrix
    xx, yy, zz = mul(qx, qx), mul(qy, qy), mul(qz, qz)
    xy, xz, yz = mul(qx, qy), mul(qx, qz), mul(qy, qz)
    wx, wy, wz = mul(qw, qx), mul(qw, qy), mul(qw, qz)
    rotation = [
        [add(fp.ONE, neg(mul(s, add(yy, zz)))), mul(s, add(xy, neg(wz))), mul(s, add(xz, wy))],
        [mul(s, add(xy, wz)), add(fp.ONE, neg(mul(s, add(xx, zz)))), mul(s, add(yz, neg(wx)))],
        [mul(s, add(xz, neg(wy))), mul(s, add(yz, wx)), add(fp.ONE, neg(mul(s, add(xx, yy))))],
    ]
    return {"rotation": rotation, "translation": t, "r_ab": r_ab, "weight": weight,
            "quaternion": q, "same": same}


def frame_calibration(pose, sample_a, sample_b, words):
    """Steps 7 to 10: K, o, d and near of one camera from its calibration words."""
    projection, tau, near = words
    rotation = pose["rotation"]
    translation = pose["translation"]

    # Velocity over the bracket
    if pose["same"]:
        velocity = [fp.ZERO] * 3
    else:
        velocity = [mul(add(b, neg(a)), pose["r_ab"]) for a, b in zip(sample_a["t"], sample_b["t"])]

    # K = P[:, 0:3] R^T
    k_matrix = [[dot3(projection[i][0:3], rotation[j]) for j in range(3)] for i in range(3)]
    offset = [add(projection[i][3], neg(dot3(k_matrix[i], translation))) for i in range(3)]
    drift = [mul(tau, dot3(k_matrix[i], velocity)) for i in range(3)]
    return {"K": k_matrix, "o": offset, "d": drift, "near": near, "velocity": velocity}


def calibration_ram_words(calibration):
    """The eight 64-bit words of one camera slot in a lane's calibration RAM."""
    k_matrix, offset, drift = calibration["K"], calibration["o"], calibration["d"]
    pairs = [
        (k_matrix[0][0], k_matrix[0][1]), (k_matrix[0][2], k_matrix[1][0]),
        (k_matrix[1][1], k_matrix[1][2]), (k_matrix[2][0], k_matrix[2][1]),
        (k_matrix[2][2], offset[0]), (offset[1], offset[2]),
        (drift[0], drift[1]), (drift[2], calibration["near"]),
    ]
    return [low | (high << 32) for low, high in pairs]


# Transform and lane

def transform_point(pose, point):
    rotation = pose["rotation"]
    translation = pose["translation"]
    return [add(dot3(rotation[i], point), translation[i]) for i in range(3)]


def project(calibration, point, u0, v0, k):
    """Lane steps 1 to 4 for one pair."""
    k_matrix, offset, drift = calibration["K"], calibration["o"], calibration["d"]

    # Projection at the frame start
    x0, y0, z0 = [add(dot3(k_matrix[i], point), offset[i]) for i in range(3)]
    r = recip(z0)
    u = mul(x0, r)
    v = mul(y0, r)

    # Two rolling-shutter passes
    z = z0
    for rolling_pass in range(2):
        x = add(x0, neg(mul(drift[0], v)))
        y = add(y0, neg(mul(drift[1], v)))
        z = add(z0, neg(mul(drift[2], v)))
        r = recip(z)
        u = mul(x, r)
        v = mul(y, r)

    # Exact frustum test and cell
    cell_u = (fp.floor_int(u) - u0) >> k
    cell_v = (fp.floor_int(v) - v0) >> k
    keep = fp.gt(z, calibration["near"]) and 0 <= cell_u < GRID_COLUMNS and 0 <= cell_v < GRID_ROWS
    cell = GRID_COLUMNS * cell_v + cell_u if keep else None
    return {"u": u, "v": v, "z": z, "keep": keep, "cell": cell, "value": fp.depth(z)}


def in_sector(first, last, column):
    if first <= last:
        return first <= column <= last
    return column >= first or column <= last


def band_beats(camera, number, written, drops, cells):
    header = (min(drops, SATURATE) << 32) | (min(written, SATURATE) << 16) | ((number & 0xFF) << 8) | camera
    beats = [(0, header)]
    for address in range(BAND_DATA_BEATS):
        data = 0
        for offset in range(8):
            data |= cells[8 * address + offset] << (16 * offset)
        beats.append((1 if address == BAND_DATA_BEATS - 1 else 0, data))
    return beats


class Camera:
    def __init__(self, index):
        self.index = index
        self.first = 0
        self.last = 0xFFFF
        self.u0 = 0
        self.v0 = 0
        self.k = 0
        self.calibrated = False
        self.ready = False
        self.slot = 0
        self.band_bit = 0
        self.band_number = 0
        self.in_previous = False
        self.calibration = None
        self.cells = [DEPTH_EMPTY] * CELLS
        self.written = 0
        self.drops = 0

    def holds(self, column):
        return in_sector(self.first, self.last, column)


# Whole block

class Model:
    def __init__(self, keep_trace=False):
        self.history = PoseHistory()
        self.cameras = [Camera(index) for index in range(CAMERAS)]
        self.keep_trace = keep_trace

        # Decoder
        self.packet_type = None
        self.packet_beats = []
        self.need_column = True

        # Transform
        self.column = None
        self.column_pose = None
        self.column_job = None

        # Outputs and status
        self.out_beats = []
        self.bands = []
        self.pairs_written = 0
        self.status_error = False
        self.status_fallback = False
        self.status_drop = False
        self.status_point_drops = 0
        self.counts = {"points": 0, "pairs": 0, "pairs_dropped": 0, "columns": 0, "frames": 0,
                       "frames_applied": 0, "packets_dropped": 0, "fallback_jobs": 0}
        self.trace = {"columns": [], "frames": [], "pairs": []}

    # Status events

    def error_event(self):
        self.status_error = True
        self.counts["packets_dropped"] += 1

    def point_drop_event(self):
        self.status_drop = True
        self.status_point_drops = min(SATURATE, self.status_point_drops + 1)

    def pair_drop_event(self, camera, frustum=False):
        # A pair outside the frustum is ordinary traffic, so only the band header counts it
        if not frustum:
            self.status_drop = True
        camera.drops = min(SATURATE, camera.drops + 1)
        self.counts["pairs_dropped"] += 1

    # Decoder

    def run(self, beats):
        for beat in beats:
            self.decode(beat)
        return self

    def decode(self, beat):
        start = bit_field(beat, 127, 1)
        packet_type = bit_field(beat, 124, 3)
        index = bit_field(beat, 120, 4)

        # Continue a packet in progress
        if self.packet_type is not None:
            if start:
                self.drop_partial()
            elif packet_type != self.packet_type or index != len(self.packet_beats):
                self.drop_partial()
                self.drop_beat(packet_type)
                return
            else:
                self.packet_beats.append(beat)
                if len(self.packet_beats) == PACKET_BEATS[packet_type]:
                    self.finish_packet()
                return

        # Start a packet
        if not start or packet_type not in PACKET_BEATS or index != 0:
            self.error_event()
            self.drop_beat(packet_type)
            return
        self.packet_type = packet_type
        self.packet_beats = [beat]
        if PACKET_BEATS[packet_type] == 1:
            self.finish_packet()

    def ingest_reset(self):
        # Valid only with the ingest FIFO empty, since the beats held in it are lost
        if self.packet_type is not None:
            self.drop_partial()
        self.need_column = True

    def drop_beat(self, packet_type):
        # A lost COLUMN beat would attach the next points to the previous column
        if packet_type == TYPE_COLUMN:
            self.need_column = True

    def drop_partial(self):
        self.packet_type = None
        self.packet_beats = []
        self.error_event()

    def finish_packet(self):
        packet_type = self.packet_type
        beats = self.packet_beats
        self.packet_type = None
        self.packet_beats = []

        if packet_type == TYPE_COLUMN:
            self.need_column = False
            self.do_column(bit_field(beats[0], 0, 16), bit_field(beats[0], 32, 32))
        elif packet_type == TYPE_POINT:
            if self.need_column:
                self.point_drop_event()
                return
            self.do_point([bit_field(beats[0], 32 * n, 32) for n in range(3)])
        elif packet_type == TYPE_IMU:
            words = [bit_field(beat, 32 * n, 32) for beat in beats for n in range(3)]
            self.history.write_sample({"time": words[0], "q": words[1:5], "t": words[5:8]})
        elif packet_type == TYPE_FRAME:
            self.do_frame(bit_field(beats[0], 0, 3), bit_field(beats[0], 32, 32))
        elif packet_type == TYPE_CALIB:
            self.do_calib(beats)
        elif packet_type == TYPE_FLUSH:
            for camera in self.cameras:
                self.close(camera)

    # Queue entries, in stream order

    def do_column(self, column, time):
        self.counts["columns"] += 1
        ok, fallback, sample_a, sample_b = self.history.bracket(time)
        pose = interpolate(time, sample_a, sample_b) if ok else None
        if fallback:
            self.status_fallback = True
            self.counts["fallback_jobs"] += 1
        self.column = column
        self.column_pose = pose
        self.column_job = (time, sample_a, sample_b)
        if self.keep_trace:
            self.trace["columns"].append({"column": column, "time": time, "ok": ok, "fallback": fallback,
                                          "a": sample_a, "b": sample_b, "pose": pose})

        # Close the bands that the sweep has left, lowest camera first
        for camera in self.cameras:
            inside = camera.holds(column)
            if camera.in_previous and not inside:
                self.close(camera)
            camera.in_previous = inside

    def do_frame(self, index, time):
        self.counts["frames"] += 1
        camera = self.cameras[index]
        if not camera.calibrated:
            return
        ok, fallback, sample_a, sample_b = self.history.bracket(time)
        if not ok:
            return
        if fallback:
            self.status_fallback = True
            self.counts["fallback_jobs"] += 1
        pose = interpolate(time, sample_a, sample_b)
        calibration = frame_calibration(pose, sample_a, sample_b, self.history.calib[index])
        calibration["job"] = (time, sample_a, sample_b, self.history.calib[index])
        camera.calibration = calibration
        camera.ready = True
        camera.slot ^= 1
        self.counts["frames_applied"] += 1
        if self.keep_trace:
            self.trace["frames"].append({"camera": index, "time": time, "fallback": fallback,
                                         "a": sample_a, "b": sample_b, "pose": pose,
                                         "calibration": calibration,
                                         "ram_words": calibration_ram_words(calibration)})

    def do_calib(self, beats):
        geometry = beats[0]
        index = bit_field(geometry, 0, 3)
        values = [bit_field(beat, 32 * n, 32) for beat in beats[1:5] for n in range(3)]
        projection = [values[4 * row:4 * row + 4] for row in range(3)]
        tau = bit_field(beats[5], 0, 32)
        near = bit_field(beats[5], 32, 32)
        self.history.calib[index] = (projection, tau, near)

        camera = self.cameras[index]
        camera.calibrated = True
        camera.first = bit_field(geometry, 16, 16)
        camera.last = bit_field(geometry, 32, 16)
        camera.u0 = signed(bit_field(geometry, 48, 16), 16)
        camera.v0 = signed(bit_field(geometry, 64, 16), 16)
        camera.k = bit_field(geometry, 80, 4)

    def do_point(self, point):
        self.counts["points"] += 1
        if self.column_pose is None:
            self.point_drop_event()
            return
        world = transform_point(self.column_pose, point)

        # Pre-test: at most two cameras, lowest first
        selected = [camera for camera in self.cameras if camera.holds(self.column)][:2]
        for camera in selected:
            self.counts["pairs"] += 1
            if not camera.ready:
                self.pair_drop_event(camera)
                continue
            result = project(camera.calibration, world, camera.u0, camera.v0, camera.k)
            if self.keep_trace:
                self.trace["pairs"].append({"camera": camera.index, "column": self.column, "point": point,
                                            "column_job": self.column_job,
                                            "world": world, "u0": camera.u0, "v0": camera.v0,
                                            "k": camera.k, "calibration": camera.calibration, **result})
            if not result["keep"]:
                self.pair_drop_event(camera, frustum=True)
                continue
            cell = result["cell"]
            camera.cells[cell] = min(camera.cells[cell], result["value"])
            camera.written = min(SATURATE, camera.written + 1)
            self.pairs_written += 1

    # Band flush

    def close(self, camera):
        beats = band_beats(camera.index, camera.band_number, camera.written, camera.drops, camera.cells)
        self.out_beats.extend(beats)
        self.bands.append({"camera": camera.index, "number": camera.band_number & 0xFF,
                           "written": camera.written, "drops": camera.drops,
                           "cells": list(camera.cells)})
        camera.band_number = (camera.band_number + 1) & 0xFF
        camera.band_bit ^= 1
        camera.written = 0
        camera.drops = 0
        camera.cells = [DEPTH_EMPTY] * CELLS

    def status(self):
        return {"status_error": int(self.status_error), "status_fallback": int(self.status_fallback),
                "status_drop": int(self.status_drop), "status_point_drops": self.status_point_drops}
