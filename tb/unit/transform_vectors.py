#!/usr/bin/env python3
# Transform unit test vectors

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ldp_model import in_sector, transform_point  # noqa: E402

ENTRY_POINT = 0
ENTRY_COLUMN = 1
ENTRY_FRAME = 2
ENTRY_CALIB = 3
ENTRY_FLUSH = 4
CAMERAS = 8


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


class Stream:
    """Entries in stream order with the transform's expected results."""

    def __init__(self, rng):
        self.rng = rng
        self.entries = []
        self.poses = []
        self.frames = []
        self.pairs = []
        self.closures = []
        self.point_drops = 0
        self.pair_drops = 0

        self.pose = None
        self.column = 0
        self.first = [0] * CAMERAS
        self.last = [0xFFFF] * CAMERAS
        self.u0 = [0] * CAMERAS
        self.v0 = [0] * CAMERAS
        self.k = [0] * CAMERAS
        self.in_prev = [False] * CAMERAS
        self.band = [0] * CAMERAS
        self.band_number = [0] * CAMERAS
        self.band_drops = [0] * CAMERAS
        self.band_pairs = [0] * CAMERAS
        self.ready = [False] * CAMERAS
        self.slot = [0] * CAMERAS

    # Values

    def coordinate(self):
        pick = self.rng.random()
        if pick < 0.01:
            return self.rng.choice([0x0000_0000, 0x8000_0000, 0x0000_0001, 0x7F80_0000, 0xFF80_0000,
                                    0x7FC0_0000, 0x7F7F_FFFF, 0x0080_0000])
        return bits(self.rng.uniform(-120.0, 120.0) * 2.0 ** self.rng.randint(-4, 2))

    def random_pose(self, ok):
        w, x, y, z = (self.rng.gauss(0.0, 1.0) for _ in range(4))
        norm = math.sqrt(w * w + x * x + y * y + z * z) or 1.0
        w, x, y, z = w / norm, x / norm, y / norm, z / norm
        rows = [
            [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
        ]
        rotation = [[bits(value) for value in row] for row in rows]
        if self.rng.random() < 0.05:
            rotation[self.rng.randrange(3)][self.rng.randrange(3)] = self.coordinate()
        translation = [bits(self.rng.uniform(-500.0, 500.0)) for _ in range(3)]
        return {"rotation": rotation, "translation": translation, "ok": ok}

    # Entries

    def close(self, camera):
        self.closures.append((camera, self.band_drops[camera], self.band_pairs[camera], len(self.pairs)))
        self.band[camera] ^= 1
        self.band_number[camera] += 1
        self.band_drops[camera] = 0
        self.band_pairs[camera] = 0

    def column_entry(self, column, ok=True):
        self.entries.append((ENTRY_COLUMN, (self.rng.getrandbits(80) << 16) | column))
        self.pose = self.random_pose(ok)
        self.poses.append(self.pose)
        self.column = column
        for camera in range(CAMERAS):
            inside = in_sector(self.first[camera], self.last[camera], column)
            if self.in_prev[camera] and not inside:
                self.close(camera)
            self.in_prev[camera] = inside

    def flush_entry(self):
        self.entries.append((ENTRY_FLUSH, self.rng.getrandbits(96)))
        for camera in range(CAMERAS):
            self.close(camera)

    def frame_entry(self, camera, ok=True):
        self.entries.append((ENTRY_FRAME, (self.rng.getrandbits(93) << 3) | camera))
        self.frames.append(ok)
        if ok:
            self.slot[camera] ^= 1
            self.ready[camera] = True

    def calib_entry(self, camera, first, last, u0=None, v0=None, k=None):
        u0 = self.rng.getrandbits(16) if u0 is None else u0
        v0 = self.rng.getrandbits(16) if v0 is None else v0
        k = self.rng.getrandbits(4) if k is None else k
        data = (self.rng.getrandbits(12) << 84) | (k << 80) | (v0 << 64) | (u0 << 48) | (last << 32) \
            | (first << 16) | (self.rng.getrandbits(13) << 3) | camera
        self.entries.append((ENTRY_CALIB, data))
        self.first[camera] = first
        self.last[camera] = last
        self.u0[camera] = u0
        self.v0[camera] = v0
        self.k[camera] = k

    def point_entry(self):
        point = [self.coordinate() for _ in range(3)]
        self.entries.append((ENTRY_POINT, (point[2] << 64) | (point[1] << 32) | point[0]))
        if self.pose is None or not self.pose["ok"]:
            self.point_drops += 1
            return
        world = transform_point(self.pose, point)
        selected = [camera for camera in range(CAMERAS)
                    if in_sector(self.first[camera], self.last[camera], self.column)][:2]
        for camera in selected:
            if not self.ready[camera]:
                self.pair_drops += 1
                self.band_drops[camera] += 1
                continue
            pair = (self.k[camera] << 133) | (self.v0[camera] << 117) | (self.u0[camera] << 101) \
                | (self.slot[camera] << 100) | (self.band[camera] << 99) | (camera << 96) \
                | (world[2] << 64) | (world[1] << 32) | world[0]
            self.pairs.append((pair, self.band_number[camera]))
            self.band_pairs[camera] += 1

    # Output

    def write(self, folder, flags):
        os.makedirs(folder, exist_ok=True)
        header = "// generated by tb/unit/transform_vectors.py\n"
        with open(os.path.join(folder, "entries.hex"), "w") as out:
            out.write(header)
            for kind, data in self.entries:
                out.write("%025x\n" % ((kind << 96) | data))
        with open(os.path.join(folder, "poses.hex"), "w") as out:
            out.write(header)
            for pose in self.poses:
                value = int(pose["ok"]) << 384
                for index, element in enumerate(element for row in pose["rotation"] for element in row):
                    value |= element << (96 + 32 * index)
                for index, element in enumerate(pose["translation"]):
                    value |= element << (32 * index)
                out.write("%097x\n" % value)
        with open(os.path.join(folder, "frames.hex"), "w") as out:
            out.write(header)
            for ok in self.frames:
                out.write("%d\n" % int(ok))
        with open(os.path.join(folder, "pairs.hex"), "w") as out:
            out.write(header)
            for pair, number in self.pairs:
                out.write("%040x\n" % ((number << 137) | pair))
        with open(os.path.join(folder, "closures.hex"), "w") as out:
            out.write(header)
            for camera, drops, pairs, pairs_before in self.closures:
                out.write("%01x%08x%08x%08x\n" % (camera, drops, pairs, pairs_before))
        meta = [len(self.entries), len(self.poses), len(self.frames), len(self.pairs), len(self.closures),
                self.point_drops, self.pair_drops] + flags
        with open(os.path.join(folder, "meta.hex"), "w") as out:
            out.write(header)
            for value in meta:
                out.write("%08x\n" % value)
        print("transform_vectors: %s: %d entries, %d columns, %d frames, %d pairs, %d closures, "
              "%d point drops, %d pair drops" % (folder, len(self.entries), len(self.poses), len(self.frames),
                                                 len(self.pairs), len(self.closures), self.point_drops,
                                                 self.pair_drops))


# Cases

def case_directed(stream):
    # Points before any column and after a failed column
    stream.point_entry()
    stream.column_entry(5)
    for _ in range(3):
        stream.point_entry()
    stream.column_entry(6, ok=False)
    for _ in range(3):
        stream.point_entry()

    # Sectors: camera 0 at 10..20, camera 1 wraps through 0, camera 2 everywhere, others nowhere
    stream.calib_entry(0, 10, 20)
    stream.calib_entry(1, 60000, 40)
    stream.calib_entry(2, 0, 0xFFFF)
    for camera in range(3, CAMERAS):
        stream.calib_entry(camera, 0xFFF0, 0xFFF0)
    stream.frame_entry(0)
    stream.frame_entry(1, ok=False)
    stream.frame_entry(2)

    # Pairs of camera 0 and 2, camera 1 dropped while not ready
    stream.column_entry(15)
    for _ in range(4):
        stream.point_entry()
    stream.frame_entry(1)
    stream.column_entry(30)
    for _ in range(4):
        stream.point_entry()

    # A second closure of camera 0 while its first flush is pending
    stream.column_entry(12)
    for _ in range(3):
        stream.point_entry()
    stream.column_entry(25)
    for _ in range(3):
        stream.point_entry()
    stream.column_entry(11)
    stream.point_entry()

    # A FRAME between points moves later pairs to the other slot
    stream.frame_entry(0)
    stream.point_entry()
    stream.frame_entry(0, ok=False)
    stream.point_entry()

    # CALIB between points changes the geometry of later pairs only
    stream.calib_entry(0, 10, 20, 0x1234, 0xFEDC, 3)
    stream.point_entry()

    # FLUSH with pairs in flight, then points of the new bands
    stream.flush_entry()
    for _ in range(3):
        stream.point_entry()
    stream.flush_entry()
    stream.column_entry(0)
    stream.point_entry()


def case_random(stream, count):
    rng = stream.rng
    for camera in range(CAMERAS):
        first = rng.getrandbits(6)
        stream.calib_entry(camera, first, (first + rng.randint(4, 40)) % 64)
    column = 0
    for _ in range(count):
        pick = rng.random()
        if pick < 0.62:
            stream.point_entry()
        elif pick < 0.80:
            column = (column + rng.choice([1, 1, 1, 2, 5, 33])) % 64
            stream.column_entry(column, ok=rng.random() < 0.9)
        elif pick < 0.88:
            stream.frame_entry(rng.randrange(CAMERAS), ok=rng.random() < 0.85)
        elif pick < 0.95:
            camera = rng.randrange(CAMERAS)
            first = rng.getrandbits(6)
            stream.calib_entry(camera, first, (first + rng.randint(0, 50)) % 64)
        elif pick < 0.97:
            stream.flush_entry()
        else:
            stream.column_entry(column)


def case_rate(stream, count):
    # Cameras never ready, so every point ends in the pair stage at once
    stream.column_entry(3)
    for _ in range(count):
        stream.point_entry()


def case_dispatch(stream, count):
    # Every point makes two pairs of ready cameras
    for camera in range(CAMERAS):
        stream.frame_entry(camera)
    stream.column_entry(7)
    for _ in range(count):
        stream.point_entry()


def case_single(stream, count, column_points):
    # Camera 0 holds every column and the others only 0xFFFF, so every point makes one pair
    stream.calib_entry(0, 0, 0xFFFF)
    for camera in range(1, CAMERAS):
        stream.calib_entry(camera, 0xFFFF, 0xFFFF)
    for camera in range(CAMERAS):
        stream.frame_entry(camera)
    for point in range(count):
        if point % column_points == 0:
            stream.column_entry(point // column_points)
        stream.point_entry()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["directed", "random", "rate", "dispatch", "single"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--column", type=int, default=16, help="points a column in the single case")
    arguments = parser.parse_args()

    stream = Stream(random.Random(arguments.seed))
    flags = [0, 0]
    if arguments.case == "directed":
        case_directed(stream)
    elif arguments.case == "random":
        case_random(stream, arguments.count)
    elif arguments.case == "rate":
        case_rate(stream, arguments.count)
        flags = [16, 0]
    elif arguments.case == "dispatch":
        case_dispatch(stream, arguments.count)
        flags = [0, 1]
    else:
        case_single(stream, arguments.count, arguments.column)
        flags = [0, 1]
    stream.write(arguments.folder, flags)


if __name__ == "__main__":
    main()
