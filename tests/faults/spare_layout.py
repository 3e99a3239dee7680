#!/usr/bin/env python3
"""Writes a copy of a DEF with one planted error in the spare cells, for the spare check's
fault runs (make check-spares-fault). Each fault must make the check fail:

  moved_into_macro  the first spare flop of island 0_0 moved onto the first macro
  tie_opened        the last input on the first tie net of island 0_0 taken off it
  missing_cell      the first spare gate of island 1_1 removed from the layout

Usage: spare_layout.py FAULT IN.def OUT.def
"""
import re
import sys


def fail(message):
    print(f"spare_layout: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 4:
        fail(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    if fault == "moved_into_macro":
        macro = re.search(r"^\s*- \S+ fakeram\S* \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text, re.M)
        flop = re.search(r"^(\s*- spare_0_0_\d+_SDFH\w* \S+ \+ \w+ \( )(\d+) (\d+)( \))", text, re.M)
        if not macro or not flop:
            fail("no macro or no spare flop of island 0_0 in the DEF")
        x, y = int(macro.group(1)) + 5000, int(macro.group(2)) + 5000
        text = text[:flop.start()] + f"{flop.group(1)}{x} {y}{flop.group(4)}" + text[flop.end():]
    elif fault == "tie_opened":
        net = re.search(r"^(\s*- spare_0_0_tie_lo0 )(.*?)(\+ USE|;)", text, re.M | re.S)
        if not net:
            fail("no tie net spare_0_0_tie_lo0 in the DEF")
        pins = re.findall(r"\( \S+ \S+ \)", net.group(2))
        if len(pins) < 2:
            fail("the tie net has no load")
        body = net.group(2)
        cut = body.rindex(pins[-1])
        body = body[:cut] + body[cut + len(pins[-1]):]
        text = text[:net.start()] + net.group(1) + body + net.group(3) + text[net.end():]
    elif fault == "missing_cell":
        cell = re.search(r"^\s*- (spare_1_1_\d+_(?:NAND2|NOR2|AND2|OR2)\w*) \S+ .*?;\n", text, re.M)
        if not cell:
            fail("no spare gate of island 1_1 in the DEF")
        name = cell.group(1)
        text = text[:cell.start()] + text[cell.end():]
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
        text = re.sub(r"\( " + re.escape(name) + r" \S+ \)\s*", "", text)
    else:
        fail(f"unknown fault {fault}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
