#!/usr/bin/env python3
# Scan flop data input in shift

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from pathlib import Path

KEY = "scan_flop_function"

parser = argparse.ArgumentParser()
parser.add_argument("--cells", default="SDFH*")
parser.add_argument("--netlist", action="append", default=[], type=Path)
parser.add_argument("libraries", nargs="+", type=Path)
options = parser.parse_args()


def fail(message):
    print(f"own: FAIL {KEY}  {message}")
    sys.exit(1)


# Split a Liberty file into tokens
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


# Hold the tokens read so far, so that a cell is read without the rest of the file
class Tokens:
    def __init__(self, text):
        self.source = tokens_of(text)
        self.read = []

    def __getitem__(self, index):
        while len(self.read) <= index:
            self.read.append(next(self.source))
        return self.read[index]


# Read the groups and attributes of a Liberty file
# A group is (name, arguments, attributes, subgroups); attribute values keep
# their quotes stripped.
def parse_group(tokens, index):
    name = tokens[index]
    if tokens[index + 1] != "(":
        raise ValueError(f"group {name} has no argument list")
    index += 2
    arguments = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            arguments.append(tokens[index].strip('"'))
        index += 1
    index += 1
    if tokens[index] != "{":
        raise ValueError(f"group {name} ({', '.join(arguments)}) has no body")
    index += 1
    attributes = []
    groups = []
    while tokens[index] != "}":
        word = tokens[index]
        if tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index].strip('"'))
                index += 1
            attributes.append((word, " ".join(value)))
            index += 1
            continue
        if tokens[index + 1] != "(":
            raise ValueError(f"unexpected {word!r} in group {name}")
        depth = 0
        end = index + 1
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if tokens[end + 1] == "{":
            group, index = parse_group(tokens, index)
            groups.append(group)
        else:
            # Complex attribute, such as index_1 ("..."), ends with ';'
            index = end + 1
            if tokens[index] == ";":
                index += 1
    return (name, arguments, attributes, groups), index + 1


# Read a Boolean function of Liberty
# Operators from strongest: ' and ! (not), ^ (xor), * & or a space (and),
# + | (or). Constants 0 and 1.
def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take(expected=None):
        nonlocal position
        item = peek()
        if item is None or (expected and item != expected):
            raise ValueError(f"expected {expected or 'an operand'} in {text!r}")
        position += 1
        return item

    def operand():
        item = peek()
        if item == "!":
            take()
            inner = operand()
            node = ("not", inner)
        elif item == "(":
            take()
            node = disjunction()
            take(")")
        elif item in ("0", "1"):
            take()
            node = ("const", item == "1")
        elif item and re.match(r"[A-Za-z_]", item):
            node = ("var", take())
        else:
            raise ValueError(f"unexpected {item!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def conjunction():
        node = exclusive()
        while True:
            item = peek()
            if item in ("*", "&"):
                take()
            elif not (item == "!" or item == "(" or item in ("0", "1") or (item and re.match(r"[A-Za-z_]", item))):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"unexpected {peek()!r} in {text!r}")
    return tree


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# Decide whether a function depends on a variable under fixed values
# Every assignment of the other variables is tried, so the answer is exact.
def depends(tree, names, variable, fixed):
    free = [name for name in names if name != variable and name not in fixed]
    for bits in itertools.product([False, True], repeat=len(free)):
        values = dict(zip(free, bits), **fixed)
        if evaluate(tree, {**values, variable: False}) != evaluate(tree, {**values, variable: True}):
            return True, values
    return False, None


def attribute(group, name):
    found = [value for key, value in group[2] if key == name]
    return found[0] if found else None


# Prove one cell
# With SE at 1 the next state must not depend on D. With SE at 0 it must
# depend on D, and with SE at 1 on SI, or the function is not the scan mux
# that the constraints assume. The cell must have one edge-triggered state
# element, no latch and no clear or preset.
def prove(cell):
    name = cell[1][0]
    pins = {group[1][0]: attribute(group, "direction") for group in cell[3] if group[0] == "pin"}
    for pin in ("D", "SI", "SE", "CLK"):
        if pins.get(pin) != "input":
            return f"{name} has no input pin {pin}"
    flops = [group for group in cell[3] if group[0] == "ff"]
    if len(flops) != 1 or any(group[0] in ("latch", "ff_bank", "statetable") for group in cell[3]):
        return f"{name} has {len(flops)} ff groups or another state element"
    flop = flops[0]
    for key in ("clear", "preset"):
        if attribute(flop, key) is not None:
            return f"{name} has an asynchronous {key}"
    if attribute(flop, "clocked_on") != "CLK":
        return f"{name} is clocked on {attribute(flop, 'clocked_on')!r}, not CLK"
    text = attribute(flop, "next_state")
    if text is None:
        return f"{name} has no next_state"
    try:
        tree = parse_function(text)
    except ValueError as error:
        return f"{name}: {error}"
    names = sorted(variables(tree) | {"D", "SI", "SE"})
    unknown = [variable for variable in names if variable not in pins]
    if unknown:
        return f"{name}: next_state {text!r} names {', '.join(unknown)}, which are no pins"
    shifted, witness = depends(tree, names, "D", {"SE": True})
    if shifted:
        return f"{name}: next_state {text!r} depends on D with SE at 1, at {witness}"
    if not depends(tree, names, "D", {"SE": False})[0]:
        return f"{name}: next_state {text!r} ignores D with SE at 0"
    if not depends(tree, names, "SI", {"SE": True})[0]:
        return f"{name}: next_state {text!r} ignores SI with SE at 1"
    return None


# List the scan flop types that the netlists use
used = set()
for netlist in options.netlist:
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", netlist.read_text(errors="replace"), re.M):
        if fnmatch.fnmatchcase(match.group(1), options.cells):
            used.add(match.group(1))
    print(f"scan_flop_function: {netlist} uses {', '.join(sorted(used)) or 'no cell of ' + options.cells}")
if options.netlist and not used:
    fail(f"no cell of {options.cells} in the netlists")

# Prove every matching cell of every library
proved = {}
errors = []
for library in options.libraries:
    if not library.is_file():
        fail(f"missing library {library}")
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rt", errors="replace") as file:
        text = file.read()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M):
        if not fnmatch.fnmatchcase(match.group(1), options.cells):
            continue
        try:
            cell, _ = parse_group(Tokens(text[match.start():]), 0)
        except (ValueError, IndexError, StopIteration) as error:
            errors.append(f"{match.group(1)} in {library.name}: unparsed, {error}")
            continue
        problem = prove(cell)
        if problem:
            errors.append(f"{problem} ({library.name})")
        else:
            proved.setdefault(match.group(1), []).append(library.name)
            print(f"scan_flop_function: {match.group(1)} in {library.name}: "
                  f"next state independent of D with SE at 1")

missing = sorted(cell for cell in used if cell not in proved)
if errors:
    fail(f"{len(errors)} cells not proved, first: {errors[0]}")
if not proved:
    fail(f"no cell of {options.cells} in {len(options.libraries)} libraries")
if missing:
    fail(f"no library proves {', '.join(missing)}")
count = sum(len(names) for names in proved.values())
print(f"own: PASS {KEY}  {len(proved)} cells of {options.cells} in {count} library views, "
      f"next state independent of D with SE at 1, {len(used)} of them in the netlists")
