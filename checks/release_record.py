#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_record(path):
    record = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            found = LINE.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: not a hash and a name: {line!r}")
            record[found.group(2)] = found.group(1)
    return record


def main():
    parser = argparse.ArgumentParser(description="Files of a rebuilt layout against the hashes that a release recorded.")
    parser.add_argument("--record", required=True, help="lines of a SHA-256 hash, two spaces and a name")
    parser.add_argument("--file", action="append", required=True, metavar="NAME=PATH",
                        help="a recorded name and the rebuilt file that must match it")
    parser.add_argument("--label", default="base", help="what the record stands for, in the messages")
    options = parser.parse_args()

    try:
        record = read_record(options.record)
    except (OSError, ValueError) as error:
        print(f"record {options.label}: cannot read the record: {error}")
        print(f"FAIL record {options.label}")
        return 1

    failed = False
    for item in options.file:
        name, _, path = item.partition("=")
        if not path:
            print(f"record {options.label}: {item} is not NAME=PATH")
            failed = True
            continue
        if name not in record:
            print(f"record {options.label}: {name} is not in {options.record}")
            failed = True
            continue
        try:
            found = digest(path)
        except OSError as error:
            print(f"record {options.label}: {name}: cannot read {path}: {error}")
            failed = True
            continue
        same = found == record[name]
        print(f"record {options.label}: {name}: {found[:16]} against {record[name][:16]}: {'equal' if same else 'DIFFERENT'}")
        failed |= not same

    print(f"{'FAIL' if failed else 'PASS'} record {options.label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
