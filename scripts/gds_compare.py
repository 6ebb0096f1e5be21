#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py
# Compares two GDS streams record by record, apart from their write dates
# ----------------------------------------------------------------------------
"""Compare two GDS streams record by record, apart from their write dates.

A GDS stream stamps the library and every structure with the time it was
written (the BGNLIB and BGNSTR records), so two writes of one layout differ in
those bytes only. This script reads both streams as records, compares every
record's type and data, and sets the twelve date words of BGNLIB and BGNSTR
aside. It prints the number of records, how many differ only in their dates,
and the first records that differ otherwise.

    python3 scripts/gds_compare.py a.gds b.gds

Exit 0 when nothing but the dates differs, 1 otherwise, and 2 when a stream
cannot be read to its end.
"""

import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def read_records(path):
    """The stream's records as (offset, type, data type, data)."""
    with open(path, "rb") as stream:
        data = stream.read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record_type, data_type = struct.unpack(">HBB", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        records.append((offset, record_type, data_type, data[offset + 4:offset + length]))
        offset += length
        if record_type == ENDLIB:
            break
    if not records or records[-1][1] != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record")
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5, help="differing records to print")
    args = parser.parse_args()

    try:
        first = read_records(args.first)
        second = read_records(args.second)
    except (OSError, ValueError) as error:
        print(f"gds_compare: {error}")
        return 2

    dated = 0
    other = []
    for (offset, type_a, dtype_a, data_a), (_, type_b, dtype_b, data_b) in zip(first, second):
        if (type_a, dtype_a, data_a) == (type_b, dtype_b, data_b):
            continue
        if type_a == type_b and type_a in DATED and len(data_a) == len(data_b) == 24:
            dated += 1
            continue
        other.append((offset, type_a, type_b))
    if len(first) != len(second):
        other.append((min(len(first), len(second)), "count", "count"))

    print(f"gds_compare: {len(first)} and {len(second)} records; "
          f"{dated} differ only in their write dates; {len(other)} differ otherwise")
    for offset, type_a, type_b in other[:args.show]:
        print(f"  byte {offset}: record type {type_a} against {type_b}")
    return 1 if other else 0


if __name__ == "__main__":
    sys.exit(main())
