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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--derivative", required=True)
    arguments = parser.parse_args()
    try:
        base = read_lef(arguments.base)
        derivative = read_lef(arguments.derivative)
    except (LefError, OSError, ValueError, IndexError, ArithmeticError) as error:
        print(f"FAIL: {error}")
        return 1

    units = base["units"]
    failures = []
    print(f"base LEF: {arguments.base} (macro {base['name']})")
    print(f"derivative LEF: {arguments.derivative} (macro {derivative['name']})")
    if base["units"] != derivative["units"]:
        failures.append(f"database units: base {base['units']}, derivative {derivative['units']}")
    size = " by ".join(microns(value, units) for value in base["size"])
    if base["size"] != derivative["size"]:
        other = " by ".join(microns(value, derivative["units"]) for value in derivative["size"])
        failures.append(f"size: base {size} um, derivative {other} um")
    else:
        print(f"size: {size} um in both")
    if base["class"] != derivative["class"]:
        failures.append(f"class: base {base['class']}, derivative {derivative['class']}")

    base_pins = base["pins"]
    derivative_pins = derivative["pins"]
    for name in sorted(set(base_pins) - set(derivative_pins)):
        failures.append(f"pin {name}: missing from the derivative")
    for name in sorted(set(derivative_pins) - set(base_pins)):
        failures.append(f"pin {name}: not in the base")
    common = sorted(set(base_pins) & set(derivative_pins))
    for name in common:
        first = base_pins[name]
        second = derivative_pins[name]
        for key in ("direction", "use", "shape"):
            if first[key] != second[key]:
                failures.append(f"pin {name}: {key} base {first[key]}, derivative {second[key]}")
        if first["ports"] != second["ports"]:
            failures.append(f"pin {name}: shapes differ, base {describe(first['ports'], units)}, "
                            f"derivative {describe(second['ports'], derivative['units'])}")

    signal = sum(1 for pin in base_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"pins: {len(base_pins)} in the base ({signal} signal), {len(derivative_pins)} in the derivative, "
          f"{len(common)} compared by direction, use, layer, shape and place")
    same_obstructions = base["obstructions"] == derivative["obstructions"]
    print(f"obstructions: {'equal' if same_obstructions else 'differ'} (not judged)")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"failures: {len(failures)}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
