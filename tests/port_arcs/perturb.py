#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--arc", required=True, choices=("late", "early", "setup", "hold", "max_clock_tree_path",
                                                      "min_clock_tree_path"))
parser.add_argument("--delta", type=float, default=0.0)
parser.add_argument("--remove", action="store_true")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    lines = stream.read().split("\n")

# the timing groups of the pin, each as its first and last line
groups = []
inside_pin = False
start = None
for number, line in enumerate(lines):
    text = line.strip()
    if text.startswith("pin(") or text.startswith("pin ("):
        inside_pin = re.search(r'pin\s*\("?([^")]*)"?\)', text).group(1) == arguments.pin
    elif inside_pin and text.startswith("timing()"):
        start = number
        depth = 0
    if start is not None:
        depth += line.count("{") - line.count("}")
        if depth == 0 and number > start:
            groups.append((start, number))
            start = None


def matches(first, last):
    body = "\n".join(lines[first:last + 1])
    kind = re.search(r"timing_type : (\w+);", body).group(1)
    if arguments.arc in ("late", "early"):
        return kind == "rising_edge" and ("sdf_cond" in body) == (arguments.arc == "early")
    if arguments.arc.endswith("_clock_tree_path"):
        return kind == arguments.arc
    return kind == f"{arguments.arc}_rising"


def number_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


chosen = [group for group in groups if matches(*group)]
if not chosen:
    sys.exit(f"no {arguments.arc} arc on pin {arguments.pin}")
first, last = chosen[0]
if arguments.remove:
    del lines[first:last + 1]
else:
    delay = arguments.arc in ("late", "early") or arguments.arc.endswith("_clock_tree_path")
    tables = ("cell_rise", "cell_fall") if delay else ("rise_constraint", "fall_constraint")
    table = None
    for number in range(first, last + 1):
        text = lines[number].strip()
        if re.match(r"\w+\s*\(", text) and not text.startswith("values"):
            table = text.split("(")[0].strip()
        if table in tables and "values(" in text or (table in tables and text.startswith('"')):
            lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                   lambda match: number_text(float(match.group()) + arguments.delta), lines[number])
with open(arguments.target, "w") as stream:
    stream.write("\n".join(lines))
