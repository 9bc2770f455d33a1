#!/usr/bin/env python3
"""Compare two GDS files layer by layer (each layer and datatype flattened and XORed, texts compared by string and
place) and name the masks that differ. A layer named under --hold must not differ."""
import argparse
import re
import sys

import klayout.db as db


class MaskError(Exception):
    pass


def layer_names(tech):
    """(layer, datatype) -> name, from the layer map of a KLayout technology file"""
    try:
        with open(tech) as handle:
            text = handle.read()
    except OSError as error:
        raise MaskError(str(error))
    names = {}
    for layer_map in re.findall(r'layer_map\(([^)]*)\)', text):
        for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"{tech} has no layer map")
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts(layout, top, index):
    found = set()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found.add((text.string, round(text.x * layout.dbu, 4), round(text.y * layout.dbu, 4)))
    return found


def compare(args):
    names = layer_names(args.tech)
    base, base_top, base_layers = load(args.base)
    eco, eco_top, eco_layers = load(args.eco)
    if base_top.name != eco_top.name:
        raise MaskError(f"top cells differ: {base_top.name} and {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} and {eco.dbu}")
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    changed = []
    for key in sorted(set(base_layers) | set(eco_layers)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        if key not in base_layers or key not in eco_layers:
            rows.append(f"  {name:10s} {key[0]:>3d}/{key[1]:<3d} only in the {'ECO' if key in eco_layers else 'base'}")
            changed.append(name)
            continue
        first = db.Region(base_top.begin_shapes_rec(base_layers[key]), store)
        second = db.Region(eco_top.begin_shapes_rec(eco_layers[key]), store)
        difference = first ^ second
        base_texts = texts(base, base_top, base_layers[key])
        eco_texts = texts(eco, eco_top, eco_layers[key])
        if difference.is_empty() and base_texts == eco_texts:
            rows.append(f"  {name:10s} {key[0]:>3d}/{key[1]:<3d} same")
            continue
        flat = difference.merged()
        area = flat.area() * base.dbu * base.dbu
        box = flat.bbox()
        place = (f" within ({box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f})"
                 f" ({box.right * base.dbu:.3f} {box.top * base.dbu:.3f})") if not flat.is_empty() else ""
        rows.append(f"  {name:10s} {key[0]:>3d}/{key[1]:<3d} changed, XOR {flat.count()} polygons of {area:.4f} um2"
                    f"{place}, {len(base_texts ^ eco_texts)} texts")
        changed.append(name)
    held = [name for name in args.hold if name in changed]
    lines = [f"masks of {args.eco} against {args.base}"] + rows
    lines.append("masks changed: " + (" ".join(changed) if changed else "none"))
    if args.hold:
        unknown = [name for name in args.hold if name not in names.values()]
        if unknown:
            raise MaskError(f"held layers not in the layer map: {' '.join(unknown)}")
        lines.append("held masks changed: " + (" ".join(held) if held else "none"))
    lines.append("MECO MASKS FAIL" if held else "MECO MASKS PASS")
    return lines, bool(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        lines, failed = compare(args)
    except MaskError as error:
        lines, failed = [f"meco masks: {error}", "MECO MASKS FAIL"], True
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
