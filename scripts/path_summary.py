#!/usr/bin/env python3
"""Tabulates the worst setup paths of a timing report: start, end, logic depth and slack."""
import re
import sys

PIN = re.compile(r"^\s*(?:\d+\s+)?-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+(?: \S+)?)\n", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        arrival = block.split("data arrival time")[0]
        pins = [m.groups() for m in map(PIN.match, arrival.splitlines()) if m]
        # the launching clock pin and the ending data pin are not logic levels
        depth = max(len(pins) - 2, 0)
        yield start, end, group, depth, float(slack.group(1)) if slack else None


def main():
    with open(sys.argv[1]) as report:
        text = report.read()
    rows = list(paths(text))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no path found")
    print(f"{'slack_ps':>9} {'depth':>5}  {'group':<10} startpoint -> endpoint")
    for start, end, group, depth, slack in sorted(rows, key=lambda row: row[4]):
        print(f"{slack:9.1f} {depth:5d}  {group:<10} {start} -> {end}")


main()
