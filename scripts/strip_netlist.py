#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check against the RTL.

Each output port named by --remove-port becomes an inner wire of the top module, so that the
cells that drove it stay and their net is no longer seen outside. Cells with no connection at all
(taps, fill) are left out, because the check is set to refuse any cell that it would drop itself.
With --rename, registers that an ECO built from spare flops take the names of the RTL registers
that they implement, so that the check pairs them by name; the pairing is still proved.
"""

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"strip_netlist: {message}")


def top_module(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {top} has no end")
    return header, end


def remove_port(text, top, port):
    header, end = top_module(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        fail(f"port {port} is listed {names.count(port)} times in {top}")
    names.remove(port)
    new_header = text[header.start():header.start(1)] + ", ".join(names) + text[header.end(1):header.end()]

    body = text[header.end():end]
    width = r"(?:\[[^\]]+\]\s*)?"
    output = re.compile(r"^(\s*)output\s+(?:wire\s+)?(" + width + ")" + re.escape(port) + r"\s*;[^\n]*\n", re.M)
    wire = re.compile(r"^\s*wire\s+" + width + re.escape(port) + r"\s*;", re.M)
    found = output.findall(body)
    if len(found) != 1:
        fail(f"{len(found)} output declarations of {port} in {top}")
    # a netlist that also declares the port's net as a wire keeps that declaration alone
    if wire.search(body):
        body = output.sub("", body)
    else:
        body = output.sub(lambda match: f"{match.group(1)}wire {match.group(2)}{port};\n", body)

    return text[:header.start()] + new_header + body + text[end:]


def drop_unconnected(text):
    dropped = collections.Counter()

    def drop(match):
        if match.group(1) == "module":
            return match.group(0)
        dropped[match.group(1)] += 1
        return ""

    text = re.sub(r"^[ \t]*([A-Za-z_]\w*)[ \t]+\\?\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", drop, text, flags=re.M)
    return text, dropped


def rename_instances(text, path):
    with open(path) as listing:
        pairs = [line.split()[:2] for line in listing if line.strip() and not line.startswith("#")]
    for old, new in pairs:
        pattern = re.compile(r"^([ \t]*[A-Za-z_]\w*[ \t]+)" + re.escape(old) + r"([ \t]*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            fail(f"instance {old} found {count} times")
        print(f"strip_netlist: {old} named {new}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename", help="file of lines 'INSTANCE NEW_NAME'")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    if args.rename:
        text = rename_instances(text, args.rename)
    text, dropped = drop_unconnected(text)
    for cell, count in sorted(dropped.items()):
        print(f"strip_netlist: {count} unconnected {cell} left out")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
