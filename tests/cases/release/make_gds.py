"""Writes the GDS cases: one library with one structure, its dates set (DATED) and
zero (ZERO), the dated stream cut inside a record (CUT) and without ENDLIB (NO_ENDLIB).
Usage: make_gds.py DATED ZERO CUT NO_ENDLIB"""
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def library(date):
    stamp = struct.pack(">12H", *(date * 2))
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),            # HEADER
        record(0x01, 0x02, stamp),                              # BGNLIB
        record(0x02, 0x06, b"LIB\0"),                           # LIBNAME
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),  # UNITS
        record(0x05, 0x02, stamp),                              # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                           # STRNAME
        record(0x08, 0x00),                                     # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 1)),               # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),               # DATATYPE
        record(0x10, 0x03, struct.pack(">10i", 0, 0, 10, 0, 10, 10, 0, 10, 0, 0)),  # XY
        record(0x11, 0x00),                                     # ENDEL
        record(0x07, 0x00),                                     # ENDSTR
        record(0x04, 0x00),                                     # ENDLIB
    ])


dated = library((2026, 12, 24, 1, 2, 3))
zero = library((0, 0, 0, 0, 0, 0))
paths = sys.argv[1:]
open(paths[0], "wb").write(dated + bytes(2048 - len(dated) % 2048))
open(paths[1], "wb").write(zero + bytes(2048 - len(zero) % 2048))
open(paths[2], "wb").write(dated[:100])
open(paths[3], "wb").write(dated[:-4])
