#!/usr/bin/env python3
"""Prints the mean place of each unit's named cells in a DEF, in die um.

A cell belongs to the unit of the first part of its name (u_blend, u_forward, ...), or of its
first two parts under a bank (g_bank[0].u_orig_ram). Cells without a hierarchical name, most of
them combinational, are left out, so the means are those of the registers and named gates.

Usage: unit_places.py FINAL.def [MIN_CELLS]
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    least = int(sys.argv[2]) if len(sys.argv) == 3 else 50
    text = open(sys.argv[1]).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        sys.exit("unit_places: no UNITS or COMPONENTS section in the DEF")
    dbu = int(units.group(1))
    sums = collections.defaultdict(lambda: [0, 0, 0])
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             components.group(1), re.M):
        parts = match.group(1).replace("\\", "").split(".")
        if len(parts) < 2:
            continue
        unit = ".".join(parts[:2]) if parts[0].startswith("g_bank") else parts[0]
        entry = sums[unit]
        entry[0] += int(match.group(2))
        entry[1] += int(match.group(3))
        entry[2] += 1
    if not sums:
        sys.exit("unit_places: no cell with a hierarchical name")
    print(f"{'unit':28} {'cells':>6} {'x_um':>7} {'y_um':>7}")
    for unit, (x, y, count) in sorted(sums.items(), key=lambda item: -item[1][2]):
        if count >= least:
            print(f"{unit:28} {count:6d} {x / count / dbu:7.1f} {y / count / dbu:7.1f}")


main()
