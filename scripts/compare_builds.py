#!/usr/bin/env python3
"""Prints a reStructuredText table of the main figures of finished build folders, side by side.

Usage: compare_builds.py NAME=BUILD [NAME=BUILD ...]

Each BUILD is a build folder after a full sign-off (make signoff): it reads sign-off's
signoff/full/report.json, the project checks' logs in checks/, the hold breakdown in
reports/hold_breakdown.rst (make hold-breakdown) and the global-route log. A figure that cannot
be read stops the script with the file and the figure named.
"""
import json
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"compare_builds: {text}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def search(pattern, text, path, what):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"no {what} in {path}")
    return match


def figures(build):
    report_path = build / "signoff/full/report.json"
    report = json.loads(read(report_path))
    values = report["figures"]

    def figure(name):
        if name not in values:
            fail(f"no figure {name} in {report_path}")
        return values[name]

    rows = {}
    breakdown_path = build / "reports/hold_breakdown.rst"
    breakdown = read(breakdown_path)
    classes = {
        "hold cells: SRAM inputs": r"^\w+ SRAM, ",
        "hold cells: data inputs from input ports": r"^data input \(D\), from an input port",
        "hold cells: data inputs from registers": r"^data input \(D\), from a register",
        "hold cells: scan inputs": r"^scan input \(SI\)",
        "hold cells: other and several classes": r"^(several classes|clock gate|output port|other)",
    }
    counts = {name: 0 for name in classes}
    total = None
    for line in breakdown.splitlines():
        if line.startswith("total "):
            total = int(line.split()[-1])
            continue
        for name, pattern in classes.items():
            if re.match(pattern, line):
                counts[name] += int(line.split()[-1])
    if total is None or total != sum(counts.values()):
        fail(f"the classes of {breakdown_path} do not add up to its total")
    rows["hold cells, total"] = f"{total:,}"
    for name, count in counts.items():
        rows[name] = f"{count:,}"

    rows["placed cells"] = f"{int(figure('placed_cells')):,}"
    rows["standard-cell area, um2"] = f"{figure('cell_area_um2'):,.0f}"
    utilization_path = build / "checks/utilization.log"
    utilization = read(utilization_path)
    floorplan = search(r"^floorplan\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)", utilization, utilization_path, "floorplan utilization")
    final = search(r"^final\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)", utilization, utilization_path, "final utilization")
    rows["utilization at the floorplan / routed, %"] = f"{floorplan.group(1)} / {final.group(1)}"
    for mode in ("func", "shift"):
        rows[f"setup WNS at SS, {mode}, ps"] = f"{figure(f'setup_slack_{mode}_SS_ns') * 1000:+.1f}"
        rows[f"hold WNS at FF, {mode}, ps"] = f"{figure(f'hold_slack_{mode}_FF_ns') * 1000:+.1f}"
    clocks_path = build / "checks/clocks_func_SS.log"
    clocks = read(clocks_path)
    tree = search(r"^clk\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+pass", clocks, clocks_path, "clk insertion and skew")
    rows["clock insertion at SS, earliest to latest sink, ps"] = f"{tree.group(1)} to {tree.group(2)}"
    rows["clock skew at SS (project check, SRAM pins included), ps"] = tree.group(3)
    rows["clock skew at SS (sign-off), ps"] = f"{figure('clock_skew_ns') * 1000:.1f}"
    power = figure("power_mw")
    macro = figure("macro_power_mw")
    rows["power at TT on the workload, mW"] = f"{power:.2f}"
    rows["standard cells of it (sign-off less the SRAMs), mW"] = f"{power - macro:.2f}"
    ratio_path = build / "checks/power.log"
    power_log = read(ratio_path)
    busy = search(r"^busy\s+\S+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)", power_log, ratio_path, "workload window")
    rows["standard-cell leakage on the workload (power check), mW"] = busy.group(2)
    ratio = search(r"idle to full power ([\d.]+) %", power_log, ratio_path, "idle to full ratio")
    rows["idle to full standard-cell power, %"] = ratio.group(1)
    gating_path = build / "checks/gating.log"
    gating = search(r"^(\d+) of (\d+) flops behind a clock gate, ([\d.]+) %", read(gating_path), gating_path, "gated flops")
    rows["gated flops"] = f"{int(gating.group(1)):,} of {int(gating.group(2)):,} ({gating.group(3)}%)"
    vt_path = build / "checks/vt.log"
    vt = search(r"SLVT share of logic cells ([\d.]+) %", read(vt_path), vt_path, "SLVT share")
    rows["SLVT share of cells, %"] = vt.group(1)
    grt_path = build / "pnr/logs/asap7/rce/base/5_1_grt.log"
    grt = read(grt_path)
    congestion = search(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                        grt, grt_path, "final congestion report")
    rows["global-route overflow"] = congestion.group(3)
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(__doc__)
        name, build = argument.split("=", 1)
        columns.append((name, figures(Path(build))))
    names = list(columns[0][1])
    header = ["figure"] + [name for name, _ in columns]
    table = [[name] + [values[name] for _, values in columns] for name in names]
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
