#!/usr/bin/env python3
"""Count the standard cells of a level stage by stage and trace where the added ones serve."""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

STAGES = ["5_gpl", "6_place", "7_cts", "8_grt", "9_route", "10_eco", "final"]
OPTIONAL_STAGES = {"10_eco"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
ORIGINS = [
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|delaybuf)")),
    ("split", re.compile(r"^split\d+$")),
    ("tie", re.compile(r"^tie")),
    ("port buffer", re.compile(r"^(port_buffer|input\d+$|output\d+$)")),
]
ORIGIN_NAMES = [name for name, _ in ORIGINS] + ["other"]
NET_KINDS = ["clock", "scan enable", "clock enable", "port", "broadcast", "arithmetic",
             "prefix unit", "long wire", "logic"]
ANONYMOUS = re.compile(r"^_\d+_$")
BROADCAST_FANOUT = 32
LONG_WIRE_UM = 60.0
LABEL_NET_LIMIT = 64


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def unescape(name):
    return name.replace("\\", "")


# cell pin directions
def read_lef_pins(paths):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: no such LEF file")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT") or words[1].startswith("INOUT"):
                        outputs[macro].add(pin)
                    else:
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not outputs:
        fail("the LEF files name no output pins")
    return outputs, inputs


def read_synth_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such netlist")
    names = {}
    cell_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        fail(f"{path}: no cell instances found")
    return names


class Design:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.location = {}
        self.pin_location = {}
        self.pin_direction = {}
        self.nets = {}
        self.net_use = {}
        self.inst_nets = collections.defaultdict(dict)


TOP_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                    "REGIONS", "GROUPS", "FILLS", "SCANCHAINS"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class Lines:
    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line


def statements(lines, path):
    """Yield (line number, text) of each ';'-terminated statement up to END of the section."""
    text = []
    start = lines.number
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if not text and stripped.startswith("END "):
            yield lines.number, stripped
            return
        if not text:
            start = lines.number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    fail(f"{path}:{lines.number}: file ends inside a section")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such DEF file")
    design = Design(path)
    ended = False
    with open(path) as handle:
        lines = Lines(handle)
        for line in lines:
            number = lines.number
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
                break
            if keyword in TOP_KEYWORDS:
                continue
            if keyword in SKIPPED_SECTIONS:
                for _ in statements(lines, path):
                    pass
                continue
            if keyword == "COMPONENTS":
                read_components(design, lines, path, int(words[1]))
            elif keyword == "PINS":
                read_pins(design, lines, path, int(words[1]))
            elif keyword == "NETS":
                read_nets(design, lines, path, int(words[1]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended:
        fail(f"{path}: no END DESIGN, the file is truncated")
    if not design.masters or not design.nets:
        fail(f"{path}: no components or no nets")
    return design


def read_components(design, lines, path, count):
    seen = 0
    for number, text in statements(lines, path):
        if text.startswith("END "):
            break
        match = COMPONENT.match(text)
        if not match:
            fail(f"{path}:{number}: unparsed component: {text[:80]}")
        name = unescape(match.group(1))
        design.masters[name] = match.group(2)
        place = PLACEMENT.search(match.group(3))
        if place:
            design.location[name] = (int(place.group(1)), int(place.group(2)))
        seen += 1
    if seen != count:
        fail(f"{path}: {seen} components read, the header gives {count}")


def read_pins(design, lines, path, count):
    seen = 0
    for number, text in statements(lines, path):
        if text.startswith("END "):
            break
        match = re.match(r"^-\s+(\S+)\s", text)
        if not match:
            fail(f"{path}:{number}: unparsed pin: {text[:80]}")
        name = unescape(match.group(1))
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        design.pin_direction[name] = direction.group(1) if direction else "INPUT"
        place = PLACEMENT.search(text)
        if place:
            design.pin_location[name] = (int(place.group(1)), int(place.group(2)))
        seen += 1
    if seen != count:
        fail(f"{path}: {seen} pins read, the header gives {count}")


def read_nets(design, lines, path, count):
    seen = 0
    for number, text in statements(lines, path):
        if text.startswith("END "):
            break
        if not text.startswith("- "):
            fail(f"{path}:{number}: unparsed net: {text[:80]}")
        head, _, rest = text[2:].partition(" + ")
        head = head.rstrip(" ;")
        name, _, connections = head.partition(" ")
        if CONNECTION.sub("", connections).strip():
            fail(f"{path}:{number}: unparsed connection in net {name}: {connections[:80]}")
        name = unescape(name)
        pins = []
        for inst, pin in CONNECTION.findall(connections):
            inst = unescape(inst)
            pin = unescape(pin)
            if inst != "PIN" and inst not in design.masters:
                fail(f"{path}:{number}: net {name} names no component {inst}")
            pins.append((inst, pin))
            if inst != "PIN":
                design.inst_nets[inst][pin] = name
        use = re.search(r"\+\s+USE\s+(\w+)", " + " + rest)
        design.net_use[name] = use.group(1) if use else "SIGNAL"
        design.nets[name] = pins
        seen += 1
    if seen != count:
        fail(f"{path}: {seen} nets read, the header gives {count}")


class Analysis:
    def __init__(self, design, synthesized, outputs):
        self.design = design
        self.synthesized = synthesized
        self.outputs = outputs
        self.cells = {name: master for name, master in design.masters.items()
                      if not PHYSICAL.match(master) and not self.is_macro(master)}
        self.added = {name for name in self.cells if name not in synthesized}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if self.is_driver(inst, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    @staticmethod
    def is_macro(master):
        return not master.endswith(("_R", "_L", "_SL")) or "ASAP7" not in master

    def is_driver(self, inst, pin):
        if inst == "PIN":
            return self.design.pin_direction.get(pin, "INPUT") == "INPUT"
        master = self.design.masters[inst]
        if master not in self.outputs:
            fail(f"{self.design.path}: no LEF view gives the pins of {master}")
        return pin in self.outputs[master]

    def added_repeater(self, inst):
        return inst != "PIN" and inst in self.added and REPEATER.match(self.design.masters[inst])

    def output_net(self, inst):
        master = self.design.masters[inst]
        for pin, net in self.design.inst_nets[inst].items():
            if pin in self.outputs[master]:
                return net
        return None

    def input_net(self, inst):
        master = self.design.masters[inst]
        for pin, net in self.design.inst_nets[inst].items():
            if pin not in self.outputs[master]:
                return net
        return None

    def root(self, inst):
        seen = set()
        while self.added_repeater(inst) and inst not in seen:
            seen.add(inst)
            net = self.input_net(inst)
            if net is None or net not in self.drivers:
                return ("(undriven)", "")
            inst, pin = self.drivers[net]
            if not self.added_repeater(inst):
                return inst, pin
        return inst, ""

    def leaves(self, net):
        found = []
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in self.loads[net]:
                if self.added_repeater(inst):
                    following = self.output_net(inst)
                    if following:
                        stack.append(following)
                else:
                    found.append((inst, pin))
        return found

    def position(self, inst, pin):
        if inst == "PIN":
            return self.design.pin_location.get(pin)
        return self.design.location.get(inst)

    # unit of every cell, anonymous logic taking the unit of the nearest named cell
    def label_units(self):
        units = {}
        queue = collections.deque()
        for name in self.cells:
            if name in self.added or ANONYMOUS.match(name):
                continue
            units[name] = unit_of(name)
            queue.append(name)
        while queue:
            name = queue.popleft()
            for pin, net in self.design.inst_nets[name].items():
                if pin in ("SE", "SI") or self.design.net_use.get(net) in ("CLOCK", "POWER", "GROUND"):
                    continue
                pins = self.design.nets.get(net, [])
                if len(pins) > LABEL_NET_LIMIT:
                    continue
                for other, other_pin in pins:
                    if other == "PIN" or other in units or other_pin in ("SE", "SI"):
                        continue
                    units[other] = units[name]
                    queue.append(other)
        self.units = units

    def unit(self, inst, pin):
        if inst == "PIN":
            return "(ports)"
        return self.units.get(inst, "(unlabelled)")

    def net_kind(self, inst, pin, net, leaves, length):
        if self.design.net_use.get(net) == "CLOCK" or pin == "GCLK" or (inst == "PIN" and pin in ("clk", "clock")):
            return "clock"
        load_pins = collections.Counter(load_pin for _, load_pin in leaves)
        if leaves and load_pins["SE"] * 2 >= len(leaves):
            return "scan enable"
        if leaves and load_pins["ENA"] * 2 >= len(leaves):
            return "clock enable"
        if inst == "PIN" or any(load == "PIN" for load, _ in leaves):
            return "port"
        if len(leaves) >= BROADCAST_FANOUT:
            return "broadcast"
        if ARITHMETIC.match(self.design.masters[inst]):
            return "arithmetic"
        if self.unit(inst, pin) == "u_prefix_unit":
            return "prefix unit"
        if length >= LONG_WIRE_UM:
            return "long wire"
        return "logic"

    def trees(self):
        repeaters = collections.defaultdict(list)
        for name in self.added:
            if REPEATER.match(self.cells[name]):
                repeaters[self.root(name)].append(name)
        dbu = 1000.0
        result = []
        for (inst, pin), members in repeaters.items():
            if inst == "(undriven)":
                result.append(dict(root=inst, pin="", members=members, fanout=0, length=0.0,
                                   unit="(undriven)", kind="logic", net=""))
                continue
            if not pin:
                pin = next(iter(self.outputs[self.design.masters[inst]] & set(self.design.inst_nets[inst])), "")
            net = self.design.inst_nets[inst].get(pin) if inst != "PIN" else pin_net(self.design, pin)
            leaves = self.leaves(net) if net else []
            points = [p for p in [self.position(inst, pin)] + [self.position(*leaf) for leaf in leaves] if p]
            length = 0.0
            if points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                length = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
            result.append(dict(root=inst, pin=pin, members=members, fanout=len(leaves), length=length,
                               unit=self.unit(inst, pin), kind=self.net_kind(inst, pin, net, leaves, length),
                               net=net or ""))
        return result


def pin_net(design, port):
    for net, pins in design.nets.items():
        if ("PIN", port) in pins:
            return net
    return None


def unit_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def origin(name, master):
    if master.startswith("TIE"):
        return "tie"
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "other"


def kind_of(master):
    family = master.split("_")[0]
    match = re.match(r"^(BUF|INV|HB)", family)
    return (match.group(1) if match else "other"), family


# tables
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(line)
    for row in rows:
        print("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) or re.fullmatch(r"[\d.]+", str(cell)) else str(cell).ljust(width)
                        for cell, width in zip(row, widths)).rstrip())
    print(line)
    print()


def report_stage(stage, analysis, synthesized_count, dump):
    cells = analysis.cells
    added = analysis.added
    kept = len(cells) - len(added)
    print(f"stage {stage}: {len(cells)} standard cells, {kept} of synthesis ({synthesized_count - kept} "
          f"synthesized cells gone), {len(added)} added")
    print()

    by_origin = collections.Counter()
    by_family = collections.Counter()
    for name in added:
        master = cells[name]
        label = origin(name, master)
        by_origin[(label, kind_of(master)[0])] += 1
        by_family[(kind_of(master)[1], label)] += 1
    rows = []
    for label in ORIGIN_NAMES:
        counts = [by_origin[(label, kind)] for kind in ("BUF", "INV", "HB", "other")]
        if sum(counts):
            rows.append([label] + counts + [sum(counts)])
    rows.append(["total"] + [sum(by_origin[(label, kind)] for label in ORIGIN_NAMES)
                             for kind in ("BUF", "INV", "HB", "other")] + [len(added)])
    table(f"{stage}: added cells by origin and kind", ["origin", "BUF", "INV", "HB", "other", "total"], rows)

    families = collections.defaultdict(collections.Counter)
    for (family, label), count in by_family.items():
        families[family][label] += count
    rows = []
    for family in sorted(families, key=lambda item: -sum(families[item].values())):
        counts = families[family]
        if kind_of(family)[0] == "other" and sum(counts.values()) < 20:
            continue
        rows.append([family] + [counts[label] for label in ORIGIN_NAMES] + [sum(counts.values())])
    table(f"{stage}: added cells by master and origin (other masters under 20 left out)",
          ["master"] + ORIGIN_NAMES + ["total"], rows)

    analysis.label_units()
    trees = analysis.trees()
    for title, key, order in (("unit of the driver", "unit", None), ("net", "kind", NET_KINDS)):
        groups = collections.defaultdict(list)
        for tree in trees:
            groups[tree[key]].append(tree)
        names = order or sorted(groups, key=lambda item: -sum(len(t["members"]) for t in groups[item]))
        rows = []
        for name in names:
            members = groups.get(name, [])
            if not members:
                continue
            per_origin = collections.Counter(origin(cell, cells[cell]) for tree in members for cell in tree["members"])
            rows.append([name, len(members)]
                        + [per_origin[label] for label in ("rebuffer", "load_slew", "hold", "clock tree")]
                        + [sum(per_origin.values()) - sum(per_origin[label] for label in
                                                          ("rebuffer", "load_slew", "hold", "clock tree")),
                           sum(per_origin.values()),
                           f"{statistics.median(t['fanout'] for t in members):.1f}",
                           max(t["fanout"] for t in members),
                           f"{statistics.median(t['length'] for t in members):.1f}"])
        table(f"{stage}: added buffers and inverters by {title}",
              [title, "trees", "rebuffer", "load_slew", "hold", "clock tree", "other", "total",
               "fanout med", "fanout max", "length med um"], rows)

    largest = sorted(trees, key=lambda tree: -len(tree["members"]))[:8]
    table(f"{stage}: largest buffer trees",
          ["driver", "pin", "unit", "net", "repeaters", "fanout", "length um"],
          [[tree["root"], tree["pin"], tree["unit"], tree["kind"], len(tree["members"]), tree["fanout"],
            round(tree["length"], 1)] for tree in largest])

    if dump:
        with open(f"{dump}.{stage}.trees", "w") as handle:
            for tree in trees:
                handle.write(f"{tree['root']}\t{tree['pin']}\t{tree['unit']}\t{tree['kind']}\t"
                             f"{len(tree['members'])}\t{tree['fanout']}\t{tree['length']:.1f}\t"
                             f"{' '.join(sorted(tree['members']))}\n")


def stage_files(args):
    if args.def_files:
        return [(os.path.splitext(os.path.basename(path))[0], path) for path in args.def_files]
    found = []
    for stage in STAGES:
        path = os.path.join(args.build, f"{stage}.def")
        if not os.path.isfile(path):
            if stage in OPTIONAL_STAGES:
                continue
            fail(f"{path}: no such DEF file")
        found.append((stage, path))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of one level, with 1_synth.v and the stage DEFs")
    parser.add_argument("--def", dest="def_files", action="append", default=[],
                        help="DEF to read instead of the stage DEFs (repeatable)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with pin directions (repeatable; the platform's cell LEFs by default)")
    parser.add_argument("--dump", help="write each stage's buffer trees to DUMP.STAGE.trees")
    args = parser.parse_args()

    try:
        lefs = list(args.lef)
        if not any("asap7sc7p5t" in os.path.basename(path) for path in lefs):
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                fail("FLOW_HOME is not set and no cell LEF is given")
            lefs += sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
        outputs, _ = read_lef_pins(lefs)
        synthesized = read_synth_instances(os.path.join(args.build, "1_synth.v"))
        stages = stage_files(args)
        synthesized_count = sum(1 for master in synthesized.values()
                                if not PHYSICAL.match(master) and not Analysis.is_macro(master))
        print(f"{os.path.basename(os.path.normpath(args.build))}: {synthesized_count} synthesized standard cells")
        print()
        for stage, path in stages:
            design = read_def(path)
            report_stage(stage, Analysis(design, synthesized, outputs), synthesized_count, args.dump)
    except InputError as error:
        print(f"cell_growth: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
