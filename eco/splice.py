#!/usr/bin/env python3
"""Put the routed changed nets of the ECO into its DEF, and hold every other net to the base.

The open DEF has the ECO's connections, with the wires of each net that is routed afresh removed;
the routed DEF comes from the session that routed those nets and the stubs with every other net
held as special wiring. A net routed afresh takes its wires from the routed DEF, and a net that only
gained pins keeps its own and takes its stub's wires too. The script stops if any other net's
entry differs from the base layout's, if a kept net's wires differ from the base, if a routed net
or stub is missing or unrouted, or if the via definitions differ.
"""
import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS)\b", line)
        if match:
            start = (match.group(1), number)
        elif start and line.startswith(f"END {start[0]}"):
            found[start[0]] = (start[1], number)
            start = None
    return lines, found


def entries(lines, span):
    """Net entries of a NETS section by name, each the list of its lines."""
    result = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"splice: unexpected line in NETS: {line.rstrip()}")
        result[current].append(line)
    return result, order


def split(entry):
    """The header lines of a net entry (name, pins, properties) and its wiring lines."""
    for number, line in enumerate(entry):
        if line.lstrip().startswith("+ ROUTED"):
            return entry[:number], entry[number:]
    return entry, []


def bare(lines):
    """Lines without the statement's closing semicolon."""
    text = "".join(lines).rstrip()
    return text[:-1].rstrip() if text.endswith(";") else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--open", required=True, help="DEF with the ECO's connections")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="the changed nets, as eco/eco.tcl lists them")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modes = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                if fields[0] not in ("route", "stub") or len(fields) < 2:
                    raise SystemExit(f"splice: unreadable line in {args.nets}: {line.rstrip()}")
                modes[fields[1]] = fields[0]
    base_lines, base_sections = sections(args.base)
    open_lines, open_sections = sections(args.open)
    routed_lines, routed_sections = sections(args.routed)
    for name, found in (("base", base_sections), ("open", open_sections), ("routed", routed_sections)):
        if set(found) != {"VIAS", "NETS"}:
            raise SystemExit(f"splice: the {name} DEF lacks a VIAS or NETS section")

    def vias(lines, found):
        first, last = found["VIAS"]
        return lines[first:last + 1]

    if vias(open_lines, open_sections) != vias(routed_lines, routed_sections):
        raise SystemExit("splice: the routing session changed the via definitions")

    base, _ = entries(base_lines, base_sections["NETS"])
    opened, order = entries(open_lines, open_sections["NETS"])
    routed, _ = entries(routed_lines, routed_sections["NETS"])

    problems = []
    merged = {}
    for name, mode in modes.items():
        source = name if mode == "route" else f"{name}__eco_stub"
        if name not in opened:
            problems.append(f"changed net {name} is missing from the open DEF")
            continue
        if source not in routed:
            problems.append(f"{source} is missing from the routed DEF")
            continue
        header, wiring = split(opened[name])
        _, new = split(routed[source])
        if not new:
            problems.append(f"{source} is not routed")
            continue
        new = [new[0].replace("+ ROUTED", "NEW", 1) if mode == "stub" else new[0]] + new[1:]
        if mode == "route":
            if wiring:
                problems.append(f"{name} kept wires that it should have lost")
            if bare(header) != bare(split(routed[name])[0]):
                problems.append(f"{name} has other pins in the routed DEF")
            merged[name] = [bare(header) + "\n"] + new
        else:
            if name not in base or split(base[name])[1] != wiring:
                problems.append(f"{name} does not keep the wires of the base layout")
                continue
            merged[name] = header + [bare(wiring) + "\n"] + new
    held = 0
    for name in order:
        if name in modes:
            continue
        if name not in base:
            problems.append(f"net {name} is not in the base layout")
        elif opened[name] != base[name]:
            problems.append(f"net {name} differs from the base layout")
        else:
            held += 1
    if problems:
        for problem in problems[:20]:
            print(f"splice: {problem}", file=sys.stderr)
        raise SystemExit(f"splice: {len(problems)} problems")

    first, last = open_sections["NETS"]
    body = []
    for name in order:
        body.extend(merged[name] if name in merged else opened[name])
    with open(args.output, "w") as handle:
        handle.writelines(open_lines[:first + 1] + body + open_lines[last:])
    stubs = sum(1 for mode in modes.values() if mode == "stub")
    print(f"splice: {len(modes) - stubs} nets routed afresh, {stubs} joined by stubs, "
          f"{held} nets held as in the base layout")


if __name__ == "__main__":
    main()
