#!/usr/bin/env python3
import argparse
import re
import sys

from port_arcs import (CLASSES, TREE_PATHS, LibertyError, compare_tables, describe, port_class, port_key, read_arcs,
                       sides, table_range)


class BudgetError(Exception):
    pass


def port_pattern(pattern):
    bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if bus:
        low, high = sorted((int(bus.group(2)), int(bus.group(3))))
        base = re.escape(bus.group(1))
        return lambda name: (lambda match: bool(match) and low <= int(match.group(1)) <= high)(
            re.fullmatch(base + r"\[(\d+)\]", name))
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
    return lambda name: bool(expression.fullmatch(name))


def object_list(text, path):
    match = re.fullmatch(r"\[(get_ports|get_clocks) \{([^}]*)\}\]|\[(all_clocks|all_outputs|all_inputs)\]", text)
    if not match:
        raise BudgetError(f"{path}: objects {text!r} are not read")
    if match.group(3):
        return match.group(3), None
    return match.group(1), [port_pattern(word) for word in match.group(2).split()]


# The hand-off constraints of one mode and corner: periods, the reference
# arrival of each clock, uncertainty, the output load, port budgets and ports
# held by case analysis.
def read_handoff(path):
    with open(path) as stream:
        text = stream.read()
    if "Times in ps" not in text:
        raise BudgetError(f"{path}: no statement that times are in ps")
    constraints = {"periods": {}, "arrivals": {}, "setup": {}, "hold": {}, "load": None, "delays": [], "held": []}
    for name, early, late in re.findall(r"^# which (\S+) reaches ([\d.]+) ps \(early\) to ([\d.]+) ps \(late\)",
                                        text, flags=re.M):
        constraints["arrivals"][name] = (float(early), float(late))
    for line in text.split("\n"):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        command, rest = words[0], (words[1] if len(words) > 1 else "")
        if command == "create_clock":
            match = re.fullmatch(r"-name (\S+) -period ([\d.]+) \[get_ports \{\S+\}\]", rest)
            if not match:
                raise BudgetError(f"{path}: clock not read: {line}")
            constraints["periods"][match.group(1)] = float(match.group(2))
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"-(setup|hold) ([\d.]+) (\[.*\])", rest)
            if not match:
                raise BudgetError(f"{path}: uncertainty not read: {line}")
            kind, objects = object_list(match.group(3), path)
            if kind != "all_clocks":
                raise BudgetError(f"{path}: uncertainty on single clocks is not read: {line}")
            constraints[match.group(1)]["*"] = float(match.group(2))
        elif command == "set_load":
            match = re.fullmatch(r"([\d.]+) \[all_outputs\]", rest)
            if not match:
                raise BudgetError(f"{path}: load not read: {line}")
            constraints["load"] = float(match.group(1))
        elif command == "set_case_analysis":
            match = re.fullmatch(r"\S+ (\[get_ports .*\])", rest)
            if match:
                constraints["held"] += object_list(match.group(1), path)[1]
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"-clock (\S+)(?: -reference_pin \[get_pins \{\S+\}\])? -(max|min)"
                                 r"(?: -add_delay)? (-?[\d.]+) (\[get_ports \{[^}]*\}\])", rest)
            if not match:
                raise BudgetError(f"{path}: port delay not read: {line}")
            direction = "input" if command == "set_input_delay" else "output"
            patterns = object_list(match.group(4), path)[1]
            constraints["delays"].append((direction, match.group(1), match.group(2), float(match.group(3)), patterns))
    if not constraints["periods"]:
        raise BudgetError(f"{path}: no clock")
    for name in constraints["periods"]:
        if name not in constraints["arrivals"]:
            raise BudgetError(f"{path}: no reference arrival of {name}")
    for side in ("setup", "hold"):
        if "*" not in constraints[side]:
            raise BudgetError(f"{path}: no {side} uncertainty")
    if constraints["load"] is None:
        raise BudgetError(f"{path}: no output load")
    return constraints


# the budget of a port on a clock, as [min, max], or None
def port_budget(constraints, direction, name, clock):
    found = {}
    for entry_direction, entry_clock, bound, value, patterns in constraints["delays"]:
        if entry_direction == direction and entry_clock == clock and any(match(name) for match in patterns):
            found[bound] = value
    if not found:
        return None
    if set(found) != {"min", "max"}:
        raise BudgetError(f"{name}: only a -{next(iter(found))} {direction} delay on {clock}")
    return [found["min"], found["max"]]


# An arc is read at the budget's load and at its worst point over the
# transitions that its table spans.
def arc_value(tables, load, worst):
    values = []
    for table in tables.values():
        for point, _ in table.points():
            if any("capacitance" in variable for variable in point):
                point = {variable: (load if "capacitance" in variable else value) for variable, value in point.items()}
            values.append(table.at(point))
    return worst(values)


# Slack of an arc against the budget of its port in ps, counted from the
# reference register's arrival as the timer counts a port delay against a
# reference pin: the late arrival where the outside launches a setup path or
# captures a hold path, the early one otherwise. The models hold no common
# clock path, so no credit is taken for it. None where the port has no budget
# on the arc's clock or is held by case analysis.
def budget_slack(constraints, name, related, kind, edge, tables):
    if any(match(name) for match in constraints["held"]):
        return None
    if related not in constraints["periods"]:
        raise BudgetError(f"clock {related} is not in the hand-off constraints")
    period = constraints["periods"][related]
    early, late = constraints["arrivals"][related]
    setup_margin = constraints["setup"]["*"]
    hold_margin = constraints["hold"]["*"]
    if kind in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling",
                "hold_rising", "hold_falling", "removal_rising", "removal_falling"):
        budget = port_budget(constraints, "input", name, related)
        if budget is None:
            return None
        required = arc_value(tables, None, max)
        if kind.startswith(("setup", "recovery")):
            return "setup", period - setup_margin - (late + budget[1] + required)
        return "hold", early + budget[0] - required - hold_margin
    if kind in ("rising_edge", "falling_edge"):
        budget = port_budget(constraints, "output", name, related)
        if budget is None:
            return None
        if edge == "late":
            delay = arc_value(tables, constraints["load"], max)
            return "setup", period + early - budget[1] - setup_margin - delay
        delay = arc_value(tables, constraints["load"], min)
        return "hold", delay - (late - budget[0]) - hold_margin
    raise BudgetError(f"arc type {kind} has no budget rule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "RELEASE_MODEL", "MODEL", "HANDOFF_SDC"))
    parser.add_argument("--release", required=True, help="the release's name, for the report")
    arguments = parser.parse_args()

    failures = []
    corners = [corner for corner, _, _, _ in arguments.corner]
    # changes[corner][class][side] = list of (cost, port, arc)
    changes = {}
    # slacks[corner][class][side] = list of (slack, port, arc)
    slacks = {}
    tree_lines = []
    only_lines = []
    unbudgeted = {}
    for corner, release_path, model_path, handoff_path in arguments.corner:
        try:
            release, release_clocks, _ = read_arcs(release_path)
            model, model_clocks, model_clock_pins = read_arcs(model_path)
            constraints = read_handoff(handoff_path)
        except (LibertyError, BudgetError, OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            print(f"FAIL {corner}: {error}")
            return 1
        print(f"{corner}: {arguments.release} {release_path}")
        print(f"{corner}: model {model_path}")
        print(f"{corner}: hand-off constraints {handoff_path}")

        # changes against the release
        change_table = changes.setdefault(corner, {})
        for key in sorted(set(release) ^ set(model)):
            name, related, kind, edge = key
            where = "the release only" if key in release else "the current model only"
            only_lines.append(f"{corner} {name}: {describe(kind, edge, related)} in {where}")
        for key in sorted(set(release) & set(model)):
            name, related, kind, edge = key
            try:
                differences = compare_tables(release[key], model[key])
                costs = sides(kind, edge)
            except LibertyError as error:
                failures.append(f"{corner} {name}: {kind} from {related}: {error}")
                continue
            for side, sign in costs.items():
                entry = change_table.setdefault(port_class(name), {}).setdefault(side, [])
                signed = [sign * difference for difference in differences]
                entry.append((round(max(signed), 2) + 0.0, round(min(signed), 2) + 0.0, name,
                              describe(kind, edge, related)))
        for pin in model_clock_pins:
            for kind in TREE_PATHS:
                key = (pin, kind)
                if key not in release_clocks or key not in model_clocks:
                    failures.append(f"{corner} {pin} {kind}: not in both models")
                    continue
                try:
                    differences = compare_tables(release_clocks[key], model_clocks[key])
                except LibertyError as error:
                    failures.append(f"{corner} {pin} {kind}: {error}")
                    continue
                low, high = table_range(release_clocks[key])
                new_low, new_high = table_range(model_clocks[key])
                tree_lines.append(f"{corner:<8} {pin:<5} {kind:<20} {low:7.2f} to {high:7.2f} {new_low:7.2f} to "
                                  f"{new_high:7.2f} {min(differences):+8.2f} to {max(differences):+8.2f}")

        # current arcs against the port budgets
        slack_table = slacks.setdefault(corner, {})
        for key in sorted(model):
            name, related, kind, edge = key
            arc = describe(kind, edge, related)
            try:
                judged = budget_slack(constraints, name, related, kind, edge, model[key])
            except (BudgetError, LibertyError) as error:
                failures.append(f"{corner} {name}: {arc}: {error}")
                continue
            if judged is None:
                unbudgeted.setdefault((name, arc), []).append(corner)
                continue
            side, slack = judged
            slack_table.setdefault(port_class(name), {}).setdefault(side, []).append((round(slack, 2) + 0.0, name, arc))
            if slack < 0:
                failures.append(f"{corner} {name}: {arc} misses its budget by {-slack:.2f} ps on the {side} side")

    labels = [label for label, _ in CLASSES] + ["other"]

    print()
    print(f"Largest change of the current models against {arguments.release} by class and corner in ps")
    print("(cost to the chip: a later clock-to-output or a larger setup requirement on the setup side,")
    print("an earlier clock-to-output or a larger hold requirement on the hold side; a negative figure is a gain)")
    print(f"{'class':<9} {'corner':<8} {'side':<6} {'arcs':>5} {'worst':>8}  {'at':<48} {'best':>8}  at")
    for label in labels:
        for corner in corners:
            for side in ("setup", "hold"):
                entries = changes[corner].get(label, {}).get(side, [])
                if not entries:
                    if label != "other":
                        failures.append(f"{corner} class {label}: no {side} arcs in both models")
                    continue
                worst, _, worst_name, worst_arc = max(entries, key=lambda entry: entry[0])
                _, best, best_name, best_arc = min(entries, key=lambda entry: entry[1])
                print(f"{label:<9} {corner:<8} {side:<6} {len(entries):>5} {worst:+8.2f}  "
                      f"{worst_name + ', ' + worst_arc:<48} {best:+8.2f}  {best_name}, {best_arc}")

    print()
    print(f"Clock tree paths in ps, {arguments.release} and current, and the move")
    for line in tree_lines:
        print(line)

    if only_lines:
        print()
        print("Arcs in one model only (listed, not judged)")
        for line in only_lines:
            print(line)

    if unbudgeted:
        print()
        print("Arcs without a budget in the hand-off constraints, or at a port held by case analysis (not judged)")
        for (name, arc), where in sorted(unbudgeted.items(), key=lambda item: (port_key(item[0][0]), item[0][1])):
            print(f"{name}: {arc} ({', '.join(where)})")

    print()
    print("Smallest slack of the current arcs against their port budgets by class and corner in ps")
    print(f"{'class':<9} {'corner':<8} {'side':<6} {'arcs':>5} {'missed':>6} {'slack':>9}  at")
    for label in labels:
        for corner in corners:
            for side in ("setup", "hold"):
                entries = slacks[corner].get(label, {}).get(side, [])
                if not entries:
                    if label != "other":
                        failures.append(f"{corner} class {label}: no {side} arcs against a budget")
                    continue
                slack, name, arc = min(entries)
                missed = sum(1 for entry in entries if entry[0] < 0)
                print(f"{label:<9} {corner:<8} {side:<6} {len(entries):>5} {missed:>6} {slack:+9.2f}  {name}, {arc}")

    print()
    print(f"failures: {len(failures)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
