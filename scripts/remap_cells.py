#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import ParseError, drive_strength, evaluate, parse_function, read_cells, variables  # noqa: E402

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def verilog_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_text(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return f"({verilog_text(tree[1])}{operator}{verilog_text(tree[2])})"


def read_banned(path):
    banned = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 2:
                raise ParseError(f"{path}:{number}: no rule after the cell name")
            banned[words[0]] = words[1]
    if not banned:
        raise ParseError(f"{path}: empty list")
    return banned


def kit_cells(patterns):
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise ParseError(f"no Liberty file matches {pattern}")
        for path in paths:
            cells.update(read_cells(path))
    return cells


def module_name(master):
    return "remap_" + re.sub(r'\W', '_', master)


def write_modules(arguments):
    banned = read_banned(arguments.banned)
    cells = kit_cells(arguments.libs)
    os.makedirs(arguments.out_dir, exist_ok=True)
    count = 0
    for master, rule in sorted(banned.items()):
        if rule != "series_stack":
            continue
        cell = cells.get(master)
        if cell is None or len(cell["functions"]) != 1:
            raise ParseError(f"{master}: not one output function in the Liberty files")
        (output, text), = cell["functions"].items()
        tree = parse_function(text)
        inputs = variables(tree)
        vt = VT_SUFFIX.get(master.rsplit("_", 1)[1])
        if vt is None:
            raise ParseError(f"{master}: no Vt suffix")
        ports = ", ".join([f"input {name}" for name in inputs] + [f"output {output}"])
        with open(os.path.join(arguments.out_dir, f"{master}.v"), "w") as handle:
            handle.write(f"module {module_name(master)} ({ports});\n")
            handle.write(f"  assign {output} = {verilog_text(tree)};\n")
            handle.write("endmodule\n")
        with open(os.path.join(arguments.out_dir, f"{master}.vt"), "w") as handle:
            handle.write(vt + "\n")
        count += 1
    print(f"remap: {count} banned complex gates written as modules")
    if not count:
        raise ParseError("no banned complex gate in the list")


INSTANCE = re.compile(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^)]*?)\s*\)')


def read_template(path, master):
    """cells of one synthesized replacement: [(master, {pin: net})], ports"""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = re.search(r'\bmodule\s+\w+\s*\((.*?)\)\s*;(.*)\bendmodule\b', text, re.S)
    if not body:
        raise ParseError(f"{path}: no module")
    cells = []
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement or re.match(r'^(input|output|wire)\b', statement):
            continue
        if statement.startswith("assign"):
            raise ParseError(f"{path}: assignment in the replacement of {master}: {statement}")
        match = INSTANCE.match(statement + ";")
        if not match:
            raise ParseError(f"{path}: statement not read: {statement}")
        connections = dict(CONNECTION.findall(match.group(3)))
        cells.append((match.group(1), connections))
    if not cells:
        raise ParseError(f"{path}: no cell in the replacement of {master}")
    return cells


def simulate(cells, library, values):
    """values of every net for one input vector, cells evaluated in any order"""
    nets = dict(values)
    pending = list(cells)
    while pending:
        progress = False
        for cell in list(pending):
            master, connections = cell
            functions = library[master]["functions"]
            inputs = [pin for pin in connections if pin not in functions]
            if not all(connections[pin] in nets for pin in inputs):
                continue
            pin_values = {pin: nets[connections[pin]] for pin in inputs}
            for pin, text in functions.items():
                if pin in connections:
                    nets[connections[pin]] = evaluate(parse_function(text), pin_values)
            pending.remove(cell)
            progress = True
        if not progress:
            raise ParseError("replacement has a loop or an undriven net")
    return nets


def write_templates(arguments):
    banned = read_banned(arguments.banned)
    library = kit_cells(arguments.libs)
    templates = []
    for master, rule in sorted(banned.items()):
        if rule != "series_stack":
            continue
        path = os.path.join(arguments.dir, f"{master}_net.v")
        if not os.path.exists(path):
            raise ParseError(f"{master}: no synthesized replacement {path}")
        cells = read_template(path, master)
        for cell_master, _ in cells:
            if cell_master not in library:
                raise ParseError(f"{master}: replacement cell {cell_master} is not in the Liberty files")
            if cell_master in banned:
                raise ParseError(f"{master}: replacement cell {cell_master} is banned")
        (output, text), = library[master]["functions"].items()
        tree = parse_function(text)
        inputs = variables(tree)
        for mask in range(1 << len(inputs)):
            values = {name: mask >> index & 1 for index, name in enumerate(inputs)}
            nets = simulate(cells, library, values)
            if nets.get(output) != evaluate(tree, values):
                raise ParseError(f"{master}: replacement differs from {text} at {values}")
        templates.append((master, output, inputs, cells))
        print(f"remap: {master} -> " + " + ".join(cell for cell, _ in cells) +
              f", equal on all {1 << len(inputs)} input vectors")
    with open(arguments.out, "w") as handle:
        handle.write("set remap_templates [dict create]\n")
        for master, output, inputs, cells in templates:
            items = " ".join("{" + cell + " {" + " ".join(f"{pin} {net}" for pin, net in connections.items()) + "}}"
                             for cell, connections in cells)
            handle.write(f"dict set remap_templates {master} [list {{{' '.join(inputs)}}} {output} {{{items}}}]\n")


def write_swaps(arguments):
    """next allowed drive of the same function, pins and Vt for each banned buffer or inverter, and the LVT
    twin of each SLVT sequential cell"""
    banned = read_banned(arguments.banned)
    library = kit_cells(arguments.libs)
    allowed = {name: cell for name, cell in library.items()
               if name not in banned and not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.dont_use)}
    swaps = {}
    for master, rule in sorted(banned.items()):
        if rule == "smallest_drive":
            cell = library[master]
            suffix = master.rsplit("_", 1)[1]
            drive = drive_strength(master)
            candidates = sorted((drive_strength(name), name) for name, other in allowed.items()
                                if name.rsplit("_", 1)[1] == suffix and not other["sequential"]
                                and other["functions"] == cell["functions"] and drive_strength(name) > drive)
            if not candidates:
                raise ParseError(f"{master}: no allowed cell of the same function and Vt")
            swaps[master] = candidates[0][1]
        elif rule == "slvt_sequential":
            twin = master[:-len("_SL")] + "_L"
            if twin not in library or twin in banned:
                raise ParseError(f"{master}: LVT twin {twin} is missing or banned")
            if library[twin]["functions"] != library[master]["functions"] or \
                    library[twin]["pins"] != library[master]["pins"]:
                raise ParseError(f"{master}: LVT twin {twin} has other pins or functions")
            swaps[master] = twin
    for master, target in swaps.items():
        if library[target]["pins"] != library[master]["pins"]:
            raise ParseError(f"{master}: {target} has other pins")
    with open(arguments.out, "w") as handle:
        handle.write("set swap_masters [dict create]\n")
        for master, target in sorted(swaps.items()):
            handle.write(f"dict set swap_masters {master} {target}\n")
    print(f"swap: {len(swaps)} banned cells with a replacement of the same pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["modules", "templates", "swaps"])
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--banned", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out-dir")
    parser.add_argument("--dir")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "modules":
            write_modules(arguments)
        elif arguments.kind == "swaps":
            write_swaps(arguments)
        else:
            write_templates(arguments)
    except (OSError, ParseError) as error:
        print(f"remap: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
