#!/usr/bin/env python3
"""Writes a copy of a floorplan DEF with one macro moved to a given gap from another.

The macro keeps its side of the other macro and moves along the axis on which the two face each
other. Its hold strip (the soft blockage along its pin edge, spanning the macro's own height)
moves with it, and every placed standard cell that the moved macro or its halo now covers is
left unplaced, so that the copy differs from a floorplan built with that gap in the gap alone.
"""
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def read_sizes(paths):
    """Width and height in um of every MACRO of the LEF files, and the names of the blocks."""
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and words[1:2] == ["BLOCK"]:
                blocks.add(name)
            elif words[:1] == ["SIZE"] and name and len(words) >= 4 and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True, help="the floorplan DEF to copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--macro", required=True, help="instance to move (DEF escapes optional)")
    parser.add_argument("--beside", required=True, help="instance that it keeps its gap to")
    parser.add_argument("--gap", type=float, required=True, help="um")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um, as MACRO_ROWS_HALO_X and _Y")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    lines = open(args.source).read().split("\n")
    units = None
    section = None
    components = {}
    blockages = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words[:1] in (["COMPONENTS"], ["BLOCKAGES"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            if not line.rstrip().endswith(";"):
                sys.exit(f"move_macro: line {number + 1} holds a component over several lines, which this copy does not edit")
            components[plain(words[1])] = (number, words[2])
        elif section == "BLOCKAGES" and "SOFT" in words:
            match = RECT.search(line)
            if not match:
                sys.exit(f"move_macro: cannot read the blockage on line {number + 1}")
            blockages.append((number, [int(value) for value in match.groups()]))
    if units is None:
        sys.exit("move_macro: the DEF gives no UNITS DISTANCE MICRONS")

    def box(name):
        if plain(name) not in components:
            sys.exit(f"move_macro: the DEF has no component {name}")
        number, master = components[plain(name)]
        match = PLACEMENT.search(lines[number])
        if not match or master not in sizes:
            sys.exit(f"move_macro: {name} is unplaced or its master {master} is in no LEF")
        x, y = int(match.group(2)), int(match.group(3))
        width, height = (round(size * units) for size in sizes[master])
        if match.group(4) in TURNED:
            width, height = height, width
        return [x, y, x + width, y + height]

    moving = box(args.macro)
    fixed = box(args.beside)
    gap = round(args.gap * units)
    if min(moving[3], fixed[3]) > max(moving[1], fixed[1]):
        if moving[0] >= fixed[2]:
            dx, dy = fixed[2] + gap - moving[0], 0
        else:
            dx, dy = fixed[0] - gap - moving[2], 0
    elif min(moving[2], fixed[2]) > max(moving[0], fixed[0]):
        if moving[1] >= fixed[3]:
            dx, dy = 0, fixed[3] + gap - moving[1]
        else:
            dx, dy = 0, fixed[1] - gap - moving[3]
    else:
        sys.exit(f"move_macro: {args.macro} and {args.beside} do not face each other")

    # the macro and its hold strip
    number = components[plain(args.macro)][0]
    match = PLACEMENT.search(lines[number])
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    lines[number] = lines[number][:match.start()] + f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}" + lines[number][match.end():]
    halo = round(args.halo * units)
    strips = 0
    for number, (x0, y0, x1, y1) in blockages:
        beside_edge = min(abs(x0 - moving[2]), abs(x1 - moving[0])) <= halo
        if (y0, y1) == (moving[1], moving[3]) and beside_edge:
            lines[number] = RECT.sub(f"RECT ( {x0 + dx} {y0 + dy} ) ( {x1 + dx} {y1 + dy} )", lines[number])
            strips += 1
    moved = [moving[0] + dx, moving[1] + dy, moving[2] + dx, moving[3] + dy]

    # cells under the moved macro and its halo
    keepout = [moved[0] - halo, moved[1] - halo, moved[2] + halo, moved[3] + halo]
    unplaced = []
    for name, (number, master) in components.items():
        if name == plain(args.macro):
            continue
        match = PLACEMENT.search(lines[number])
        if not match:
            continue
        if master not in sizes:
            sys.exit(f"move_macro: the master {master} of {name} is in no LEF")
        cell = box(name)
        if master in blocks:
            if overlaps(cell, moved):
                sys.exit(f"move_macro: the moved macro would overlap the macro {name}")
        elif overlaps(cell, keepout):
            lines[number] = lines[number][:match.start()] + "+ UNPLACED" + lines[number][match.end():]
            unplaced.append(name)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"move_macro: {args.macro} moved by ({dx / units:.3f}, {dy / units:.3f}) um to a {args.gap:.3f} um gap from"
          f" {args.beside}, {strips} hold strip moved, {len(unplaced)} cells under it unplaced, written to {args.out}")
    if strips != 1:
        sys.exit(f"move_macro: found {strips} hold strips along {args.macro}, not one")


if __name__ == "__main__":
    main()
