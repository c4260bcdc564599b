#!/usr/bin/env python3
import argparse
import hashlib
import re
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
STRNAME = 0x0606
ENDLIB = 0x0400
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24
NAMES = {0x0002: "HEADER", 0x0102: "BGNLIB", 0x0206: "LIBNAME", 0x0305: "UNITS", 0x0400: "ENDLIB",
         0x0502: "BGNSTR", 0x0606: "STRNAME", 0x0700: "ENDSTR", 0x0800: "BOUNDARY", 0x0900: "PATH",
         0x0A00: "SREF", 0x0B00: "AREF", 0x0C00: "TEXT", 0x0D02: "LAYER", 0x0E02: "DATATYPE", 0x0F03: "WIDTH",
         0x1003: "XY", 0x1100: "ENDEL", 0x1206: "SNAME", 0x1302: "COLROW", 0x1602: "TEXTTYPE", 0x1701: "PRESENTATION",
         0x1906: "STRING", 0x1A01: "STRANS", 0x1B05: "MAG", 0x1C05: "ANGLE", 0x2102: "PATHTYPE", 0x2B02: "PROPATTR",
         0x2C06: "PROPVALUE", 0x2D00: "BOX", 0x2E02: "BOXTYPE"}


class FormatError(Exception):
    pass


class Stream:
    """A GDS file with the dates of its library and structure headers set to zero."""

    def __init__(self, path):
        with open(path, "rb") as stream:
            self.data = bytearray(stream.read())
        self.path = path
        self.offsets = []
        self.structures = 0
        self.dates = 0
        at = 0
        kind = None
        while at < len(self.data):
            if at + 4 > len(self.data):
                raise FormatError(f"{path}: record header cut off at byte {at}")
            length, kind = struct.unpack_from(">HH", self.data, at)
            if length < 4 or length % 2 or at + length > len(self.data):
                raise FormatError(f"{path}: bad record length {length} at byte {at}")
            if not self.offsets and kind != HEADER:
                raise FormatError(f"{path}: the file does not begin with a HEADER record")
            if kind in DATED:
                if length != 4 + DATE_BYTES:
                    raise FormatError(f"{path}: {NAMES[kind]} record of {length} bytes at byte {at}")
                self.data[at + 4:at + 4 + DATE_BYTES] = bytes(DATE_BYTES)
                self.dates += 1
            if kind == BGNSTR:
                self.structures += 1
            self.offsets.append(at)
            at += length
            if kind == ENDLIB:
                break
        if kind != ENDLIB:
            raise FormatError(f"{path}: no ENDLIB record")
        # Tape-style writers pad the file with zeros after ENDLIB; that is not content.
        if any(self.data[at:]):
            raise FormatError(f"{path}: data after ENDLIB at byte {at}")
        self.end = at
        self.digest = hashlib.sha256(memoryview(self.data)[:at]).hexdigest()

    def record_at(self, offset):
        """Index of the record that holds a byte offset, and the name of its structure."""
        low, high = 0, len(self.offsets) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.offsets[middle] <= offset:
                low = middle
            else:
                high = middle - 1
        structure = "(library header)"
        for index in range(low, -1, -1):
            if struct.unpack_from(">H", self.data, self.offsets[index] + 2)[0] == STRNAME:
                length = struct.unpack_from(">H", self.data, self.offsets[index])[0]
                structure = self.data[self.offsets[index] + 4:self.offsets[index] + length].rstrip(b"\0").decode(
                    "ascii", "replace")
                break
        return low, structure

    def describe(self, index):
        at = self.offsets[index]
        length, kind = struct.unpack_from(">HH", self.data, at)
        return f"{NAMES.get(kind, f'0x{kind:04X}')} of {length} bytes"


def first_difference(one, other):
    size = min(one.end, other.end)
    step = 1 << 20
    for start in range(0, size, step):
        stop = min(size, start + step)
        if one.data[start:stop] != other.data[start:stop]:
            for at in range(start, stop):
                if one.data[at] != other.data[at]:
                    return at
    return size


def main():
    parser = argparse.ArgumentParser(description="Content equality of GDS files, dates of the headers excepted.")
    parser.add_argument("gds", help="GDS file to check")
    parser.add_argument("--reference", help="GDS file that the first must equal")
    parser.add_argument("--digest", help="recorded content digest (SHA-256) that the first must have")
    parser.add_argument("--name", default="gds", help="name for the report lines")
    options = parser.parse_args()
    if not options.reference and not options.digest:
        print(f"gds {options.name}: neither a reference file nor a recorded digest is given")
        print(f"FAIL gds-equal {options.name}")
        return 1

    try:
        checked = Stream(options.gds)
        reference = Stream(options.reference) if options.reference else None
    except (OSError, FormatError) as error:
        print(f"gds {options.name}: cannot read: {error}")
        print(f"FAIL gds-equal {options.name}")
        return 1

    print(f"gds {options.name}: {options.gds}: {len(checked.offsets)} records, {checked.structures} structures, "
          f"{checked.dates} dated headers, content digest {checked.digest}")
    failed = False

    if options.digest:
        expected = options.digest.strip().lower()
        if not re.fullmatch(r"[0-9a-f]{64}", expected):
            print(f"gds {options.name}: the recorded digest {options.digest!r} is not a SHA-256 in hex")
            failed = True
        else:
            equal = checked.digest == expected
            failed |= not equal
            print(f"gds {options.name}: recorded digest {expected}: {'equal' if equal else 'different'}")

    if reference is not None:
        print(f"gds {options.name}: {options.reference}: {len(reference.offsets)} records, {reference.structures} "
              f"structures, {reference.dates} dated headers, content digest {reference.digest}")
        equal = checked.end == reference.end and checked.data[:checked.end] == reference.data[:reference.end]
        failed |= not equal
        if equal:
            print(f"gds {options.name}: equal to the reference")
        else:
            at = first_difference(checked, reference)
            index, structure = checked.record_at(min(at, checked.end - 1))
            other, _ = reference.record_at(min(at, reference.end - 1))
            print(f"gds {options.name}: first difference at byte {at}, record {index + 1} "
                  f"({checked.describe(index)} against {reference.describe(other)}) in structure {structure}")

    print(f"{'FAIL' if failed else 'PASS'} gds-equal {options.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
