#!/usr/bin/env python3
"""Compare two GDSII streams record by record, ignoring only their dates.

The BGNLIB and BGNSTR records carry the time at which a stream was written, so
two streams of the same layout differ in them. Every other record must be equal
byte for byte. Prints SAME or the first record that differs, and exits 0 only
for SAME.

Usage: scripts/compare_gds.py A.gds B.gds
"""
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    """Yield (offset, record type, record bytes with dates blanked)."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record_type in DATED:
            record = record[:4] + b"\0" * (length - 4)
        yield offset, record_type, record
        offset += length
        if record_type == 0x0400:  # ENDLIB; what follows is padding
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    first, second = sys.argv[1:]
    count = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, type_a, record_a), (offset_b, type_b, record_b) in pairs:
            if record_a != record_b:
                print(f"DIFFERENT at record {count}: type {type_a:#06x} at byte {offset_a} of {first}, "
                      f"type {type_b:#06x} at byte {offset_b} of {second}")
                return 1
            count += 1
        rest_a = sum(1 for _ in records(first)) - count
        rest_b = sum(1 for _ in records(second)) - count
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if rest_a or rest_b:
        print(f"DIFFERENT: {count} equal records, then {rest_a} more in {first} and {rest_b} more in {second}")
        return 1
    print(f"SAME {count} records, dates of BGNLIB and BGNSTR ignored")
    return 0


if __name__ == "__main__":
    sys.exit(main())
