#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib


def load(path, seen=None):
    """A sign-off configuration with the files that it includes, as a list of tables."""
    seen = seen or set()
    path = os.path.normpath(path)
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    tables = [table]
    included = table.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += load(name, seen)
    return tables


def main():
    parser = argparse.ArgumentParser(description="Files that a level's sign-off configuration names.")
    parser.add_argument("config")
    found = parser.add_mutually_exclusive_group(required=True)
    found.add_argument("--mode", help="print the constraint files of this mode")
    found.add_argument("--defines", action="store_true", help="print the macros that the design's testbench is given")
    options = parser.parse_args()

    try:
        tables = load(options.config)
        if options.defines:
            design = next((table["design"] for table in tables if "design" in table), None)
            if design is None:
                raise ValueError(f"{options.config} names no design description")
            with open(design) as stream:
                print(" ".join(json.load(stream).get("bench", {}).get("defines", [])))
            return 0
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"configuration: {error}", file=sys.stderr)
        return 1
    files = [sdc for table in tables for mode in table.get("mode", []) if mode.get("name") == options.mode
             for sdc in mode.get("sdc", [])]
    if not files:
        print(f"configuration: {options.config} gives no constraints for the mode {options.mode}", file=sys.stderr)
        return 1
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
