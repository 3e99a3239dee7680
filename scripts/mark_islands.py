#!/usr/bin/env python3
"""Draws a box round each spare cell island on a picture of the die.

The picture must span the die exactly, or the area given by --area, as scripts/picture.tcl writes
it. The islands are found in the DEF by the spare prefix and grouped by the column and row in each
name (spare_<column>_<row>_...). With --used, the spares that an ECO took are boxed in red, and
with --nets and --base, the wire segments of the ECO's changed nets that the base DEF lacks are
drawn in cyan.
"""
import argparse
import re
import subprocess
import sys


def segments(text):
    """Routed segments of each regular net, as (x0, y0, x1, y1) in database units."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    name = None
    for line in text[start:end].split("\n")[1:]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            found[name] = set()
        for x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) M\d\s+\( (\d+) (\d+) \) \( (\S+) (\S+)(?: \d+)? \)", line):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found[name].add((int(x0), int(y0), int(x1), int(y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--margin", type=float, default=1.5, help="um round the cell origins")
    parser.add_argument("--area", type=float, nargs=4, help="x0 y0 x1 y1 of the picture in um; default the die")
    parser.add_argument("--used", help="list of the spares that an ECO took, a name a line")
    parser.add_argument("--nets", help="the ECO's list of changed nets")
    parser.add_argument("--base", help="DEF of the layout before the ECO")
    parser.add_argument("image_in")
    parser.add_argument("image_out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit("mark_islands: no UNITS or DIEAREA in the DEF")
    dbu = int(units.group(1))
    die_top = int(die.group(4)) / dbu
    die_left = int(die.group(1)) / dbu
    if args.area:
        die_left, die_top = args.area[0], args.area[3]

    pattern = re.compile(r"^\s*- " + re.escape(args.prefix) + r"(\d+)_(\d+)_\d+_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", re.M)
    islands = {}
    for match in pattern.finditer(text):
        key = (int(match.group(1)), int(match.group(2)))
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        box = islands.setdefault(key, [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    if not islands:
        sys.exit(f"mark_islands: no cell named {args.prefix}* in the DEF")

    # cell origins are lower left, so the box reaches a cell's width and a row's height further
    draws = []
    for x0, y0, x1, y1 in islands.values():
        left = (x0 - args.margin - die_left) / args.resolution
        right = (x1 + 1.35 + args.margin - die_left) / args.resolution
        top = (die_top - (y1 + 0.27 + args.margin)) / args.resolution
        bottom = (die_top - (y0 - args.margin)) / args.resolution
        draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    command = ["convert", args.image_in, "-fill", "none", "-stroke", "#ffff00", "-strokewidth", "3"]
    for draw in draws:
        command += ["-draw", draw]

    def pixel(x, y):
        return (x - die_left) / args.resolution, (die_top - y) / args.resolution

    used = []
    if args.used:
        names = [line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")]
        for name in names:
            match = re.search(r"^\s*- " + re.escape(name) + r" (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
            if not match:
                sys.exit(f"mark_islands: no cell {name} in the DEF")
            x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            left, top = pixel(x - 0.3, y + 0.57)
            right, bottom = pixel(x + 0.7, y - 0.3)
            used.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
        command += ["-stroke", "#ff3030", "-strokewidth", "2"]
        for draw in used:
            command += ["-draw", draw]

    lines = []
    if args.nets:
        if not args.base:
            sys.exit("mark_islands: --nets needs --base")
        eco_segments = segments(text)
        base_segments = segments(open(args.base).read())
        for line in open(args.nets):
            fields = line.split()
            if len(fields) < 2:
                continue
            new = eco_segments.get(fields[1], set()) - base_segments.get(fields[1], set())
            for x0, y0, x1, y1 in sorted(new):
                a, b = pixel(x0 / dbu, y0 / dbu)
                c, d = pixel(x1 / dbu, y1 / dbu)
                lines.append(f"line {a:.0f},{b:.0f} {c:.0f},{d:.0f}")
        command += ["-stroke", "#00ffff", "-strokewidth", "2"]
        for draw in lines:
            command += ["-draw", draw]
    subprocess.run(command + [args.image_out], check=True)
    print(f"mark_islands: {len(islands)} islands, {len(used)} used spares and {len(lines)} new wire segments marked")


if __name__ == "__main__":
    main()
