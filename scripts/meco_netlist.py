#!/usr/bin/env python3
"""Hold the metal-only ECO's layout netlist to its base netlist with the patch applied: every instance of the same
master, and every pin on the net that the patch leaves it on. A patched netlist written by the patch's generator
can be held to the same. Names are compared without their escapes."""
import argparse
import json
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)')


class NetlistError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def read_netlist(path):
    """instance -> master, and (instance, pin) -> net"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    text = re.sub(r'//[^\n]*', '', text)
    body = re.search(r'\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b', text, re.S)
    if not body:
        raise NetlistError(f"{path} holds no module")
    masters = {}
    pins = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r'(input|output|inout|wire)\b', statement):
            continue
        if statement.startswith("assign"):
            raise NetlistError(f"{path}: assign statements are not compared: {statement[:60]}")
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = match.groups()
        name = plain(name)
        if name in masters:
            raise NetlistError(f"{path}: instance {name} is there twice")
        masters[name] = master
        found = CONNECTION.findall(connections)
        if len(found) != len(re.findall(r'(?:^|[\s,])\.\w+\s*\(', connections)):
            raise NetlistError(f"{path}: connections of {name} not understood")
        for pin, net in found:
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[(name, f"{pin}[{index}]")] = bit
            elif net.strip():
                pins[(name, pin)] = plain(net)
    return masters, pins


def apply_patch(pins, nets, path):
    try:
        with open(path) as handle:
            patch = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise NetlistError(f"{path}: {error}")
    pins = dict(pins)
    for index, operation in enumerate(patch, 1):
        kind = operation.get("op") if isinstance(operation, dict) else None
        if kind == "create_net":
            net = plain(operation["net"])
            if net in nets:
                raise NetlistError(f"{path}: operation {index} creates {net}, which exists")
            nets.add(net)
        elif kind in ("disconnect", "connect"):
            key = (plain(operation["inst"]), operation["pin"])
            if kind == "disconnect":
                if key not in pins:
                    raise NetlistError(f"{path}: operation {index} disconnects {'/'.join(key)}, which is on no net")
                del pins[key]
            else:
                net = plain(operation["net"])
                if key in pins or net not in nets:
                    there = "is" if net in nets else "is not"
                    raise NetlistError(f"{path}: operation {index} connects {'/'.join(key)} to {net}, but the pin "
                                       f"is on {pins.get(key, 'no net')} and the net {there} there")
                pins[key] = net
        else:
            raise NetlistError(f"{path}: operation {index} is not understood")
    return pins


def differences(label, masters, pins, expected_masters, expected_pins):
    found = []
    for name in sorted(set(masters) | set(expected_masters)):
        if masters.get(name) != expected_masters.get(name):
            found.append(f"{label}: instance {name} is {masters.get(name, 'missing')}, "
                         f"{expected_masters.get(name, 'none')} expected")
    for key in sorted(set(pins) | set(expected_pins)):
        if pins.get(key) != expected_pins.get(key):
            found.append(f"{label}: {'/'.join(key)} is on {pins.get(key, 'no net')}, "
                         f"{expected_pins.get(key, 'no net')} expected")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patched")
    args = parser.parse_args()
    try:
        base_masters, base_pins = read_netlist(args.base)
        nets = set(base_pins.values())
        expected = apply_patch(base_pins, nets, args.patch)
        problems = []
        checked = [("layout", args.layout)] + ([("patched", args.patched)] if args.patched else [])
        for label, path in checked:
            masters, pins = read_netlist(path)
            problems += differences(f"{label} {path}", masters, pins, base_masters, expected)
        changed = sum(1 for key in set(base_pins) | set(expected) if base_pins.get(key) != expected.get(key))
    except NetlistError as error:
        print(f"meco netlist: {error}")
        print("MECO NETLIST FAIL")
        return 1
    print(f"meco netlist: {len(base_masters)} instances, {changed} pins moved by the patch, "
          f"{' and '.join(label for label, _ in checked)} compared")
    for problem in problems[:40]:
        print(f"meco netlist: {problem}")
    if len(problems) > 40:
        print(f"meco netlist: and {len(problems) - 40} more")
    print("MECO NETLIST FAIL" if problems else "MECO NETLIST PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
