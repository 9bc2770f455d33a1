#!/usr/bin/env python3
"""Read the metal-only ECO's patch, an ordered list of disconnect, create_net and connect operations, check its
form and write it as one Tcl list a line for the layout stage. Nothing else may be asked of the layout: no cell is
added, removed, moved or swapped."""
import argparse
import json
import re
import sys

FIELDS = {
    "disconnect": ("inst", "pin"),
    "create_net": ("net",),
    "connect": ("inst", "pin", "net"),
}
NAME = re.compile(r'^[^\s{}"]+$')


class PatchError(Exception):
    pass


def operations(path):
    try:
        with open(path) as handle:
            patch = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise PatchError(f"{path}: {error}")
    if not isinstance(patch, list) or not patch:
        raise PatchError(f"{path} is not a list of operations, or the list is empty")
    lines = []
    created = set()
    for index, operation in enumerate(patch, 1):
        where = f"{path}: operation {index}"
        if not isinstance(operation, dict) or operation.get("op") not in FIELDS:
            raise PatchError(f"{where} is not one of {', '.join(FIELDS)}: {json.dumps(operation)}")
        kind = operation["op"]
        fields = FIELDS[kind]
        extra = sorted(set(operation) - set(fields) - {"op"})
        if extra:
            raise PatchError(f"{where} ({kind}) has fields that the layout does not take: {', '.join(extra)}")
        values = []
        for field in fields:
            value = operation.get(field)
            if not isinstance(value, str) or not NAME.match(value):
                raise PatchError(f"{where} ({kind}) has no usable {field}: {json.dumps(value)}")
            values.append(value)
        if kind == "create_net":
            if values[0] in created:
                raise PatchError(f"{where} creates net {values[0]} a second time")
            created.add(values[0])
        lines.append(" ".join([kind] + ["{" + value + "}" for value in values]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = operations(args.patch)
    except PatchError as error:
        print(f"meco patch: {error}")
        print("MECO PATCH FAIL")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {kind: sum(line.startswith(kind + " ") for line in lines) for kind in FIELDS}
    print("meco patch: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
