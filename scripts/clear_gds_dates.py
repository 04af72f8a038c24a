#!/usr/bin/env python3
# ============================================================================
# clear_gds_dates.py -- copy a GDS with its dates set to zero
# ============================================================================

import struct
import sys

# ---- record types ----
# The library and each structure carry two dates (modified, accessed) of six
# numbers each. They are set to zero, as writers do when told to leave dates
# out, and every other record is copied as it is.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_dates(source, target):
    data = bytearray(open(source, "rb").read())
    offset = 0
    cleared = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{source}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"{source}: bad record length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"{source}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        sys.exit(f"{source}: no end of library")
    open(target, "wb").write(data)
    return cleared


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: clear_gds_dates.py SOURCE.gds TARGET.gds")
    count = clear_dates(sys.argv[1], sys.argv[2])
    print(f"{sys.argv[2]}: {count} dates cleared")
