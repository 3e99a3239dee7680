#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VALUE = r"(-?\d+\.\d{3}|none)"
LINE = re.compile(rf"^(ideal|driven) (\S+) (in|out) (\S+) {VALUE} {VALUE} {VALUE} {VALUE}$")
KINDS = {
    ("in", 0): "input setup", ("in", 1): "input setup",
    ("in", 2): "input hold", ("in", 3): "input hold",
    ("out", 0): "clock to output, late", ("out", 1): "clock to output, late",
    ("out", 2): "clock to output, early", ("out", 3): "clock to output, early",
}
EDGES = ("rise", "fall", "rise", "fall")


def read_ports(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        point, port, direction, clock = match.group(1, 2, 3, 4)
        values = [None if value == "none" else float(value) for value in match.group(5, 6, 7, 8)]
        ports[(point, port)] = (direction, clock, values)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def compare(name, flat, model, skip, pessimism, optimism, failures):
    worst = {}
    for key in sorted(set(flat) | set(model)):
        point, port = key
        if key not in model or key not in flat:
            failures.append(f"{name}: {point} {port} is only in the {'flat' if key in flat else 'model'} timing")
            continue
        if port in skip:
            continue
        direction, clock, flat_values = flat[key]
        model_direction, model_clock, model_values = model[key]
        if (direction, clock) != (model_direction, model_clock):
            failures.append(f"{name}: {point} {port} is {direction} on {clock} flat, {model_direction} on {model_clock} in the model")
            continue
        for index, (flat_slack, model_slack) in enumerate(zip(flat_values, model_values)):
            kind = KINDS[(direction, index)]
            if (flat_slack is None) != (model_slack is None):
                failures.append(f"{name}: {point} {port} {kind} {EDGES[index]} has an arc only in the {'model' if flat_slack is None else 'flat timing'}")
                continue
            if flat_slack is None:
                continue
            # positive: the model promises more slack than the netlist has
            difference = model_slack - flat_slack
            low, high = worst.get((point, kind), (None, None))
            if low is None or difference < low[0]:
                low = (difference, f"{port} {EDGES[index]}")
            if high is None or difference > high[0]:
                high = (difference, f"{port} {EDGES[index]}")
            worst[(point, kind)] = (low, high)
            if difference < -pessimism or difference > optimism:
                failures.append(f"{name}: {point} {port} {kind} {EDGES[index]}: model {model_slack:.3f} ps, flat {flat_slack:.3f} ps")
    for (point, kind), (low, high) in sorted(worst.items()):
        print(f"{name:14} {point:7} {kind:23} {low[0]:8.3f} {low[1]:28} {high[0]:8.3f} {high[1]}")
    if not worst:
        failures.append(f"{name}: no arc compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--pessimism-ps", type=float, required=True)
    parser.add_argument("--optimism-ps", type=float, required=True)
    args = parser.parse_args()

    failures = []
    print(f"{'model':14} {'point':7} {'arc':23} {'most pessimistic, ps':37} most optimistic, ps")
    for view in args.views:
        try:
            flat = read_ports(args.results / f"{view}_flat.txt")
            model = read_ports(args.results / f"{view}_model.txt")
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for port in args.skip:
            if not any(key[1] == port for key in flat):
                failures.append(f"{view}: the skipped port {port} does not exist")
        compare(view, flat, model, set(args.skip), args.pessimism_ps, args.optimism_ps, failures)

    if args.skip:
        print(f"not compared: {' '.join(args.skip)}")
    print(f"allowed: model slack up to {args.pessimism_ps} ps below and {args.optimism_ps} ps above the flat timing")
    for failure in failures:
        print(f"FAIL {failure}")
    print("timing models: " + ("failed" if failures else "within the tolerance"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
