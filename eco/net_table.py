#!/usr/bin/env python3
"""Table of the ECO's changed nets from its DEF: pins, routing, and wire length and vias by layer.

Wire length counts each routed segment centre line; vias are counted by their cut layer (V1 joins
M1 and M2). For a net joined by a stub, the length and vias are those of the ECO'd DEF less those
of the base DEF, so they are the stub's alone.
"""
import argparse
import collections
import re


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    name = None
    for line in text[start:end].split("\n")[1:]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            found[name] = []
        if name:
            found[name].append(line)
    return found


def measure(lines):
    length = collections.Counter()
    vias = collections.Counter()
    pins = []
    for line in lines:
        pins += re.findall(r"\( (\S+) (\w+) \)", line) if "ROUTED" not in line and "NEW" not in line else []
        for layer, x1, y1, rest in re.findall(r"(?:ROUTED|NEW) (M\d)\s+\( (\d+) (\d+) \)(.*)", line):
            second = re.match(r"\s*\( (\S+) (\S+)(?: \d+)? \)", rest)
            if second:
                x2 = int(x1) if second.group(1) == "*" else int(second.group(1))
                y2 = int(y1) if second.group(2) == "*" else int(second.group(2))
                length[layer] += abs(x2 - int(x1)) + abs(y2 - int(y1))
            via = re.search(r"\b(VIA(\d)\d)\b", rest)
            if via:
                vias[f"V{via.group(2)}"] += 1
    return length, vias, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's list of changed nets")
    args = parser.parse_args()
    base = nets(args.base)
    eco = nets(args.eco)
    print(f"{'net':24} {'routing':8} {'pins':>4} {'um':>7}  by layer (um), vias")
    total = collections.Counter()
    total_vias = collections.Counter()
    for line in open(args.nets):
        mode, name = line.split()[:2]
        length, vias, pins = measure(eco[name])
        if mode == "stub":
            old_length, old_vias, _ = measure(base[name])
            length.subtract(old_length)
            vias.subtract(old_vias)
        total.update(length)
        total_vias.update(vias)
        layers = " ".join(f"{layer} {value / 1000:.1f}" for layer, value in sorted(length.items()) if value)
        cuts = " ".join(f"{layer} {value}" for layer, value in sorted(vias.items()) if value)
        print(f"{name:24} {mode:8} {len(pins):4} {sum(length.values()) / 1000:7.1f}  {layers}; {cuts}")
    layers = " ".join(f"{layer} {value / 1000:.1f}" for layer, value in sorted(total.items()) if value)
    cuts = " ".join(f"{layer} {value}" for layer, value in sorted(total_vias.items()) if value)
    print(f"{'all':24} {'':8} {'':4} {sum(total.values()) / 1000:7.1f}  {layers}; {cuts}")


if __name__ == "__main__":
    main()
