#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SYNTHESIZED = re.compile(r"^_\d+_$")
FAMILY = re.compile(r"^(.*?)(x[0-9p]+f?)?_ASAP7_75t_[A-Z]+$")


def read_lefs(paths):
    directions = {}
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and pin is None and words[0] == "CLASS" and words[1] in ("BLOCK", "RING"):
                    blocks.add(macro)
                elif macro and pin is None and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes, blocks


class Layout:
    def __init__(self, path):
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.clock_nets = set()
        self.outputs = set()
        section = None
        net = None
        port = None
        text = []
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.cells[words[1]] = words[2]
                    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place:
                        self.places[words[1]] = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))
                elif section == "PINS":
                    if words[0] == "-":
                        port = words[1]
                    if "DIRECTION OUTPUT" in line:
                        self.outputs.add(port)
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        text = []
                    if net is None:
                        continue
                    text.append(line.split("+")[0].split(";")[0])
                    if "USE CLOCK" in line:
                        self.clock_nets.add(net)
                    if "+" in line or ";" in line:
                        self.nets[net] = CONNECTION.findall(" ".join(text))
                        net = None
        self.ports = {}
        self.cell_pins = defaultdict(list)
        for name, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports[pin] = name
                else:
                    self.cell_pins[instance].append((pin, name))


def port_paths(layout, directions, blocks, depth_limit, register_limit, skipped):
    def is_output(instance, pin):
        return directions.get(layout.cells[instance], {}).get(pin) == "OUTPUT"

    def sequential(instance):
        master = layout.cells[instance]
        return "CLK" in directions.get(master, {}) or master in blocks

    paths = {}
    for port, net in sorted(layout.ports.items()):
        if net in layout.clock_nets:
            continue
        backward = port in layout.outputs
        found = {}
        registers = set()
        frontier = [(net, 0)]
        at_port = set()
        seen = {net}
        while frontier:
            name, depth = frontier.pop()
            for instance, pin in layout.nets[name]:
                if instance == "PIN" or instance not in layout.cells:
                    continue
                if is_output(instance, pin) != backward:
                    continue
                if sequential(instance):
                    if layout.cells[instance] not in blocks and pin != "CLK":
                        registers.add(instance)
                    continue
                found.setdefault(instance, depth)
                if name == net:
                    at_port.add(instance)
                # repeaters are not counted in the depth
                step = 0 if re.match(r"(BUF|INV|HB)", layout.cells[instance]) else 1
                if depth + step >= depth_limit:
                    continue
                for other, other_net in layout.cell_pins[instance]:
                    if is_output(instance, other) == backward or other_net in seen or other_net in layout.clock_nets:
                        continue
                    seen.add(other_net)
                    frontier.append((other_net, depth + step))
        if len(registers) > register_limit:
            skipped.append(f"{port} ({len(registers)} registers)")
            continue
        paths[port] = (found, registers, at_port)
    return paths


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--derivative", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--register-limit", type=int, default=64)
    parser.add_argument("--block-halo", type=float, default=1.08)
    arguments = parser.parse_args()

    directions, sizes, blocks = read_lefs(arguments.lef)
    base = Layout(arguments.base)
    derivative = Layout(arguments.derivative)
    skipped = []
    base_paths = port_paths(base, directions, blocks, arguments.depth, arguments.register_limit, skipped)
    derivative_paths = port_paths(derivative, directions, blocks, arguments.depth, arguments.register_limit, [])

    # cells and blocks that stand before placement
    dbu = 1000
    halo = int(arguments.block_halo * dbu)
    standing = []
    for name, (x, y, orient, status) in derivative.places.items():
        width, height = sizes.get(derivative.cells[name], (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        margin = halo if derivative.cells[name] in blocks else 0
        standing.append((x - margin, y - margin, x + int(width * dbu) + margin, y + int(height * dbu) + margin))
    rows = defaultdict(list)
    wide = []
    for box in standing:
        if box[3] - box[1] > 2 * 270:
            wide.append(box)
        else:
            rows[box[1]].append(box)

    def blocked(master, x, y):
        width, height = sizes[master]
        box = (x, y, x + int(width * dbu), y + int(height * dbu))
        for other in rows.get(y, []) + wide:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                return True
        return False

    chosen = {}
    conflicts = set()
    buffers = []
    counts = defaultdict(int)
    for port, (found, registers, at_port) in base_paths.items():
        own_cells = derivative_paths.get(port, ({},))[0]
        pairs = []
        for register in registers:
            name = arguments.prefix + register
            if name in derivative.cells:
                pairs.append((name, register))
        for instance, depth in found.items():
            if instance in at_port and not SYNTHESIZED.match(instance) and base.cells[instance].startswith("BUF"):
                x, y, orient, _ = base.places[instance]
                buffers.append((port, base.cells[instance], x, y, orient))
        by_family = defaultdict(list)
        for instance in found:
            if SYNTHESIZED.match(instance):
                by_family[family(base.cells[instance])].append(instance)
        own_by_family = defaultdict(list)
        for instance in own_cells:
            own_by_family[family(derivative.cells[instance])].append(instance)
        for name, members in by_family.items():
            if len(members) == 1 and len(own_by_family.get(name, [])) == 1:
                pairs.append((own_by_family[name][0], members[0]))
        for own, source in pairs:
            if own in chosen and chosen[own] != source:
                conflicts.add(own)
            chosen[own] = source

    taken = defaultdict(list)
    for own, source in chosen.items():
        taken[source].append(own)
    for own, source in sorted(chosen.items()):
        if own in conflicts or len(taken[source]) > 1:
            counts["ambiguous"] += 1
            continue
        master = base.cells[source]
        x, y, orient, _ = base.places[source]
        if set(directions[master]) != set(directions[derivative.cells[own]]):
            counts["other pins"] += 1
            continue
        if blocked(master, x, y):
            counts["blocked"] += 1
            continue
        role = "register" if "CLK" in directions[master] else "logic"
        counts[role] += 1
        print("cell", own, master, x, y, orient)
    for port, master, x, y, orient in sorted(buffers):
        if blocked(master, x, y):
            counts["blocked"] += 1
            continue
        counts["buffer"] += 1
        print("buffer", port, master, x, y, orient)

    # the scan chains' first and last registers
    for port, (found, registers, _) in sorted(base_paths.items()):
        chain = re.match(r"scan_(in|out)\[(\d+)\]$", port)
        if chain and len(registers) == 1:
            end = "start" if chain.group(1) == "in" else "end"
            print(f"chain_{end}", chain.group(2), arguments.prefix + next(iter(registers)))

    print("port cells: " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())), file=sys.stderr)
    if skipped:
        print("past the register limit, left free: " + ", ".join(skipped), file=sys.stderr)


if __name__ == "__main__":
    main()
