#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

import lefdef

LIMIT_UM = 25.0
CLOCKS = ("clk", "hclk")

# The frame pins and chain 39's scan pins lie in the west band beside
# u_partition2, which has no rows (specification, "Port boundary (release
# 1.6)"; design review DR-15), so their distance is reported but not judged.
EXCEPTIONS = (r"frame_.*", r"scan_in\[39\]", r"scan_out\[39\]")

# distributed by a buffer tree or synchronizers, reported only
DISTRIBUTED = ("scan_enable", "test_mode", "rst_n", "hresetn")

CLASSES = (("ahb_", "ahb"), ("frame_", "frame"), ("scatter", "scatter"), ("interval_", "interval"),
           ("scan_in", "scan"), ("scan_out", "scan"))
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def port_class(port):
    if port in DISTRIBUTED:
        return "other"
    for prefix, name in CLASSES:
        if port.startswith(prefix):
            return name
    return "other"


def read_pins(path, units):
    """Centre of every signal pin's first shape, in um."""
    with lefdef._open(path) as stream:
        text = stream.read()
    centres = {}
    for words in lefdef._section(text, "PINS"):
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "SPECIAL" in words:
            continue
        if "LAYER" not in words or not ({"PLACED", "FIXED", "COVER"} & set(words)):
            raise CheckError(f"pin {name} has no shape or no place")
        at = words.index("LAYER")
        x0, y0, x1, y1 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
        status = next(word for word in ("PLACED", "FIXED", "COVER") if word in words)
        at = words.index(status)
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        dx, dy = (x0 + x1) / 2, (y0 + y1) / 2
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
                  "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]
        centres[name] = ((x + dx) / units, (y + dy) / units)
    return centres


class Netlist:
    def __init__(self, design, library, partitions):
        self.design = design
        self.library = library
        self.partitions = partitions
        self.pin_nets = collections.defaultdict(dict)
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.port_of_net = {}
        for net in design.nets.values():
            for instance, pin in net.pins:
                if instance == "PIN":
                    self.port_of_net.setdefault(net.name, []).append(pin)
                    direction = design.ports.get(pin, (None, "INOUT"))[1]
                    if direction == "INPUT":
                        self.drivers[net.name] = ("PIN", pin)
                    continue
                master = self.master(instance)
                if pin not in master.pins:
                    raise CheckError(f"net {net.name}: {master.name} has no pin {pin}")
                self.pin_nets[instance][pin] = net.name
                if master.pins[pin] == "OUTPUT":
                    if net.name in self.drivers and self.drivers[net.name][0] != "PIN":
                        raise CheckError(f"net {net.name} has two drivers")
                    self.drivers[net.name] = (instance, pin)
                else:
                    self.sinks[net.name].append((instance, pin))

    def master(self, instance):
        if instance not in self.design.components:
            raise CheckError(f"instance {instance} is in no COMPONENTS line")
        name = self.design.components[instance][0]
        if name not in self.library.macros:
            raise CheckError(f"{instance}: master {name} is in no LEF")
        return self.library.macros[name]

    def kind(self, instance):
        master = self.master(instance)
        if master.kind.startswith("BLOCK"):
            return "partition" if master.name in self.partitions else "macro"
        if REGISTER.match(master.name):
            return "register"
        if "CLK" in master.pins or master.clock_pins:
            raise CheckError(f"{instance}: master {master.name} has a clock pin but is not a known register")
        return "cell"

    def origin(self, instance):
        placed = self.design.components[instance][1]
        if placed is None:
            raise CheckError(f"instance {instance} is not placed")
        return placed[0] / self.design.units, placed[1] / self.design.units

    def box(self, instance):
        x, y = self.origin(instance)
        master = self.master(instance)
        width, height = master.width, master.height
        if self.design.components[instance][1][2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height

    def cone(self, port, direction):
        """Cells and endpoints of a port's cone, and its depth in cells."""
        net = self.design.ports[port][0]
        cells = {}
        ends = {}
        forward = direction == "INPUT"
        stack = [net]
        seen = {net}
        edges = collections.defaultdict(set)
        roots = set()
        while stack:
            net = stack.pop()
            if forward:
                reached = self.sinks.get(net, [])
                for other in self.port_of_net.get(net, []):
                    if other != port:
                        ends.setdefault(("port", other), set()).add("")
            else:
                driver = self.drivers.get(net)
                if driver is None:
                    raise CheckError(f"net {net} of port {port} has no driver")
                if driver[0] == "PIN":
                    ends.setdefault(("port", driver[1]), set()).add("")
                    continue
                reached = [driver]
            for instance, pin in reached:
                kind = self.kind(instance)
                if kind != "cell":
                    ends.setdefault((kind, instance), set()).add(pin)
                    continue
                master = self.master(instance)
                following = [other for other, way in master.pins.items()
                             if (way == "OUTPUT") == forward and other in self.pin_nets[instance]]
                if net == self.design.ports[port][0]:
                    roots.add(instance)
                if instance not in cells:
                    cells[instance] = master.name
                    for other in following:
                        next_net = self.pin_nets[instance][other]
                        edges[instance].add(next_net)
                        if next_net not in seen:
                            seen.add(next_net)
                            stack.append(next_net)
        depth = self.depth(cells, edges, roots, forward)
        return cells, ends, depth

    def depth(self, cells, edges, roots, forward):
        """Longest chain of cells from the port to an endpoint."""
        successors = {}
        for instance in cells:
            following = set()
            for net in edges[instance]:
                if forward:
                    following.update(sink for sink, _ in self.sinks.get(net, []) if sink in cells)
                else:
                    driver = self.drivers.get(net)
                    if driver and driver[0] in cells:
                        following.add(driver[0])
            successors[instance] = following
        longest = {}
        for root in roots:
            stack = [(root, False)]
            on_path = set()
            while stack:
                instance, done = stack.pop()
                if done:
                    on_path.discard(instance)
                    longest[instance] = 1 + max((longest[other] for other in successors[instance]), default=0)
                    continue
                if instance in longest:
                    continue
                if instance in on_path:
                    raise CheckError(f"combinational loop through {instance}")
                on_path.add(instance)
                stack.append((instance, True))
                for other in successors[instance]:
                    if other not in longest:
                        if other in on_path:
                            raise CheckError(f"combinational loop through {other}")
                        stack.append((other, False))
        return max((longest[root] for root in roots), default=0)


def rule_of(port, direction, cells, ends):
    if direction == "INPUT" and not cells and not ends:
        return "unused"
    if port in DISTRIBUTED:
        return "tree"
    if any(re.fullmatch(pattern, port) for pattern in EXCEPTIONS):
        return "exception"
    if any(kind == "partition" for kind, _ in ends):
        return "repeaters"
    return "distance"


def measure(netlist, centres, limit, chosen):
    rows = []
    for port in sorted(netlist.design.ports, key=port_order):
        net, direction = netlist.design.ports[port]
        if port in CLOCKS or net in ("VDD", "VSS") or port not in centres:
            continue
        if chosen and not re.fullmatch(chosen, port):
            continue
        cells, ends, depth = netlist.cone(port, direction)
        px, py = centres[port]
        registers = []
        for (kind, instance), pins in sorted(ends.items()):
            if kind == "port":
                continue
            x, y = netlist.origin(instance)
            registers.append({"instance": lefdef.rename(instance), "kind": kind,
                              "master": netlist.design.components[instance][0], "pins": sorted(pins),
                              "x": round(x, 3), "y": round(y, 3), "distance": round(math.hypot(x - px, y - py), 2)})
        boxes = [netlist.box(instance) for instance in cells]
        boxes += [netlist.box(instance) for kind, instance in ends if kind in ("register",)]
        extent = None
        if boxes:
            extent = [round(min(box[0] for box in boxes), 2), round(min(box[1] for box in boxes), 2),
                      round(max(box[2] for box in boxes), 2), round(max(box[3] for box in boxes), 2)]
        rule = rule_of(port, direction, cells, ends)
        judged = [register for register in registers if register["kind"] == "register"]
        worst = max(judged, key=lambda register: register["distance"], default=None)
        problems = []
        if not ends and rule != "unused":
            problems.append("the cone reaches no register, macro or port")
        if rule == "repeaters":
            others = sorted({master for master in cells.values() if not REPEATER.match(master)})
            if others:
                problems.append(f"logic between the pin and the partition: {' '.join(others)}")
        if rule in ("distance", "repeaters"):
            over = [register for register in judged if register["distance"] > limit]
            if over:
                problems.append(f"{len(over)} of {len(judged)} registers beyond {limit:g} um")
            if rule == "distance" and not judged:
                problems.append("the cone reaches no register")
        rows.append({"port": port, "class": port_class(port), "direction": direction.lower(),
                     "pin": [round(px, 3), round(py, 3)], "rule": rule, "cells": len(cells), "levels": depth,
                     "masters": dict(collections.Counter(cells.values())), "extent": extent,
                     "registers": registers, "other_ends": sorted(name for kind, name in ends if kind == "port"),
                     "worst": worst["distance"] if worst else None,
                     "worst_register": worst["instance"] if worst else None,
                     "status": "FAIL" if problems else ("report" if rule in ("tree", "exception", "unused") else "pass"),
                     "problems": problems})
    return rows


def port_order(port):
    found = re.match(r"^(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, -1)


def print_table(level, rows, limit):
    print(f"port distance {level}: pin centre to register origin, limit {limit:g} um")
    print(f"{'port':24s} {'class':8s} {'dir':3s} {'pin x':>8s} {'pin y':>8s} {'rule':9s} {'regs':>5s} "
          f"{'macros':>6s} {'worst um':>8s} {'cells':>5s} {'levels':>6s} {'extent x0 y0 x1 y1 um':>29s} status")
    for row in rows:
        macros = sum(1 for register in row["registers"] if register["kind"] != "register")
        regs = len(row["registers"]) - macros
        worst = f"{row['worst']:.1f}" if row["worst"] is not None else "-"
        extent = "-"
        if row["extent"]:
            extent = "{:7.1f}{:7.1f}{:7.1f}{:7.1f}".format(*row["extent"])
        print(f"{row['port']:24s} {row['class']:8s} {row['direction'][:3]:3s} {row['pin'][0]:8.2f} {row['pin'][1]:8.2f} "
              f"{row['rule']:9s} {regs:5d} {macros:6d} {worst:>8s} {row['cells']:5d} {row['levels']:6d} {extent:>29s} "
              f"{row['status']}")
    print()
    print(f"port distance {level}: worst by class")
    print(f"{'class':8s} {'rule':9s} {'ports':>5s} {'over':>5s} {'worst um':>8s} {'cells max':>9s} worst port")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["class"], row["rule"])].append(row)
    for (name, rule), members in sorted(groups.items()):
        measured = [row for row in members if row["worst"] is not None]
        worst = max(measured, key=lambda row: row["worst"], default=None)
        over = sum(1 for row in measured if row["worst"] > limit)
        figure = f"{worst['worst']:.1f}" if worst else "-"
        print(f"{name:8s} {rule:9s} {len(members):5d} {over:5d} {figure:>8s} "
              f"{max(row['cells'] for row in members):9d} {worst['port'] if worst else '-'}")
    print()
    for row in rows:
        if row["rule"] == "tree":
            print(f"port distance {level}: {row['port']} tree of {row['cells']} cells in {row['levels']} levels "
                  f"to {len(row['registers'])} registers and macros, farthest {row['worst'] or 0:.1f} um")
    for row in rows:
        for problem in row["problems"]:
            print(f"port distance {level}: {row['port']}: {problem}")
        if row["status"] == "FAIL" or row["rule"] == "exception":
            over = sorted((register for register in row["registers"] if register["kind"] == "register"
                           and (register["distance"] > limit or row["rule"] == "exception")),
                          key=lambda register: -register["distance"])
            for register in over[:3]:
                print(f"    {register['distance']:8.1f} um {register['instance']} ({register['master']})")
            if len(over) > 3:
                print(f"    ... {len(over) - 3} more")


def main():
    parser = argparse.ArgumentParser(
        description="Distance from every top-level port to the registers of its cone, in a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance, in um")
    parser.add_argument("--ports", help="only the ports whose names match this expression")
    parser.add_argument("--json", help="file for every figure")
    parser.add_argument("--registers-out", help="file listing every port register with its interface and side")
    options = parser.parse_args()

    try:
        library = lefdef.read_lef(options.lef)
        partitions = set(options.partition) or {name for name, macro in library.macros.items()
                                                if macro.kind.startswith("BLOCK") and not name.startswith("fakeram")}
        missing = [name for name in partitions if name not in library.macros]
        if missing:
            raise CheckError(f"partition master {missing[0]} is in no LEF")
        design = lefdef.read_def(options.def_file, library, wires=False)
        if not design.ports or not design.components or not design.nets:
            raise CheckError(f"{options.def_file} holds no pins, components or nets")
        centres = read_pins(options.def_file, design.units)
        unknown = sorted({master for master, _ in design.components.values() if master not in library.macros})
        if unknown:
            raise CheckError(f"master {unknown[0]} is in no LEF ({len(unknown)} masters)")
        unplaced = [name for name, (master, placed) in design.components.items()
                    if placed is None and not SKIPPED.match(master)]
        if unplaced:
            raise CheckError(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
        netlist = Netlist(design, library, partitions)
        rows = measure(netlist, centres, options.limit, options.ports)
        if not rows:
            raise CheckError("no port to measure")
    except (OSError, lefdef.ParseError, CheckError, ValueError, IndexError, KeyError, StopIteration) as error:
        print(f"port distance {options.level}: cannot read the layout: {error}")
        print(f"FAIL port-distance {options.level}")
        return 1

    signal_ports = [port for port, (net, _) in design.ports.items() if net not in ("VDD", "VSS")]
    measured = {row["port"] for row in rows}
    unmeasured = [port for port in signal_ports if port not in CLOCKS and port not in measured
                  and not (options.ports and not re.fullmatch(options.ports, port))]
    print_table(options.level, rows, options.limit)
    failed = [row for row in rows if row["status"] == "FAIL"]
    if unmeasured:
        print(f"port distance {options.level}: {len(unmeasured)} ports without a pin shape, such as {unmeasured[0]}")

    if options.json:
        with open(options.json, "w") as stream:
            json.dump({"level": options.level, "def": options.def_file, "limit_um": options.limit,
                       "ports": rows}, stream, indent=1)
    if options.registers_out:
        with open(options.registers_out, "w") as stream:
            for row in rows:
                if row["rule"] == "tree":
                    continue
                side = "input" if row["direction"] == "input" else "output"
                for register in row["registers"]:
                    if register["kind"] == "register":
                        stream.write(f"{row['class']} {side} {row['port']} {register['instance']} "
                                     f"{register['distance']}\n")

    verdict = "FAIL" if failed or unmeasured else "PASS"
    print(f"{verdict} port-distance {options.level}: {len(rows)} ports, {len(failed)} failing, "
          f"{sum(1 for row in rows if row['status'] == 'report')} reported only, clocks {' '.join(CLOCKS)} not traced")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
