#!/usr/bin/env python3
"""Copy a GDS or SPEF view with its write dates fixed, so that a rebuild of the same
layout gives the same bytes.

  fixed_dates.py gds IN OUT   every BGNLIB and BGNSTR record's twelve date words set to
                              zero, as KLayout writes them with timestamps off; every
                              other record is copied unchanged
  fixed_dates.py spef IN OUT  the header's *DATE line set to a fixed text

Exits 1, writing nothing, on a stream it cannot parse or on a file without dates.
"""
import sys
from pathlib import Path

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04
SPEF_DATE = '*DATE "not recorded (fixed by scripts/views/fixed_dates.py)"'


def fail(message):
    print(f"fixed_dates: FAIL: {message}")
    sys.exit(1)


def fix_gds(data):
    out = bytearray(data)
    position, dated, ended = 0, 0, False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"date record of length {length} at byte {position}")
            out[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail("no ENDLIB record")
    if any(data[position:]):
        fail(f"{len(data) - position} bytes after ENDLIB that are not padding")
    if dated < 2:
        fail("fewer than two date records (BGNLIB and a structure)")
    return bytes(out), dated


def fix_spef(text):
    lines = text.split("\n")
    dates = [index for index, line in enumerate(lines[:20]) if line.startswith("*DATE")]
    if len(dates) != 1:
        fail(f"{len(dates)} *DATE lines in the header, not one")
    lines[dates[0]] = SPEF_DATE
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gds", "spef"):
        fail("usage: fixed_dates.py gds|spef IN OUT")
    kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if not source.is_file():
        fail(f"missing {source}")
    if kind == "gds":
        data, dated = fix_gds(source.read_bytes())
        target.write_bytes(data)
        print(f"fixed_dates: {target.name}: {dated} date records set to zero")
    else:
        target.write_text(fix_spef(source.read_text()))
        print(f"fixed_dates: {target.name}: *DATE fixed")


if __name__ == "__main__":
    main()
