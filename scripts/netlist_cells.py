# Cell instances of a netlist or DEF
import re
from collections import Counter

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL\w*|FILLER\w*|DECAPx\d+)$")
MACRO = re.compile(r"^fakeram\w*$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer",
}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(\.\d+)?)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`\w+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:#=+\-*/&|^~!?<>@])
""", re.S | re.X)


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(f"line {line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        position = match.end()
        if kind not in ("space", "comment", "attribute", "directive"):
            yield kind, value, line
        line += value.count("\n")
    if position != len(text):
        raise ParseError(f"line {line}: unreadable text {text[position:position + 30]!r}")


def identifier(kind, value):
    return value[1:] if kind == "escaped" else value


def read_verilog(path):
    # Module name to its list of (master, instance)
    modules = {}
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: the file ends inside a statement")
        item = stream[index]
        index += 1
        return item

    def skip_to_semicolon():
        while take()[1] != ";":
            pass

    def skip_group():
        depth = 1
        while depth:
            value = take()[1]
            depth += value == "("
            depth -= value == ")"

    while index < len(stream):
        kind, value, line = take()
        if value != "module":
            raise ParseError(f"{path} line {line}: '{value}' outside a module")
        name = identifier(*take()[:2])
        instances = []
        modules[name] = instances
        skip_to_semicolon()
        while True:
            kind, value, line = take()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                skip_to_semicolon()
                continue
            if kind not in ("word", "escaped"):
                raise ParseError(f"{path} line {line}: unexpected '{value}' in module {name}")
            master = identifier(kind, value)
            following = take()
            if following[1] == "#":
                if take()[1] != "(":
                    raise ParseError(f"{path} line {line}: bad parameters of {master}")
                skip_group()
                following = take()
            # One or more instances of the master
            while True:
                if following[0] not in ("word", "escaped"):
                    raise ParseError(f"{path} line {following[2]}: expected an instance name after {master}")
                instance = identifier(following[0], following[1])
                if take()[1] != "(":
                    raise ParseError(f"{path} line {following[2]}: expected '(' after {instance}")
                skip_group()
                instances.append((master, instance))
                separator = take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise ParseError(f"{path} line {following[2]}: expected ';' after {instance}")
                following = take()
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def flatten(modules):
    # Leaf cells of the top module, with the hierarchy expanded
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"expected one top module, found {', '.join(tops) or 'none'}")
    cells = Counter()

    def walk(name, factor, depth):
        if depth > 64:
            raise ParseError(f"the hierarchy below {tops[0]} is too deep or recursive")
        for master, _ in modules[name]:
            if master in modules:
                walk(master, factor, depth + 1)
            else:
                cells[master] += factor

    walk(tops[0], 1, 0)
    return tops[0], cells


def read_def(path):
    text = open(path).read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    cells = Counter()
    found = 0
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unreadable component '{' '.join(words[:4])}'")
        cells[words[2]] += 1
        found += 1
    if found != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} components, {found} are listed")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return design.group(1) if design else "?", cells


def read_cells(path):
    # Counter of masters in a netlist (.v) or DEF (.def)
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith((".v", ".sv")):
        return flatten(read_verilog(path))
    raise ParseError(f"{path}: neither a Verilog netlist (.v) nor a DEF (.def)")


def classify(master):
    # ('kit', base, Vt), ('physical', base, Vt), ('macro', master, '') or ('other', master, '')
    match = KIT_CELL.match(master)
    if match:
        base, vt = match.groups()
        return ("physical" if PHYSICAL.match(base) else "kit", base, vt)
    if MACRO.match(master):
        return ("macro", master, "")
    return ("other", master, "")
