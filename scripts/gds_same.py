#!/usr/bin/env python3
"""Compares two GDSII files record by record, ignoring only the dates that a writer stamps.

A GDSII stream is a list of records (two bytes of length, one of record type, one of data type,
then the data). The library's header (BGNLIB) and each structure's header (BGNSTR) carry the dates
of last change and last access; every other byte is the layout. The two files are the same layout
when they hold the same records in the same order and differ at most in those dates.

Prints the record counts, how many headers differ in their dates alone, and the first record that
differs otherwise, and exits 1 on any other difference or an unreadable stream.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {at} runs past the end")
        yield at, kind, data[at:at + length]
        at += length
        if kind == ENDLIB:
            # what follows ENDLIB is padding to the writer's block size, and must be zeros
            if any(data[at:]):
                raise ValueError(f"{path}: non-zero bytes after ENDLIB at byte {at}")
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        one = list(records(args.first))
        two = list(records(args.second))
    except (OSError, ValueError) as error:
        print(f"FAIL unreadable: {error}")
        return 1
    dated = 0
    layout = hashlib.sha256()
    for index, ((at_one, kind_one, rec_one), (at_two, kind_two, rec_two)) in enumerate(zip(one, two)):
        if kind_one != kind_two or len(rec_one) != len(rec_two):
            print(f"FAIL record {index}: type 0x{kind_one:02x} at byte {at_one} against 0x{kind_two:02x} "
                  f"at byte {at_two}")
            return 1
        if kind_one in DATED and len(rec_one) == 28:
            if rec_one != rec_two:
                dated += 1
            layout.update(rec_one[:4])
            continue
        if rec_one != rec_two:
            print(f"FAIL record {index} (type 0x{kind_one:02x}) at byte {at_one} differs")
            return 1
        layout.update(rec_one)
    if len(one) != len(two):
        print(f"FAIL {len(one)} records against {len(two)}")
        return 1
    print(f"same layout: {len(one)} records, {dated} headers differ in their dates alone; "
          f"sha256 without dates {layout.hexdigest()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
