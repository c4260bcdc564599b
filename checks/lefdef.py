import gzip
import re


class ParseError(Exception):
    pass


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.clock_pins = set()


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}


def read_lef(paths):
    library = Library()
    for path in paths:
        with _open(path) as stream:
            lines = [line.split("#")[0].split() for line in stream]
        macro = site = pin = None
        skipping = False
        for words in lines:
            if not words:
                continue
            key = words[0]
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "PROPERTYDEFINITIONS":
                skipping = True
            elif macro is None and site is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                elif key == "SITE":
                    site = words[1]
            elif site is not None:
                if key == "SIZE":
                    library.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
            elif pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin] = words[1].upper()
                elif key == "USE" and words[1] == "CLOCK":
                    macro.clock_pins.add(pin)
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = "INOUT"
            elif key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "END" and words[1:2] == [macro.name]:
                library.macros[macro.name] = macro
                macro = None
    if not library.macros:
        raise ParseError(f"no MACRO in {', '.join(map(str, paths))}")
    return library


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = ""
        self.wire = {}


class Design:
    def __init__(self):
        self.name = ""
        self.units = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}

    def core(self):
        if not self.rows:
            raise ParseError("the DEF has no ROW")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def _section(text, name):
    """The statements of one DEF section, each a list of words."""
    found = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not found:
        return []
    stop = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, found.end())
    if not stop:
        raise ParseError(f"section {name} does not end")
    return [statement.split() for statement in text[found.end():stop.start()].split(";")]


def _routing(net, words, start):
    """Wire length per layer, in database units, from the words of one net after ROUTED and friends."""
    index = start
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            layer = words[index]
            last = None
        elif word in ("TAPER", "VIRTUAL"):
            last = None if word == "VIRTUAL" else last
            if word == "VIRTUAL":
                index += 4
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif word == "RECT":
            index += 5
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                net.wire[layer] = net.wire.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close
        elif word == "+":
            return index
        index += 1
    return index


def read_def(path, library, wires=True):
    design = Design()
    with _open(path) as stream:
        text = stream.read()
    head = text[:text.find("COMPONENTS")] if "COMPONENTS" in text else text
    found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", head, re.M)
    design.name = found.group(1) if found else ""
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    if not found:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(found.group(1))
    found = re.search(r"^\s*DIEAREA\s+([^;]*);", head, re.M)
    if found:
        numbers = [int(word) for word in re.findall(r"-?\d+", found.group(1))]
        xs, ys = numbers[0::2], numbers[1::2]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    for found in re.finditer(r"^\s*ROW\s+([^;]*);", head, re.M):
        words = found.group(1).split()
        x, y = int(words[2]), int(words[3])
        count_x, count_y = (int(words[6]), int(words[8])) if "DO" in words else (1, 1)
        step_x, step_y = (int(words[10]), int(words[11])) if "STEP" in words else (0, 0)
        design.rows.append(_row_box(design, library, x, y, words[1], count_x, count_y, step_x, step_y))

    for words in _section(text, "COMPONENTS"):
        if words and words[0] == "-":
            placed = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design.components[words[1]] = (words[2], placed)

    for words in _section(text, "PINS"):
        if words and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            design.ports[words[1]] = (words[words.index("NET") + 1] if "NET" in words else words[1], direction)

    for words in _section(text, "NETS"):
        if not words or words[0] != "-":
            continue
        net = Net(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net.pins.append(tuple(words[index + 1:close]))
            index = close + 1
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "USE":
                    net.use = words[index + 2]
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and wires:
                    index = _routing(net, words, index + 1)
                    continue
            index += 1
        design.nets[net.name] = net
    return design


def _row_box(design, library, x, y, site, count_x, count_y, step_x, step_y):
    if site not in library.sites:
        raise ParseError(f"row site {site} is in no LEF")
    width, height = (round(size * design.units) for size in library.sites[site])
    span_x = (count_x - 1) * step_x + width
    span_y = (count_y - 1) * step_y + height
    return (x, y, x + span_x, y + span_y)


def rename(name):
    """A DEF name as it reads in Verilog and Tcl, without the escapes."""
    return name.replace("\\", "")
