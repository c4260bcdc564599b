#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, word


def statement(words):
    found = []
    for number, word in words:
        if word == ";":
            return found
        found.append(word)
    raise LefError("file ends inside a statement")


def coordinate(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise LefError(f"{text} is off the {units} units a micron grid")
    return int(value)


# the pin shapes of a PORT: (layer, kind, points) in database units
def read_port(words, units, where):
    shapes = []
    layer = None
    for number, word in words:
        if word == "END":
            return sorted(shapes)
        rest = statement(words)
        if word == "LAYER":
            layer = rest[0]
        elif word in ("RECT", "POLYGON"):
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if layer is None:
                raise LefError(f"line {number}: {word} before any LAYER in {where}")
            points = [coordinate(value, units) for value in rest]
            if word == "RECT":
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            shapes.append((layer, word, tuple(points)))
        else:
            raise LefError(f"line {number}: {word} is not read in {where}")
    raise LefError(f"file ends inside a port of {where}")


def read_pin(words, name, units):
    pin = {"direction": None, "use": None, "shape": None, "ports": []}
    for number, word in words:
        if word == "END":
            end = next(words)[1]
            if end != name:
                raise LefError(f"line {number}: END {end} closes pin {name}")
            if pin["direction"] is None or not pin["ports"]:
                raise LefError(f"line {number}: pin {name} has no DIRECTION or no PORT")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(read_port(words, units, f"pin {name}")))
            continue
        rest = statement(words)
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word.lower()] = " ".join(rest)
        elif word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "CAPACITANCE"):
            continue
        else:
            raise LefError(f"line {number}: {word} is not read in pin {name}")
    raise LefError(f"file ends inside pin {name}")


def read_obstruction(words, units):
    shapes = []
    layer = None
    for number, word in words:
        if word == "END":
            return sorted(shapes)
        rest = statement(words)
        if word == "LAYER":
            layer = rest[0]
        elif word in ("RECT", "POLYGON"):
            shapes.append((layer, word, tuple(coordinate(value, units) for value in rest)))
        else:
            raise LefError(f"line {number}: {word} is not read in an obstruction")
    raise LefError("file ends inside the obstructions")


def read_lef(path):
    words = tokens(path)
    units = Decimal(1000)
    macros = {}
    for number, word in words:
        if word == "UNITS":
            for _, inner in words:
                if inner == "END":
                    next(words)
                    break
                rest = statement(words)
                if inner == "DATABASE":
                    units = Decimal(rest[1])
        elif word == "MACRO":
            name = next(words)[1]
            macro = {"name": name, "size": None, "class": None, "pins": {}, "obstructions": None}
            for inner_number, inner in words:
                if inner == "END":
                    end = next(words)[1]
                    if end != name:
                        raise LefError(f"{path}:{inner_number}: END {end} closes macro {name}")
                    break
                if inner == "PIN":
                    pin_name = next(words)[1]
                    if pin_name in macro["pins"]:
                        raise LefError(f"{path}: pin {pin_name} is given twice")
                    macro["pins"][pin_name] = read_pin(words, pin_name, units)
                elif inner == "OBS":
                    macro["obstructions"] = read_obstruction(words, units)
                else:
                    rest = statement(words)
                    if inner == "SIZE":
                        if len(rest) != 3 or rest[1] != "BY":
                            raise LefError(f"{path}:{inner_number}: SIZE {' '.join(rest)}")
                        macro["size"] = (coordinate(rest[0], units), coordinate(rest[2], units))
                    elif inner == "CLASS":
                        macro["class"] = " ".join(rest)
                    elif inner in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                        macro[inner.lower()] = " ".join(rest)
                    else:
                        raise LefError(f"{path}:{inner_number}: {inner} is not read in macro {name}")
            macros[name] = macro
        elif word == "END":
            end = next(words, (number, ""))[1]
            if end != "LIBRARY":
                raise LefError(f"{path}:{number}: END {end} outside a macro")
        else:
            statement(words)
    if len(macros) != 1:
        raise LefError(f"{path}: expected one macro, found {len(macros)}")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no pins")
    macro["units"] = units
    return macro


def microns(value, units):
    text = f"{Decimal(value) / units:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def describe(ports, units):
    parts = []
    for port in ports:
        for layer, kind, points in port:
            parts.append(f"{layer} {kind.lower()} ({' '.join(microns(value, units) for value in points)})")
    return "; ".join(parts) if parts else "no shape"


# one LEF against a reference: outline, and every pin's direction, use, layers,
# shapes and places
def compare(reference, other, reference_label, other_label):
    units = reference["units"]
    failures = []
    title = f"{other_label} against {reference_label}"
    print(f"{title[0].upper()}{title[1:]}:")
    if reference["units"] != other["units"]:
        failures.append(f"database units: {reference_label} {reference['units']}, {other_label} {other['units']}")
    size = " by ".join(microns(value, units) for value in reference["size"])
    if reference["size"] != other["size"]:
        other_size = " by ".join(microns(value, other["units"]) for value in other["size"])
        failures.append(f"size: {reference_label} {size} um, {other_label} {other_size} um")
    else:
        print(f"  size: {size} um in both")
    if reference["class"] != other["class"]:
        failures.append(f"class: {reference_label} {reference['class']}, {other_label} {other['class']}")

    reference_pins = reference["pins"]
    other_pins = other["pins"]
    for name in sorted(set(reference_pins) - set(other_pins)):
        failures.append(f"pin {name}: missing from {other_label}")
    for name in sorted(set(other_pins) - set(reference_pins)):
        failures.append(f"pin {name}: not in {reference_label}")
    common = sorted(set(reference_pins) & set(other_pins))
    for name in common:
        first = reference_pins[name]
        second = other_pins[name]
        for key in ("direction", "use", "shape"):
            if first[key] != second[key]:
                failures.append(f"pin {name}: {key} {reference_label} {first[key]}, {other_label} {second[key]}")
        if first["ports"] != second["ports"]:
            failures.append(f"pin {name}: shapes differ, {reference_label} {describe(first['ports'], units)}, "
                            f"{other_label} {describe(second['ports'], other['units'])}")

    signal = sum(1 for pin in reference_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"  pins: {len(reference_pins)} in {reference_label} ({signal} signal), {len(other_pins)} in "
          f"{other_label}, {len(common)} compared by direction, use, layer, shape and place")
    same_obstructions = reference["obstructions"] == other["obstructions"]
    print(f"  obstructions: {'equal' if same_obstructions else 'differ'} (not judged)")
    print(f"  failures: {len(failures)}")
    return [f"{title}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's LEF of the base top")
    parser.add_argument("--release-name", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--derivative", required=True)
    arguments = parser.parse_args()
    views = {}
    for label, path in ((arguments.release_name, arguments.release), ("the base", arguments.base),
                        ("the derivative", arguments.derivative)):
        try:
            views[label] = read_lef(path)
        except (LefError, OSError, ValueError, IndexError, ArithmeticError) as error:
            print(f"FAIL: LEF of {label}: {error}")
            return 1
        print(f"LEF of {label}: {path} (macro {views[label]['name']})")

    failures = []
    for other, reference in (("the base", arguments.release_name), ("the derivative", arguments.release_name),
                             ("the derivative", "the base")):
        failures += compare(views[reference], views[other], reference, other)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"failures: {len(failures)}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
