#!/usr/bin/env python3
"""Usage: scripts/gds_fixed_dates.py FILE.gds

Sets the dates of the library and of every structure to 2000-01-01, in place,
so that the same layout always streams to the same bytes.
"""
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(path):
    with open(path, "r+b") as handle:
        data = mmap.mmap(handle.fileno(), 0)
        offsets = []
        position = 0
        ended = False
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HB", data, position)
            if length < 4 or length % 2 or position + length > len(data):
                raise SystemExit(f"gds_fixed_dates: {path}: bad record of length {length} at byte {position}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"gds_fixed_dates: {path}: date record of length {length} at byte {position}")
                offsets.append(position + 4)
            position += length
            if record == ENDLIB:
                ended = True
                break
        if not ended:
            raise SystemExit(f"gds_fixed_dates: {path}: no ENDLIB record")
        if not offsets or data[0:4] != struct.pack(">HBB", 6, 0x00, 0x02):
            raise SystemExit(f"gds_fixed_dates: {path}: not a GDS stream")
        for offset in offsets:
            data[offset:offset + 24] = FIXED
        data.flush()
        data.close()
    print(f"gds_fixed_dates: {len(offsets)} dates set in {path}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    fix(sys.argv[1])
