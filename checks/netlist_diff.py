#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]",
                   re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
UNCONNECTED = "-"


class ParseError(Exception):
    pass


class Netlist:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}
        self.nets = set()
        self.ranges = {}
        self.declared = {}
        self.instances = {}


def tokenize(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if match is None:
            raise ParseError(f"{path}:{line}: cannot read {text[at:at + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("//") or token.startswith("/*")):
            tokens.append((token, line))
        line += token.count("\n")
        at = match.end()
    return tokens


def split_statements(path, tokens):
    statement = []
    for token, line in tokens:
        if token == "endmodule":
            if statement:
                raise ParseError(f"{path}:{line}: statement without ';' before endmodule")
            yield [(token, line)]
            continue
        statement.append((token, line))
        if token == ";":
            yield statement
            statement = []
    if statement:
        raise ParseError(f"{path}:{statement[0][1]}: statement without ';' at the end of the file")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, path, statement):
        self.path = path
        self.tokens = statement
        self.at = 0

    def fail(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1]
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.fail(f"expected {expected or 'a token'}, found {token!r}")
        self.at += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)) or token in KEYWORDS:
            self.fail(f"expected a name, found {token!r}")
        return name_of(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found {token!r}")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def end(self):
        if self.peek() != ";" or self.at != len(self.tokens) - 1:
            self.fail(f"unexpected {self.peek()!r}")


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    count = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * count
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]


def expression(reader, netlist):
    """Net bits of a connection, most significant first, and whether it is a vector."""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits, _ = expression(reader, netlist)
        while reader.peek() == ",":
            reader.take(",")
            bits += expression(reader, netlist)[0]
        reader.take("}")
        return bits, True
    if token is not None and "'" in token:
        reader.take()
        bits = constant_bits(token)
        return bits, len(bits) > 1
    name = reader.identifier()
    vector = True
    if reader.peek() == "[":
        msb, lsb = reader.range()
        if name not in netlist.ranges:
            reader.fail(f"bit select of {name}, which is not a declared bus")
        declared = span(*netlist.ranges[name])
        if msb not in declared or lsb not in declared:
            reader.fail(f"select [{msb}:{lsb}] outside the range of {name}")
        bits = [f"{name}[{index}]" for index in span(msb, lsb)]
        vector = msb != lsb or reader.tokens[reader.at - 3][0] == ":"
    elif name in netlist.ranges:
        bits = [f"{name}[{index}]" for index in span(*netlist.ranges[name])]
    else:
        bits = [name]
        vector = False
    for bit in bits:
        if bit not in netlist.nets:
            reader.fail(f"net {bit} is not declared")
    return bits, vector


def declare(reader, netlist, keyword):
    bounds = reader.range() if reader.peek() == "[" else None
    while True:
        name = reader.identifier()
        previous = netlist.declared.get(name)
        if previous is not None:
            # a port may be declared once more as a wire of the same range
            if not (keyword == "wire" and previous[0] != "wire" and previous[1] == bounds):
                reader.fail(f"{name} is declared twice")
        else:
            netlist.declared[name] = (keyword, bounds)
            if bounds is None:
                bits = [name]
            else:
                netlist.ranges[name] = bounds
                bits = [f"{name}[{index}]" for index in span(*bounds)]
            for bit in bits:
                # An escaped name such as \a[3] reads the same as bit 3 of a bus a.
                if bit in netlist.nets:
                    reader.fail(f"net {bit} is declared twice")
                netlist.nets.add(bit)
                if keyword != "wire":
                    netlist.ports[bit] = keyword
        if reader.peek() != ",":
            break
        reader.take(",")
    reader.end()


def instance(reader, netlist):
    master = reader.identifier()
    if reader.peek() == "#":
        reader.fail(f"instance of {master} has parameters")
    name = reader.identifier()
    if name in netlist.instances:
        reader.fail(f"instance {name} appears twice")
    if name == "assign":
        reader.fail("an instance named assign collides with the edit list's name for assign statements")
    pins = {}
    reader.take("(")
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        bits, vector = ([], False) if reader.peek() == ")" else expression(reader, netlist)
        reader.take(")")
        names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)] if vector else [pin] * len(bits)
        for bit_name, net in zip(names, bits):
            if bit_name in pins:
                reader.fail(f"pin {bit_name} of {name} is connected twice")
            pins[bit_name] = net
        if reader.peek() == ",":
            reader.take(",")
            if reader.peek() == ")":
                reader.fail("empty connection after ','")
    reader.take(")")
    reader.end()
    netlist.instances[name] = (master, pins)


def assign(reader, netlist):
    reader.take("assign")
    left, _ = expression(reader, netlist)
    reader.take("=")
    right, _ = expression(reader, netlist)
    reader.end()
    if len(left) != len(right):
        reader.fail(f"assign of {len(right)} bits to {len(left)}")
    master, pins = netlist.instances.setdefault("assign", ("assign", {}))
    for target, source in zip(left, right):
        if target in pins:
            reader.fail(f"{target} is assigned twice")
        pins[target] = source


def read_netlist(path, top):
    modules = {}
    current = None
    for statement in split_statements(path, tokenize(path)):
        reader = Reader(path, statement)
        keyword = reader.peek()
        if keyword == "endmodule":
            if current is None:
                reader.fail("endmodule without module")
            declared = {port.split("[")[0] for port in current.ports} | set(current.ranges) & set(current.ports)
            for port in current.header:
                if port not in declared:
                    reader.fail(f"port {port} of {current.name} has no direction")
            current = None
        elif keyword == "module":
            if current is not None:
                reader.fail("module inside a module")
            reader.take("module")
            current = Netlist(reader.identifier())
            if current.name in modules:
                reader.fail(f"module {current.name} appears twice")
            modules[current.name] = current
            reader.take("(")
            while reader.peek() != ")":
                current.header.append(reader.identifier())
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.end()
        elif current is None:
            reader.fail(f"{keyword!r} outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            reader.take()
            declare(reader, current, keyword)
        elif keyword == "assign":
            assign(reader, current)
        else:
            instance(reader, current)
    if current is not None:
        raise ParseError(f"{path}: module {current.name} has no endmodule")
    if top is None:
        used = {master for module in modules.values() for master, _ in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"{path}: cannot tell the top module among {', '.join(sorted(tops)) or 'no modules'}")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return modules[top]


def read_edits(path):
    edits = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4:
                raise ParseError(f"{path}:{number}: expected 'instance pin old_net new_net', found {text!r}")
            name, pin, old, new = (field[1:] if field.startswith("\\") else field for field in fields)
            if (name, pin) in edits:
                raise ParseError(f"{path}:{number}: pin {name} {pin} is listed twice")
            if old == new:
                raise ParseError(f"{path}:{number}: pin {name} {pin} keeps net {old}")
            edits[(name, pin)] = (old, new)
    return edits


def compare(base, eco, edits):
    failed = False
    lines = []

    for name in sorted(set(base.ports) | set(eco.ports)):
        if base.ports.get(name) != eco.ports.get(name):
            failed = True
            lines.append(f"netlist port {name}: {base.ports.get(name, 'none')} -> {eco.ports.get(name, 'none')}: FAIL")

    changed = {}
    for name in sorted(set(base.instances) | set(eco.instances)):
        if name not in eco.instances:
            failed = True
            lines.append(f"netlist instance removed: {name} {base.instances[name][0]}: FAIL")
            continue
        if name not in base.instances:
            failed = True
            lines.append(f"netlist instance added: {name} {eco.instances[name][0]}: FAIL")
            continue
        (old_master, old_pins), (new_master, new_pins) = base.instances[name], eco.instances[name]
        if old_master != new_master:
            failed = True
            lines.append(f"netlist master changed: {name} {old_master} -> {new_master}: FAIL")
        for pin in sorted(set(old_pins) | set(new_pins)):
            old = old_pins.get(pin, UNCONNECTED)
            new = new_pins.get(pin, UNCONNECTED)
            if old != new:
                changed[(name, pin)] = (old, new)

    for key in sorted(set(changed) | set(edits)):
        name, pin = key
        if key not in edits:
            failed = True
            old, new = changed[key]
            lines.append(f"netlist pin {name} {pin} {old} {new}: not in the edit list: FAIL")
        elif key not in changed:
            failed = True
            old, new = edits[key]
            lines.append(f"netlist pin {name} {pin} {old} {new}: listed, but the netlists show no change: FAIL")
        elif changed[key] != edits[key]:
            failed = True
            lines.append(f"netlist pin {name} {pin} {' '.join(changed[key])}: listed as {' '.join(edits[key])}: FAIL")
        else:
            lines.append(f"netlist pin {name} {pin} {' '.join(changed[key])}: listed")

    old_nets = {old for old, _ in changed.values()}
    new_nets = {new for _, new in changed.values()}
    removed = sorted(base.nets - eco.nets)
    added = sorted(eco.nets - base.nets)
    for net in removed:
        explained = net in old_nets
        failed |= not explained
        lines.append(f"netlist net removed: {net}: {'left by a changed pin' if explained else 'no changed pin left it: FAIL'}")
    for net in added:
        explained = net in new_nets
        failed |= not explained
        lines.append(f"netlist net added: {net}: {'taken by a changed pin' if explained else 'no changed pin takes it: FAIL'}")

    cells = [len(set(netlist.instances) - {"assign"}) for netlist in (base, eco)]
    summary = (f"netlist {eco.name}: {cells[0]} instances in the base and {cells[1]} in the ECO "
               f"netlist, {len(changed)} pins changed, {len(edits)} edits listed, {len(added)} nets added, "
               f"{len(removed)} removed")
    return failed, lines + [summary]


def main():
    parser = argparse.ArgumentParser(description="Connection difference of two structural netlists against an edit list.")
    parser.add_argument("--base", required=True, help="netlist of the earlier release")
    parser.add_argument("--eco", required=True, help="netlist after the ECO")
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    options = parser.parse_args()

    try:
        base = read_netlist(options.base, options.top)
        eco = read_netlist(options.eco, options.top)
        edits = read_edits(options.edits)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"netlist: cannot read the inputs: {error}")
        print("FAIL netlist-diff")
        return 1
    if base.name != eco.name:
        print(f"netlist: the top modules differ ({base.name}, {eco.name})")
        print("FAIL netlist-diff")
        return 1

    failed, lines = compare(base, eco, edits)
    print("\n".join(lines))
    print(f"{'FAIL' if failed else 'PASS'} netlist-diff {eco.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
