#!/usr/bin/env python3
"""Draws a box round each spare cell island on a picture of the whole die.

The picture must span the die exactly, as scripts/picture.tcl writes it with DIE_AREA set. The
islands are found in the DEF by the spare prefix and grouped by the column and row in each
name (spare_<column>_<row>_...).
"""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--margin", type=float, default=1.5, help="um round the cell origins")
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
    subprocess.run(command + [args.image_out], check=True)
    print(f"mark_islands: {len(islands)} islands marked")


if __name__ == "__main__":
    main()
