#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right


class LibertyError(Exception):
    pass


# groups and attributes
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]:!*+\-/\']*|-?[\d.][\w.+\-]*|[(){}:;,]')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise LibertyError(f"unreadable text {skipped.strip()[:40]!r}")
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"unreadable text {text[position:].strip()[:40]!r}")
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_body(words, index, group):
    while index < len(words):
        word = words[index]
        if word == "}":
            return index + 1
        name = word
        index += 1
        if words[index] == ":":
            value = []
            index += 1
            while words[index] != ";":
                value.append(unquote(words[index]))
                index += 1
            group.attributes[name] = " ".join(value)
            index += 1
        elif words[index] == "(":
            arguments = []
            index += 1
            while words[index] != ")":
                if words[index] != ",":
                    arguments.append(unquote(words[index]))
                index += 1
            index += 1
            if index < len(words) and words[index] == "{":
                child = Group(name, arguments)
                index = parse_body(words, index + 1, child)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(arguments)
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"unexpected {words[index]!r} after {name}")
    return index


def read_liberty(path):
    with open(path) as stream:
        words = tokenize(stream.read())
    top = Group("file", [])
    index = parse_body(words, 0, top)
    if index < len(words):
        raise LibertyError(f"{path}: unbalanced braces")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


# a lookup table with its variables, for evaluation at another table's points
class Table:
    def __init__(self, group, templates, scale):
        name = group.arguments[0] if group.arguments else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise LibertyError(f"no template {name}")
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            key = f"index_{number}"
            index = group.complex.get(key) or template.complex.get(key)
            if not index:
                raise LibertyError(f"no {key} for table {name}")
            self.variables.append(variable)
            self.indices.append(numbers(",".join(index[0])))
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.variables) == 0:
            self.values = [[rows[0][0]]]
        elif len(self.variables) == 1:
            self.values = [[value] for value in rows[0]] if len(rows) == 1 else [[row[0]] for row in rows]
            if len(self.values) != len(self.indices[0]):
                raise LibertyError(f"table {name} does not fit its index")
        elif len(self.variables) == 2:
            self.values = rows
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise LibertyError(f"table {name} does not fit its indices")
        else:
            raise LibertyError(f"table {name} has three variables")
        self.values = [[value * scale for value in row] for row in self.values]

    def points(self):
        if not self.variables:
            return [({}, self.values[0][0])]
        found = []
        for first, row in zip(self.indices[0], self.values):
            if len(self.variables) == 1:
                found.append(({self.variables[0]: first}, row[0]))
                continue
            for second, value in zip(self.indices[1], row):
                found.append(({self.variables[0]: first, self.variables[1]: second}, value))
        return found

    # linear inside the index and beyond it, as a timer reads the table
    def at(self, point):
        if set(point) != set(self.variables):
            raise LibertyError(f"tables over different variables: {sorted(point)} and {sorted(self.variables)}")
        if not self.variables:
            return self.values[0][0]

        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            low = min(max(bisect_right(index, value) - 1, 0), len(index) - 2)
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        low, high, share = bracket(self.indices[0], point[self.variables[0]])
        if len(self.variables) == 1:
            return self.values[low][0] + share * (self.values[high][0] - self.values[low][0])
        left, right, part = bracket(self.indices[1], point[self.variables[1]])

        def row(number):
            return self.values[number][left] + part * (self.values[number][right] - self.values[number][left])

        return row(low) + share * (row(high) - row(low))


TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period")


def read_arcs(path):
    library = read_liberty(path)
    unit = library.attributes.get("time_unit", "1ns").replace('"', "")
    if unit not in TIME_SCALE:
        raise LibertyError(f"{path}: time unit {unit}")
    scale = TIME_SCALE[unit]
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    clock_arcs = {}
    clock_pins = []
    for pin in pins:
        name = pin.arguments[0]
        if pin.attributes.get("clock") == "true":
            clock_pins.append(name)
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            constraint = kind.startswith(("setup", "hold", "recovery", "removal", "min_pulse", "minimum_period"))
            timing_tables = CONSTRAINT_TABLES if constraint else DELAY_TABLES
            tables = {}
            for table in timing.groups:
                if table.kind in timing_tables:
                    tables[table.kind] = Table(table, templates, scale)
            if not tables:
                raise LibertyError(f"{path}: pin {name} has a {kind} arc without {' or '.join(timing_tables)}")
            if kind in CLOCK_TYPES:
                clock_arcs[(name, kind)] = tables
                continue
            edge = "early" if "sdf_cond" in timing.attributes else "late"
            key = (name, related, kind, edge)
            if key in arcs:
                raise LibertyError(f"{path}: pin {name} has two {edge} {kind} arcs from {related}")
            arcs[key] = tables
    if not arcs:
        raise LibertyError(f"{path}: no port arcs")
    if not clock_pins:
        raise LibertyError(f"{path}: no clock pin")
    return arcs, clock_arcs, sorted(clock_pins)


# Each side's cost to the chip in ps: a later clock-to-output or a larger
# setup requirement on the setup side, an earlier clock-to-output or a larger
# hold requirement on the hold side.
def sides(kind, edge):
    if kind in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
        return {"setup": 1}
    if kind in ("hold_rising", "hold_falling", "removal_rising", "removal_falling"):
        return {"hold": 1}
    if kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
        return {"setup": 1} if edge == "late" else {"hold": -1}
    raise LibertyError(f"arc type {kind} is not compared")


# The chip's clock tree is balanced against each clock pin's tree path, so a
# move either way shifts the block's registers against the chip's own. On the
# max path a later tree costs setup at the outputs and an earlier one setup at
# the inputs. On the min path an earlier tree costs hold at the outputs and a
# later one hold at the inputs. Both directions are judged.
TREE_PATHS = ("max_clock_tree_path", "min_clock_tree_path")
TREE_COSTS = {
    "max_clock_tree_path": {"later": "setup at the outputs", "earlier": "setup at the inputs"},
    "min_clock_tree_path": {"later": "hold at the inputs", "earlier": "hold at the outputs"},
}


def table_range(tables):
    values = [value for table in tables.values() for _, value in table.points()]
    return min(values), max(values)


def describe(kind, edge, related):
    if kind.endswith(("_edge", "combinational")):
        label = "clock-to-output" if kind.endswith("_edge") else "delay"
        return f"{edge} {label} from {related}"
    return f"{kind.split('_')[0]} to {related}"


def compare_tables(base, derivative):
    if set(base) != set(derivative):
        raise LibertyError(f"tables {sorted(base)} against {sorted(derivative)}")
    differences = []
    for name, table in base.items():
        for point, value in table.points():
            differences.append(derivative[name].at(point) - value)
    return differences


CLASSES = (
    ("scatter", ("scatter",)),
    ("interval", ("interval_",)),
    ("frame", ("frame_",)),
    ("ahb", ("ahb_", "hresetn")),
    ("scan", ("scan_", "test_mode")),
)


def port_class(name):
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    return "other"


def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BASE", "DERIVATIVE"))
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    # worst[corner][port][side] = (difference, arc)
    worst = {}
    clock_lines = []
    tree_lines = []
    for corner, base_path, derivative_path in arguments.corner:
        try:
            base, base_clocks, base_clock_pins = read_arcs(base_path)
            derivative, derivative_clocks, derivative_clock_pins = read_arcs(derivative_path)
        except (LibertyError, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            print(f"FAIL {corner}: {error}")
            return 1
        print(f"{corner}: base {base_path}")
        print(f"{corner}: derivative {derivative_path}")
        for key in sorted(set(base) - set(derivative)):
            failures.append(f"{corner} {key[0]}: the {describe(key[2], key[3], key[1])} arc is missing from the derivative")
        for key in sorted(set(derivative) - set(base)):
            failures.append(f"{corner} {key[0]}: the derivative adds a {describe(key[2], key[3], key[1])} arc")
        table = worst.setdefault(corner, {})
        for key in sorted(set(base) & set(derivative)):
            name, related, kind, edge = key
            try:
                differences = compare_tables(base[key], derivative[key])
                costs = sides(kind, edge)
            except LibertyError as error:
                failures.append(f"{corner} {name}: {kind} from {related}: {error}")
                continue
            for side, sign in costs.items():
                cost = round(max(sign * difference for difference in differences), 2) + 0.0
                arc = describe(kind, edge, related)
                entry = table.setdefault(name, {})
                if side not in entry or cost > entry[side][0]:
                    entry[side] = (cost, arc)
        # clock tree paths
        if base_clock_pins != derivative_clock_pins:
            failures.append(f"{corner}: clock pins {', '.join(base_clock_pins)} in the base, "
                            f"{', '.join(derivative_clock_pins)} in the derivative")
        for pin in base_clock_pins:
            for kind in TREE_PATHS:
                key = (pin, kind)
                missing = [label for label, found in (("base", base_clocks), ("derivative", derivative_clocks))
                           if key not in found]
                if missing:
                    failures.append(f"{corner} {pin} {kind}: not in the {' or '.join(missing)} model")
                    continue
                try:
                    differences = compare_tables(base_clocks[key], derivative_clocks[key])
                except LibertyError as error:
                    failures.append(f"{corner} {pin} {kind}: {error}")
                    continue
                line = f"{corner:<8} {pin:<5} {kind:<20}"
                for tables in (base_clocks[key], derivative_clocks[key]):
                    low, high = table_range(tables)
                    line += f" {low:7.2f} to {high:7.2f}"
                for direction, sign in (("later", 1), ("earlier", -1)):
                    cost = round(max(sign * difference for difference in differences), 2) + 0.0
                    line += f" {cost:+8.2f}"
                    if cost > arguments.limit:
                        failures.append(f"{corner} {pin} {kind}: {direction} by {cost:.2f} ps, "
                                        f"which costs {TREE_COSTS[kind][direction]}")
                tree_lines.append(line)

        for key in sorted(set(base_clocks) | set(derivative_clocks)):
            if key[1] in TREE_PATHS:
                continue
            if key not in base_clocks or key not in derivative_clocks:
                clock_lines.append(f"{corner} {key[0]} {key[1]}: in one model only")
                continue
            try:
                differences = compare_tables(base_clocks[key], derivative_clocks[key])
            except LibertyError as error:
                clock_lines.append(f"{corner} {key[0]} {key[1]}: {error}")
                continue
            clock_lines.append(f"{corner} {key[0]} {key[1]}: {min(differences):+.2f} to {max(differences):+.2f} ps")

    corners = [corner for corner, _, _ in arguments.corner]
    ports = sorted({name for corner in corners for name in worst[corner]}, key=port_key)

    def cell(corner, name, side):
        entry = worst[corner].get(name, {})
        return f"{entry[side][0]:+8.2f}" if side in entry else f"{'none':>8}"

    print()
    print(f"Worst cost to the chip of each port's arcs in ps, derivative less base (limit {arguments.limit:g} ps)")
    header = f"{'port':<24} {'class':<9}" + "".join(f" {corner + ' setup':>14} {corner + ' hold':>13}" for corner in corners)
    print(header)
    for name in ports:
        line = f"{name:<24} {port_class(name):<9}"
        for corner in corners:
            line += f" {cell(corner, name, 'setup'):>14} {cell(corner, name, 'hold'):>13}"
        print(line)

    print()
    print("Worst cost by class and corner in ps")
    print(f"{'class':<9} {'corner':<8} {'ports':>5} {'setup':>8}  {'at':<44} {'hold':>8}  at")
    labels = [label for label, _ in CLASSES]
    if any(port_class(name) == "other" for name in ports):
        labels.append("other")
    for label in labels:
        members = [name for name in ports if port_class(name) == label]
        if not members:
            failures.append(f"class {label}: no port arcs")
            continue
        for corner in corners:
            line = f"{label:<9} {corner:<8} {len(members):>5}"
            for side in ("setup", "hold"):
                found = [(worst[corner][name][side], name) for name in members if side in worst[corner].get(name, {})]
                if not found:
                    line += f" {'none':>8}  {'':<44}" if side == "setup" else f" {'none':>8}"
                    continue
                (cost, arc), name = max(found, key=lambda item: item[0][0])
                where = f"{name}, {arc}"
                line += f" {cost:+8.2f}  {where:<44}" if side == "setup" else f" {cost:+8.2f}  {where}"
            print(line)

    for corner in corners:
        for name in ports:
            for side, (cost, arc) in sorted(worst[corner].get(name, {}).items()):
                if cost > arguments.limit:
                    failures.append(f"{corner} {name}: {arc} costs {cost:+.2f} ps on the {side} side")

    print()
    print(f"Clock tree paths in ps, base and derivative, and the derivative's move (limit {arguments.limit:g} ps each way)")
    print(f"{'corner':<8} {'pin':<5} {'path':<20} {'base':>18} {'derivative':>18} {'later':>8} {'earlier':>8}")
    for line in tree_lines:
        print(line)

    if clock_lines:
        print()
        print("Clock pins' pulse width and period, derivative less base (not judged)")
        for line in clock_lines:
            print(line)

    print()
    compared = sum(len(worst[corner]) for corner in corners)
    print(f"ports compared: {len(ports)} in {len(corners)} corners ({compared} port and corner pairs), failures: {len(failures)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
