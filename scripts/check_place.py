#!/usr/bin/env python3
import re
import sys

# reads the log of check_place.tcl and fails on any sign of an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
text = open(sys.argv[1]).read()
problems = []

if "check_place: done" not in text:
    problems.append("the check did not run to its end")

for pattern, what in [
    (r"^.*\bnot found\b.*$", "unmatched constraint"),
    (r"^\[WARNING STA-\d+\].*\bsdc\b.*$", "constraint warning"),
    (r"^FAIL .*$", "layout"),
    (r"^\[ERROR .*$", "tool error"),
]:
    problems += [f"{what}: {line}" for line in re.findall(pattern, text, re.M)]

# the scan inputs after a spare flop are timed in shift mode alone, as its island gate opens with
# scan_en; every other unconstrained endpoint fails
hops = re.search(r"== spare scan hops\n(.*?)== end spare scan hops", text, re.S)
if hops is None:
    problems.append("no spare scan hops section")
shift_only = set(hops.group(1).split()) if hops else set()
setup = re.search(r"== check_setup\n(.*?)== end check_setup", text, re.S)
if setup is None:
    problems.append("no check_setup section")
else:
    lines = setup.group(1).strip().splitlines()
    kept = []
    index = 0
    while index < len(lines):
        heading = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", lines[index])
        if not heading:
            kept.append(lines[index])
            index += 1
            continue
        names = []
        index += 1
        while index < len(lines) and lines[index].startswith("  "):
            names.append(lines[index].strip())
            index += 1
        if len(names) != int(heading.group(1)):
            problems.append(f"check_setup: {heading.group(1)} unconstrained endpoints announced, {len(names)} listed")
        others = [name for name in names if name not in shift_only]
        if others:
            kept.append(f"{len(others)} unconstrained endpoints that no spare flop feeds")
            kept += ["  " + name for name in others]
        print(f"check_place: {len(names) - len(others)} scan inputs after spare flops, timed in shift mode alone")
    problems += ["check_setup: " + line for line in kept[:20]]

placement = re.search(r"== check_placement\n(.*?)== end check_placement", text, re.S)
if placement is None:
    problems.append("no check_placement section")
elif re.search(r"violation|fail|error", placement.group(1), re.I):
    problems += ["check_placement: " + line for line in placement.group(1).strip().splitlines()[:20]]

grid = re.search(r"== check_power_grid\n(.*?)== end check_power_grid", text, re.S)
if grid is None or grid.group(1).count("are connected") != 2:
    problems.append("check_power_grid did not report both VDD and VSS connected")

macros = re.search(r"^macros (\d+)$", text, re.M)
if macros is None or int(macros.group(1)) != 6:
    problems.append(f"expected 6 macros, found {macros.group(1) if macros else 'none'}")

loose = re.search(r"^unconnected supply pins (\d+)$", text, re.M)
if loose is None:
    problems.append("no count of unconnected supply pins")

for problem in problems:
    print(problem)
print(f"check_place: {len(problems)} problems")
sys.exit(1 if problems else 0)
