#!/usr/bin/env python3
"""Print a reStructuredText table of sign-off figures from several runs, side by side.

Usage: compare_reports.py NAME=REPORT.json [NAME=REPORT.json ...]

Slacks are printed in ps, power in mW and the rest as the report gives them. A figure that a
report lacks is printed as a dash, and a report that cannot be read stops the script.
"""
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

ROWS = [(f"setup slack, {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 1000.0, 1)
        for mode in MODES for corner in CORNERS]
ROWS += [(f"hold slack, {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 1000.0, 1)
         for mode in MODES for corner in CORNERS]
ROWS += [
    ("power at TT (mW)", "power_mw", 1.0, 3),
    ("power, internal (mW)", "internal_power_mw", 1.0, 3),
    ("power, switching (mW)", "switching_power_mw", 1.0, 3),
    ("power, leakage (mW)", "leakage_power_mw", 1.0, 4),
    ("power, clock network (mW)", "clock_power_mw", 1.0, 3),
    ("power, SRAMs (mW)", "macro_power_mw", 1.0, 3),
    ("static IR drop (%)", "ir_drop_pct", 1.0, 3),
    ("clock skew at SS (ps)", "clock_skew_ns", 1000.0, 1),
    ("clock latency at SS (ps)", "clock_latency_ns", 1000.0, 1),
    ("port skew (ps)", "port_skew_ns", 1000.0, 1),
    ("placed cells", "placed_cells", 1.0, 0),
    ("standard-cell area (um2)", "cell_area_um2", 1.0, 2),
    ("utilization (%)", "utilisation_pct", 1.0, 2),
    ("wire length (um)", "wire_length_um", 1.0, 0),
    ("vias", "vias", 1.0, 0),
    ("router violations", "router_violations", 1.0, 0),
    ("cells added", "cells_added", 1.0, 0),
    ("cells removed", "cells_removed", 1.0, 0),
    ("cells resized", "cells_resized", 1.0, 0),
    ("cells moved", "cells_moved", 1.0, 0),
    ("nets rerouted", "nets_rerouted", 1.0, 0),
]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"compare_reports: expected NAME=REPORT.json, got {argument}")
        try:
            figures = json.loads(Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"compare_reports: cannot read the figures of {path}: {error}")
        runs.append((name, figures))

    table = [["figure"] + [name for name, _ in runs]]
    for label, key, scale, digits in ROWS:
        cells = []
        for _, figures in runs:
            value = figures.get(key)
            cells.append("\\-" if value is None else f"{value * scale:,.{digits}f}")
        table.append([label] + cells)

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(table[0], widths)))
    print(rule)
    for row in table[1:]:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
