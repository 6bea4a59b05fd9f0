#!/usr/bin/env python3
"""Compare the results of two builds of one stage, file by file.

Usage: same_build.py DIR_A DIR_B FILE...

Each FILE must exist in both folders and be equal. A SPEF is compared without its *DATE line,
and a GDS without the dates of its library and structure records; any other file byte for byte.
Prints one line per file and exits 1 when a file is missing or differs.
"""

import struct
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_without_dates(data):
    out = bytearray(data)
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    return bytes(out)


def spef_without_date(data):
    return b"\n".join(line for line in data.split(b"\n") if not line.startswith(b"*DATE"))


def normalised(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_without_dates(data)
    if path.suffix == ".spef":
        return spef_without_date(data)
    return data


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    first, second = Path(argv[1]), Path(argv[2])
    status = 0
    for name in argv[3:]:
        a, b = first / name, second / name
        if not a.is_file() or not b.is_file():
            print(f"same_build: {name}: MISSING in {a.parent if not a.is_file() else b.parent}")
            status = 1
            continue
        try:
            same = normalised(a) == normalised(b)
        except ValueError as error:
            print(f"same_build: {name}: UNREADABLE ({error})")
            status = 1
            continue
        print(f"same_build: {name}: {'SAME' if same else 'DIFFERENT'} ({a.stat().st_size} and {b.stat().st_size} bytes)")
        status |= 0 if same else 1
    print(f"same_build: {'all files equal' if status == 0 else 'FAILED'}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
