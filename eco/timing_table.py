#!/usr/bin/env python3
"""Worst slack through each base net that the ECO changed, on the 1.3 and the ECO'd layouts.

Reads the reports of eco/timing.tcl (timing_MODE_CORNER.rpt and timing_base_MODE_CORNER.rpt) in
the folder given, and prints setup at SS and hold at FF in both modes, with the ECO's own cells'
worst slack below. It fails on a report that is missing or that it cannot read.
"""
import pathlib
import re
import sys


def read(path):
    if not path.exists():
        sys.exit(f"timing_table: {path} is missing")
    nets = {}
    cells = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^net (\S+)\s+(max|min)\s+(-?[\d.]+) ps", line)
        if match:
            nets[(match.group(1), match.group(2))] = float(match.group(3))
            continue
        match = re.match(r"^(spare_\S+)\s+(max|min)\s+(-?[\d.]+) ps", line)
        if match:
            cells[(match.group(1), match.group(2))] = float(match.group(3))
    return nets, cells


def main():
    folder = pathlib.Path(sys.argv[1])
    columns = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]
    tables = {}
    for mode, corner, _ in columns:
        tables[(mode, corner, "base")] = read(folder / f"timing_base_{mode}_{corner}.rpt")[0]
        tables[(mode, corner, "eco")] = read(folder / f"timing_{mode}_{corner}.rpt")
    names = sorted({name for (name, _) in tables[("func", "SS", "base")]})
    if not names:
        sys.exit("timing_table: no net in the reports")
    print(f"{'net':12}" + "".join(f" {mode} {corner} {'setup' if delay == 'max' else 'hold':5} (1.3 -> 1.4)"
                                   for mode, corner, delay in columns))

    def cell(value):
        return "   -  " if value is None else f"{value:6.1f}"

    for name in names:
        row = f"{name:12}"
        for mode, corner, delay in columns:
            before = tables[(mode, corner, "base")].get((name, delay))
            after = tables[(mode, corner, "eco")][0].get((name, delay))
            row += f"     {cell(before)} -> {cell(after)}     "
        print(row)
    row = f"{'ECO cells':12}"
    for mode, corner, delay in columns:
        values = [value for (name, kind), value in tables[(mode, corner, "eco")][1].items() if kind == delay]
        row += f"               {cell(min(values) if values else None)}     "
    print(row)


if __name__ == "__main__":
    main()
