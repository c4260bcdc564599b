#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

KINDS = (".lef", ".lib", ".v", ".spef", ".sdc")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def changed_lines(old, new):
    result = subprocess.run(["diff", old, new], capture_output=True, text=True, errors="replace")
    if result.returncode > 1:
        raise OSError(f"diff failed on {old} and {new}: {result.stderr.strip()}")
    removed = sum(1 for line in result.stdout.splitlines() if line.startswith("< "))
    added = sum(1 for line in result.stdout.splitlines() if line.startswith("> "))
    return removed, added


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of two builds compared file by file.")
    parser.add_argument("--old", required=True, help="build folder of the earlier release")
    parser.add_argument("--new", required=True, help="build folder of the later release")
    parser.add_argument("--levels", nargs="+", default=["sort_partition", "voxel_sorter"])
    options = parser.parse_args()

    failed = False
    for level in options.levels:
        old_folder = os.path.join(options.old, level, "views")
        new_folder = os.path.join(options.new, level, "views")
        names = set()
        for folder in (old_folder, new_folder):
            if not os.path.isdir(folder):
                print(f"views {level}: no folder {folder}")
                failed = True
                continue
            names.update(name for name in os.listdir(folder) if name.endswith(KINDS))
        for name in sorted(names):
            old, new = os.path.join(old_folder, name), os.path.join(new_folder, name)
            if not os.path.exists(old) or not os.path.exists(new):
                print(f"views {level} {name}: only in the {'later' if os.path.exists(new) else 'earlier'} build")
                continue
            if digest(old) == digest(new):
                print(f"views {level} {name}: equal")
                continue
            removed, added = changed_lines(old, new)
            print(f"views {level} {name}: changed, {removed} lines out and {added} lines in")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
