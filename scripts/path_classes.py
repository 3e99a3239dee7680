#!/usr/bin/env python3
"""Sorts the failing endpoints of a setup report into the path classes of the fast grade.

Each endpoint is counted once, in the first class whose rule matches its worst path. The report
must hold one path an endpoint (report_checks -endpoint_path_count 1), enough of them to reach a
passing path, or the count is a lower bound and the script says so.

With --layout, the classes are those that a new floorplan moves (the specification, section Tall
derivative), the rest falling into the fast grade's classes as 'other', and every class is listed
with its worst slack among the reported endpoints, failing or not.

Usage: path_classes.py [--layout] REPORT
"""
import re
import sys

PORT = re.compile(r"^(s_orig_|s_recon_|m_color_|apb_|scan_|clk$|pclk$|rst_n$|presetn$)")

# class, then a rule on (startpoint, endpoint); the first match wins
CLASSES = [
    ("port paths", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("clock gate enables", lambda s, e: e.endswith("/ENA")),
    ("clear and ERRORS", lambda s, e: "u_core_regs." in e or "u_core_regs." in s and "errors" in e),
    ("slot retire read", lambda s, e: "u_slots.retire_data" in e or "u_slots.wipe_select" in s),
    ("slot accumulate", lambda s, e: "u_slots." in e),
    ("distance lane", lambda s, e: ".u_lane." in e),
    ("min-tree", lambda s, e: ".u_tree." in e or "tree_payload" in e or "tree_valid" in e),
    ("divider stages", lambda s, e: ".u_divider." in e),
    ("blend", lambda s, e: "u_blend." in e),
    ("SRAM read to capture", lambda s, e: "u_ram" in s),
    ("walk step loop", lambda s, e: "u_sequencer.head_" in e or "u_sequencer.orig_" in e
     or "u_sequencer.recon_" in e or "u_sequencer.walk" in e),
    ("sequencer", lambda s, e: "u_sequencer." in e),
    ("window registers", lambda s, e: "u_forward." in e or "u_backward." in e),
    ("loaders", lambda s, e: "_loader." in e),
]


INSTANCE_RAM = re.compile(r"u_(orig|recon)_ram")

# the classes that the floorplan moves, ahead of the rest
LAYOUT_CLASSES = [
    ("port paths", lambda s, e: bool(PORT.match(s) or PORT.match(e))),
    ("stall flags", lambda s, e: "_flags." in s),
    ("Cf reads", lambda s, e: ("u_blend." in s and "u_orig_ram" in e) or ("u_orig_ram" in s and "u_blend." in e)),
    ("window fills", lambda s, e: bool(INSTANCE_RAM.search(s)) or (bool(INSTANCE_RAM.search(e)) and "_loader." not in s)),
    ("retire writes", lambda s, e: "u_result_ram" in e),
    ("query broadcast", lambda s, e: "query_q" in s),
    ("clock gate enables", lambda s, e: e.endswith("/ENA") or e.endswith(".u_icg")),
]


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not end or not slack:
            sys.exit("unparsed path: " + block.splitlines()[0])
        yield start, end.group(1), float(slack.group(1))


def main():
    arguments = sys.argv[1:]
    layout = "--layout" in arguments
    arguments = [argument for argument in arguments if argument != "--layout"]
    if len(arguments) != 1:
        sys.exit(__doc__)
    classes = CLASSES
    if layout:
        classes = LAYOUT_CLASSES + [("other: " + name, rule) for name, rule in CLASSES
                                    if name not in ("port paths", "clock gate enables")]
    with open(arguments[0]) as report:
        text = report.read()
    rows = list(paths(text))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no path found")
    worst = {}
    count = {}
    example = {}
    for start, end, slack in rows:
        if slack >= 0 and not layout:
            continue
        name = next((name for name, rule in classes if rule(start, end)), "other")
        count[name] = count.get(name, 0) + (slack < 0)
        if name not in worst or slack < worst[name]:
            worst[name] = slack
            example[name] = f"{start} -> {end}"
    failing = sum(count.values())
    if layout:
        print("every class with its worst reported slack; count is the failing endpoints")
    print(f"{failing} failing endpoints of {len(rows)} reported")
    if rows and min(slack for _, _, slack in rows) < 0 and max(slack for _, _, slack in rows) < 0:
        print("note: every reported path fails, so the counts are lower bounds")
    print(f"{'class':<22} {'count':>6} {'worst_ps':>9}  worst path")
    for name in sorted(worst, key=worst.get):
        print(f"{name:<22} {count[name]:6d} {worst[name]:9.1f}  {example[name]}")
    if layout:
        absent = [name for name, _ in LAYOUT_CLASSES if name not in worst]
        if absent:
            print(f"no endpoint among the {len(rows)} reported: {', '.join(absent)}")


main()
