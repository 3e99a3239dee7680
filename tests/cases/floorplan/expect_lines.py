#!/usr/bin/env python3
"""Holds a log of scripts/check_floorplan.tcl to the result that a case expects.

Without --fail every check must pass and the run must end in its pass line with status 0. With
--fail NAME=TEXT, the run must end in its failure line with status 1, and each item of a failing
line (items are separated by '; ') must contain the TEXT of one --fail of that check's NAME, and
every --fail must be met, so that a case fails for its planted fault and for nothing else.
Every check named by --require must have a line. Names compare without DEF escapes.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(pass|FAIL)  +(\S+) +(.*?)\s*$")


def plain(text):
    return text.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--require", nargs="+", default=[], help="checks that must have a line")
    parser.add_argument("--fail", action="append", default=[], metavar="NAME=TEXT")
    args = parser.parse_args()

    expected = []
    for spec in args.fail:
        name, _, text = spec.partition("=")
        if not name or not text:
            sys.exit(f"expect_lines: cannot read --fail {spec}")
        expected.append([name, plain(text), False])

    results = []
    summary = None
    for line in open(args.log).read().splitlines():
        match = LINE.match(line)
        if match:
            results.append(match.groups())
            print(line)
        elif line.startswith("check_floorplan:") or line.startswith("      chain"):
            print(line)
            if line.startswith("check_floorplan:"):
                summary = line

    problems = []
    fails = [result for result in results if result[0] == "FAIL"]
    if expected:
        if args.status != 1:
            problems.append(f"the check exited with {args.status}, not 1")
        if not summary or not re.match(rf"check_floorplan: {len(fails)} checks failed on ", summary):
            problems.append(f"the run does not end in its line for {len(fails)} failed checks")
    else:
        if args.status != 0:
            problems.append(f"the check exited with {args.status}, not 0")
        if not summary or not summary.startswith("check_floorplan: all checks passed on "):
            problems.append("the run does not end in its pass line")
    for name in args.require:
        if not any(result[1] == name for result in results):
            problems.append(f"no line for the check {name}")
    for _, name, detail in fails:
        for item in plain(detail).split("; "):
            hits = [entry for entry in expected if entry[0] == name and entry[1] in item]
            if not hits:
                problems.append(f"{name} fails for a reason that the case did not plant: {item}")
            for entry in hits:
                entry[2] = True
    for name, text, met in expected:
        if not met:
            problems.append(f"no failing {name} line names {text}")

    if problems:
        for problem in problems:
            print(f"expect_lines: {problem}")
        print(f"expect_lines: {args.log} is not the expected result")
        sys.exit(1)
    what = f"fails on {', '.join(sorted({entry[0] for entry in expected}))} alone" if expected else "passes"
    print(f"expect_lines: as expected, the check {what} ({len(results)} lines)")


if __name__ == "__main__":
    main()
