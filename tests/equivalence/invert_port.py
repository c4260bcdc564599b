#!/usr/bin/env python3
"""Swap the buffer or inverter that drives one output port for its opposite."""

import argparse
import re
import sys

# opposite cell of the nearest drive strength
BUFFER_FOR_INVERTER = {
    "xp33": "x2", "xp67": "x2", "x1": "x2", "x2": "x2", "x3": "x3", "x4": "x4",
    "x5": "x5", "x6": "x6f", "x8": "x8", "x11": "x10", "x13": "x12",
}
INVERTER_FOR_BUFFER = {
    "x2": "x2", "x3": "x3", "x4": "x4", "x4f": "x4", "x5": "x5", "x6f": "x6",
    "x8": "x8", "x10": "x11", "x12": "x13", "x12f": "x13", "x16f": "x13", "x24": "x13",
}
MASTER = re.compile(r"^(INV|BUF)(x\w+?)(_ASAP7_75t_(?:R|L|SL))$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)


def opposite(master):
    match = MASTER.match(master)
    if not match:
        return None
    kind, strength, suffix = match.groups()
    if kind == "INV":
        other = BUFFER_FOR_INVERTER.get(strength)
        return other and f"BUF{other}{suffix}"
    other = INVERTER_FOR_BUFFER.get(strength)
    return other and f"INV{other}{suffix}"


def driver(text, port):
    pin = re.compile(r"\.Y\(\s*" + re.escape(port) + r"\s*\)")
    found = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and pin.search(match.group(3)):
            found.append((match.group(1), match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="output port bit, as written in the netlist")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    chosen = None
    for path in args.netlists:
        with open(path) as handle:
            text = handle.read()
        found = driver(text, args.port)
        if len(found) != 1:
            sys.exit(f"{path}: {len(found)} cells drive {args.port}, expected exactly one")
        master, name = found[0]
        if chosen is None:
            chosen = (master, name)
        elif chosen != (master, name):
            sys.exit(f"{path}: {args.port} is driven by {name} ({master}), not by {chosen[1]} ({chosen[0]})")
        replacement = opposite(master)
        if replacement is None:
            sys.exit(f"{path}: {name} ({master}) driving {args.port} is not a buffer or inverter of the kit")

        statement = re.compile(r"(^|;)(\s*)" + re.escape(master) + r"(\s+" + re.escape(name) + r"\s*\()")
        text, count = statement.subn(lambda m: m.group(1) + m.group(2) + replacement + m.group(3), text)
        if count != 1:
            sys.exit(f"{path}: found {count} statements of {name}, expected one")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {name} driving {args.port} changed from {master} to {replacement}")


if __name__ == "__main__":
    main()
