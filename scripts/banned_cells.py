#!/usr/bin/env python3
import argparse
import functools
import glob
import gzip
import itertools
import os
import re
import sys

SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*\\?\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
DRIVE = re.compile(r'x(p?)(\d+)(?:p(\d+))?[a-zA-Z]*$')


class ParseError(Exception):
    pass


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_cells(path):
    """cells of one Liberty file: name -> {'functions': {pin: text}, 'pins': [names], 'sequential': bool}"""
    cells = {}
    stack = []
    cell = None
    pin = None
    in_comment = False
    with open_liberty(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r'/\*.*?\*/', '', line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True
            if "{" not in line and "}" not in line and "function" not in line \
                    and "clock_gating_integrated_cell" not in line:
                continue
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, arguments = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(arguments, {"functions": {}, "pins": [], "sequential": False})
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = arguments
                    cell["pins"].append(pin)
                elif kind in SEQUENTIAL_GROUPS and cell is not None:
                    cell["sequential"] = True
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                name, value = attribute.groups()
                if name == "function" and stack[-1] in ("pin", "bus") and len(stack) == 3:
                    cell["functions"][pin] = value.strip('"')
                elif name == "clock_gating_integrated_cell":
                    cell["sequential"] = True
            elif "function" in line and re.match(r'^\s*function\s*:', line):
                raise ParseError(f"{path}:{number}: function attribute not read: {line.strip()}")
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                raise ParseError(f"{path}:{number}: group not read: {line.strip()}")
            for _ in range(closes):
                if not stack:
                    raise ParseError(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open at the end")
    return cells


# Liberty function grammar: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor
TOKEN = re.compile(r'\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))')


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol is not None:
            if symbol not in "!'*&+|^()":
                raise ParseError(f"unknown symbol '{symbol}' in function \"{text}\"")
            tokens.append(("op", symbol))
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_not())
            elif token is not None and (token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))):
                node = ("and", node, parse_not())
            else:
                return node

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = peek()
        if token is None:
            raise ParseError(f"function \"{text}\" ends early")
        take()
        if token == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise ParseError(f"unbalanced parenthesis in function \"{text}\"")
            take()
            return node
        if token[0] == "name":
            return ("var", token[1])
        if token[0] == "const":
            return ("const", token[1])
        raise ParseError(f"unexpected '{token[1]}' in function \"{text}\"")

    if not tokens:
        raise ParseError(f"empty function \"{text}\"")
    tree = parse_or()
    if position != len(tokens):
        raise ParseError(f"trailing text in function \"{text}\"")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def positive_structure(names, truth):
    """read-once AND-OR tree of a positive function given by its true masks, or None"""
    count = len(names)
    full = (1 << count) - 1
    subsets = range(1 << count)

    def split(members, test):
        # minimal masks inside members for which test holds, then variables joined by sharing one
        minimal = []
        for mask in sorted((m for m in subsets if m & ~members == 0 and test(m)), key=lambda m: bin(m).count("1")):
            if not any(prior & mask == prior for prior in minimal):
                minimal.append(mask)
        groups = []
        for mask in minimal:
            joined = [group for group in groups if group & mask]
            merged = mask
            for group in joined:
                merged |= group
                groups.remove(group)
            groups.append(merged)
        return groups

    def build(members, value):
        bits = [index for index in range(count) if members >> index & 1]
        if len(bits) == 1:
            return ("var", names[bits[0]])
        ones = split(members, value)
        if len(ones) > 1:
            return ("or",) + tuple(build(group, lambda mask, group=group: value(mask & group)) for group in ones)
        zeros = split(members, lambda mask: not value(members & ~mask))
        if len(zeros) > 1:
            return ("and",) + tuple(build(group, lambda mask, group=group: value((mask & group) | (members & ~group)))
                                    for group in zeros)
        return None

    tree = build(full, lambda mask: truth[mask])
    if tree is None:
        return None
    for mask in subsets:
        if evaluate_structure(tree, names, mask) != truth[mask]:
            return None
    return tree


def evaluate_structure(tree, names, mask):
    if tree[0] == "var":
        return mask >> names.index(tree[1]) & 1
    results = [evaluate_structure(child, names, mask) for child in tree[1:]]
    return int(all(results)) if tree[0] == "and" else int(any(results))


def series_depths(tree):
    """longest series chain of the pull-down network (conducts when the structure is true) and the pull-up"""
    if tree[0] == "var":
        return 1, 1
    depths = [series_depths(child) for child in tree[1:]]
    if tree[0] == "and":
        return sum(d[0] for d in depths), max(d[1] for d in depths)
    return max(d[0] for d in depths), sum(d[1] for d in depths)


def operators(tree):
    if tree[0] == "var":
        return set()
    return {tree[0]}.union(*(operators(child) for child in tree[1:]))


@functools.lru_cache(maxsize=None)
def complex_gate(text):
    """(pull-down depth, pull-up depth, structure) for an inverting read-once AND-OR gate, else None"""
    tree = parse_function(text)
    names = variables(tree)
    if not names or len(names) > 12:
        return None
    truth = []
    for mask in range(1 << len(names)):
        values = {name: mask >> index & 1 for index, name in enumerate(names)}
        truth.append(1 - evaluate(tree, values))
    structure = positive_structure(names, truth)
    if structure is None or operators(structure) != {"and", "or"}:
        return None
    down, up = series_depths(structure)
    return down, up, structure


def drive_strength(name):
    stem = name.split("_ASAP7")[0]
    match = DRIVE.search(stem)
    if not match:
        return None
    fraction, whole, decimals = match.groups()
    if fraction:
        return float("0." + whole)
    return float(whole + ("." + decimals if decimals else ""))


def structure_text(tree):
    if tree[0] == "var":
        return tree[1]
    joiner = " & " if tree[0] == "and" else " | "
    return "(" + joiner.join(structure_text(child) for child in tree[1:]) + ")"


def classify(cells):
    """rule and detail for each banned cell, from the whole kit's cells"""
    banned = {}

    # smallest drives: per function class, every drive up to the smallest whole drive of that class
    classes = {}
    for name, cell in cells.items():
        if cell["sequential"] or len(cell["functions"]) != 1:
            continue
        text = next(iter(cell["functions"].values()))
        tree = parse_function(text)
        if tree[0] == "var":
            kind = "buffer"
        elif tree[0] == "not" and tree[1][0] == "var":
            kind = "inverter"
        else:
            continue
        drive = drive_strength(name)
        if drive is None:
            raise ParseError(f"no drive strength in the name {name}")
        classes.setdefault(kind, []).append((name, drive))
    for kind, members in classes.items():
        smallest = min(drive for _, drive in members if drive >= 1)
        for name, drive in members:
            if drive <= smallest:
                banned[name] = ("smallest_drive", f"{kind} x{drive:g}, smallest whole drive x{smallest:g}")

    for name, cell in cells.items():
        if cell["sequential"]:
            if cell["vt"] == "SLVT":
                banned[name] = ("slvt_sequential", "sequential cell in SLVT")
            continue
        for pin, text in cell["functions"].items():
            found = complex_gate(text)
            if found and max(found[0], found[1]) >= 3:
                down, up, structure = found
                banned[name] = ("series_stack", f"{pin} = !{structure_text(structure)}, series {down} down, {up} up")
    return banned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.libs:
        matched = sorted(glob.glob(pattern))
        if not matched:
            print(f"banned cells: no Liberty file matches {pattern}", file=sys.stderr)
            return 1
        paths.extend(matched)

    cells = {}
    try:
        for path in paths:
            vt = re.search(r'_(LVT|RVT|SLVT|SRAM)_', os.path.basename(path))
            if not vt:
                raise ParseError(f"{path}: no Vt in the file name")
            for name, cell in read_cells(path).items():
                for text in cell["functions"].values():
                    parse_function(text)
                cell["vt"] = vt.group(1)
                cells[name] = cell
        banned = classify(cells)
    except (OSError, ParseError, EOFError) as error:
        print(f"banned cells: {error}", file=sys.stderr)
        return 1
    if not banned:
        print("banned cells: the rules banned nothing", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        for name in sorted(banned):
            rule, detail = banned[name]
            handle.write(f"{name} {rule} {detail}\n")

    print(f"banned cells: {len(paths)} Liberty files, {len(cells)} cells, {len(banned)} banned")
    vts = sorted({cell["vt"] for cell in cells.values()})
    print(f"{'rule':18s}" + "".join(f"{vt:>7s}" for vt in vts) + f"{'total':>7s}")
    for rule in ("smallest_drive", "slvt_sequential", "series_stack"):
        counts = [sum(1 for name, (r, _) in banned.items() if r == rule and cells[name]["vt"] == vt) for vt in vts]
        print(f"{rule:18s}" + "".join(f"{count:7d}" for count in counts) + f"{sum(counts):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
