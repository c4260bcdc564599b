import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.primitive = None


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)


def _split_statements(text):
    """Tokens of each statement between module and endmodule; escaped names keep their backslash."""
    module = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if module is not None:
                yield module, None
            module = None
            statement = []
        elif token == "module" and not statement:
            statement = [token]
        elif token == ";":
            if statement[:1] == ["module"]:
                module = statement
                yield module, []
            elif module is not None:
                yield module, statement
            statement = []
        else:
            statement.append(token)


def _range(tokens, at):
    """A [msb:lsb] range at tokens[at], as (msb, lsb, next index); (None, None, at) if there is none."""
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        inside = tokens[at + 1:close]
        if ":" in inside:
            colon = inside.index(":")
            return int("".join(inside[:colon])), int("".join(inside[colon + 1:])), close + 1
        value = int("".join(inside))
        return value, value, close + 1
    return None, None, at


def read_verilog(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        with open(path, errors="replace") as stream:
            text = _strip_comments(stream.read())
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        current = None
        for header, statement in _split_statements(text):
            if statement is None:
                current = None
                continue
            if not statement and header[:1] == ["module"]:
                current = Module(header[1])
                tokens = header[2:]
                if tokens[:1] == ["#"]:
                    raise ParseError(f"{path}: module {current.name} has parameters")
                current.ports = [token for token in tokens if token not in "(),"]
                modules[current.name] = current
                continue
            _statement(current, statement)
    return modules


def _statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        at = 1
        while at < len(tokens) and tokens[at] in ("wire", "reg", "logic", "signed"):
            at += 1
        msb, lsb, at = _range(tokens, at)
        for name in tokens[at:]:
            if name == ",":
                continue
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if msb is not None:
                module.ranges[name] = (msb, lsb)
        return
    if keyword == "assign":
        equal = tokens.index("=")
        module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
        return
    if keyword in ("if", "ifnone") or keyword.startswith("$"):
        return
    if keyword in ("specify", "endspecify", "parameter", "localparam", "initial", "always", "specparam", "time",
                   "integer", "real", "defparam", "function", "task", "timeunit", "timeprecision", "primitive", "table"):
        return
    if keyword in ("buf", "not") and "(" in tokens:
        names = [token for token in tokens[tokens.index("("):] if token not in "(),"]
        if module.primitive is None and len(names) == 2:
            module.primitive = (keyword, names[0], names[1])
        else:
            module.primitive = ("other",)
        return
    if len(tokens) > 1 and tokens[1] == "(":
        module.primitive = ("other",)
        return
    if keyword in ("and", "or", "nand", "nor", "xor", "xnor", "bufif0", "bufif1", "notif0", "notif1"):
        module.primitive = ("other",)
        return
    if len(tokens) >= 3 and re.match(r"[A-Za-z_\\]", keyword):
        at = 1
        if tokens[at] == "#":
            raise ParseError(f"instance of {keyword} in {module.name} has parameters")
        name = tokens[at]
        if tokens[at + 1] != "(":
            return
        pins = {}
        body = tokens[at + 2:]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(body):
                    if body[end] in "({":
                        depth += 1
                    elif body[end] in ")}":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = body[start:end]
                index = end + 1
            else:
                index += 1
        module.instances.append((keyword, name, pins))


def width(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return abs(msb - lsb) + 1
    return 1


def bits_of(module, name):
    """Bits of a declared name, most significant first."""
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


def expression_bits(module, tokens):
    """Bits of a connection, most significant first; a constant bit is ('1'b0', None) and friends."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            part.append(token)
        return bits + expression_bits(module, part)
    name = tokens[0]
    if "'" in name or name.isdigit():
        count, _, value = name.partition("'")
        count = int(count) if count else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower() if value[0] not in "sS" else value[1].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return [("1'bx", None)] * count
        number = int(digits, base) if digits else 0
        return [(f"1'b{(number >> bit) & 1}", None) for bit in range(count - 1, -1, -1)]
    msb, lsb, _ = _range(tokens, 1)
    if msb is None:
        return bits_of(module, name)
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]
