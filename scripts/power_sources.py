import re
import sys

# Each rail has bumps on a 50 um grid, VSS rows half a pitch above VDD rows. A pad of about 16 um feeds every M9
# strap of its rail under it at four points.
PITCH = 50.0
PAD = 16.0
POINTS = (-6.0, -2.0, 2.0, 6.0)


def read_straps(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 != x1:
                sys.exit("power_sources: M9 strap is not vertical")
            straps.setdefault(net, []).append((float(x0) / scale, float(y0) / scale, float(y1) / scale))
    return die, straps


def main():
    die, straps = read_straps(sys.argv[1])
    width, height = die[2], die[3]
    lines = []
    for net, row_offset in (("VDD", PITCH / 2), ("VSS", PITCH)):
        if not straps.get(net):
            sys.exit(f"power_sources: no M9 straps on {net}")
        points = []
        y = row_offset
        while y < height:
            x = PITCH / 2
            while x < width:
                for strap_x, bottom, top in straps[net]:
                    if abs(strap_x - x) <= PAD / 2:
                        for dy in POINTS:
                            if bottom <= y + dy <= top:
                                points.append(f'["M9", {strap_x:.3f}, {y + dy:.3f}]')
                x += PITCH
            y += PITCH
        if not points:
            sys.exit(f"power_sources: no feed point on {net}")
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
    print("\n".join(lines))


main()
