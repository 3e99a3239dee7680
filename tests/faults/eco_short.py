#!/usr/bin/env python3
"""Plant a short in a copy of the ECO'd DEF: the first routed segment of one changed net is
copied into the wiring of another, so that the two nets overlap. The design-rule check of the
ECO'd layout must fail on it."""
import re
import sys

source, target, nets = sys.argv[1:4]
names = [line.split()[1] for line in open(nets) if line.split()[:1] == ["route"]]
text = open(source).read()
segment = None
for name in names:
    match = re.search(r"\n    - " + re.escape(name) + r" .*?\n\s+\+ ROUTED (M\d [^\n]*?\) \( [^\n]*?\))", text, re.S)
    if match:
        segment, donor = match.group(1), name
        break
if segment is None:
    sys.exit("eco_short: no routed segment among the changed nets")
victim = next(name for name in names if name != donor)
start = text.index(f"\n    - {victim} ")
end = text.index(";", text.index("+ ROUTED", start))
text = text[:end] + f"\n      NEW {segment} " + text[end:]
open(target, "w").write(text)
print(f"eco_short: {donor}'s segment {segment} copied into {victim}")
