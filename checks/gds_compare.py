#!/usr/bin/env python3
# GDS comparison

import argparse
import struct
import sys

# Record types whose data holds dates of writing
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


class GdsError(Exception):
    pass


def records(path):
    """Yield (offset, type, data type, data) for every record of a GDS file."""
    with open(path, "rb") as stream:
        offset = 0
        while True:
            header = stream.read(4)
            if not header:
                raise GdsError(f"{path}: ends at byte {offset} without ENDLIB")
            if len(header) < 4:
                raise GdsError(f"{path}: record header cut short at byte {offset}")
            length, kind, data_type = struct.unpack(">HBB", header)
            if length < 4:
                raise GdsError(f"{path}: record of length {length} at byte {offset}")
            data = stream.read(length - 4)
            if len(data) < length - 4:
                raise GdsError(f"{path}: record at byte {offset} cut short")
            yield offset, kind, data_type, data
            offset += length
            if kind == ENDLIB:
                return


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record.")
    parser.add_argument("reference")
    parser.add_argument("built")
    parser.add_argument("--ignore-dates", action="store_true",
                        help="accept different dates in the BGNLIB and BGNSTR records")
    options = parser.parse_args()
    print(f"gds_compare: {options.reference} against {options.built}", flush=True)

    # Walk both files in step
    count = 0
    dated = 0
    try:
        pairs = zip(records(options.reference), records(options.built))
        for (offset, kind, data_type, data), (_, built_kind, built_type, built_data) in pairs:
            count += 1
            if (kind, data_type) != (built_kind, built_type) or len(data) != len(built_data):
                print(f"gds_compare: record {count} at byte {offset}: type {kind:#04x} of {len(data) + 4} bytes "
                      f"against type {built_kind:#04x} of {len(built_data) + 4} bytes")
                print("gds_compare: FAIL")
                return 1
            if data == built_data:
                continue
            if kind in DATED and options.ignore_dates:
                dated += 1
                continue
            print(f"gds_compare: record {count} at byte {offset} ({DATED.get(kind, f'type {kind:#04x}')}) differs")
            print("gds_compare: FAIL")
            return 1
        trailing = [path for path in (options.reference, options.built) if sum(1 for _ in records(path)) != count]
    except (GdsError, OSError) as error:
        print(f"gds_compare: ERROR {error}")
        print("gds_compare: FAIL")
        return 2
    if trailing:
        print(f"gds_compare: {trailing[0]} has records beyond the {count} of the other")
        print("gds_compare: FAIL")
        return 1

    # Report
    if dated:
        print(f"gds_compare: {count} records equal, {dated} of them only after their dates are set aside")
    else:
        print(f"gds_compare: {count} records equal, byte for byte")
    print("gds_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
