#!/usr/bin/env python3
"""Hold at the fast corner as the hold ECO timed it, beside sign-off's figures for the same ends.

The ECO's table (flow/hold_eco.tcl writes it) lists, for each mode, every end under its listing
bound and the ends that the ECO gave delay cells, on its last extraction. Sign-off's table is its
timing run's sta.tsv at the fast corner of each mode. Compared are the ECO's ends and sign-off's
worst hold ends of each mode. The check fails where the ECO read an end more than the tolerance
better than sign-off did (its margin would then be eaten by the difference), where a compared
end is missing from either table, and on any line that it cannot read.

With sign-off's hold path reports at the fast corner (--signoff-paths), the script also sets the
port reference side by side: the register that the port delays count from (the constraints'
at_mean_arrival) and its early clock arrival, in the ECO's table (its reference lines) and in the
first path from an input port of sign-off's report (times in ns there, four decimals, so 0.1 ps).
Where the two timers count from different registers, every port input launches earlier or later
by the difference of the arrivals; the ends that start at a port are listed with that difference
taken out. A mode given with --signoff-paths fails where either side has no reference.
"""
import re
import argparse
import os
import sys


class TableError(Exception):
    pass


def read_eco(path):
    """(mode -> end -> (kind, slack in ps), mode -> (reference pin, early arrival in ps))"""
    if not os.path.isfile(path):
        raise TableError(f"{path} missing")
    table = {}
    references = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["mode", "kind", "end", "slack_ps"]:
                header = True
                continue
            if len(fields) != 4 or fields[1] not in ("eco", "listed", "reference"):
                raise TableError(f"{path}:{number}: cannot read {line!r}")
            try:
                slack = float(fields[3])
            except ValueError:
                raise TableError(f"{path}:{number}: time {fields[3]!r} is not a number")
            mode, kind, end = fields[:3]
            if kind == "reference":
                if mode in references:
                    raise TableError(f"{path}:{number}: a second reference line for {mode}")
                references[mode] = (end, slack)
                continue
            ends = table.setdefault(mode, {})
            if end in ends and ends[end][0] == "eco":
                kind = "eco"
            ends[end] = (kind, min(slack, ends.get(end, (kind, slack))[1]))
    if not header:
        raise TableError(f"{path} has no header line")
    return table, references


REFERENCE = re.compile(r"(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(")


def read_reference(path):
    """(reference pin, early arrival in ps) from the first path of a report that starts at an input port"""
    if not os.path.isfile(path):
        raise TableError(f"{path} missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        if "input external delay" not in line:
            continue
        match = REFERENCE.search(lines[number - 1]) if number else None
        if not match:
            raise TableError(f"{path}:{number}: no reference register before the input delay: {lines[number - 1]!r}")
        return match.group(2), float(match.group(1)) * 1000.0
    raise TableError(f"{path} holds no path from an input port")


def read_signoff(path):
    """end -> (slack in ps, start) for the hold lines of sign-off's table"""
    if not os.path.isfile(path):
        raise TableError(f"{path} missing")
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: cannot read hold line {line.rstrip()!r}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise TableError(f"{path}:{number}: slack {fields[4]!r} is not a number")
            end = fields[5]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, fields[6])
    if not ends:
        raise TableError(f"{path} holds no hold line")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--eco", required=True, help="the hold ECO's table")
    parser.add_argument("--signoff", required=True, action="append", metavar="MODE=STA_TSV",
                        help="sign-off's timing table at the fast corner of a mode")
    parser.add_argument("--signoff-paths", action="append", default=[], metavar="MODE=HOLD_RPT",
                        help="sign-off's hold path report at the fast corner of a mode, for the port reference")
    parser.add_argument("--worst", type=int, default=20, help="sign-off's worst ends compared per mode")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="how much better than sign-off the ECO may read an end")
    parser.add_argument("--margin-ps", type=float, required=True, help="the ECO's hold margin")
    parser.add_argument("--out", help="the comparison table, tab-separated")
    args = parser.parse_args()

    problems = []
    rows = []
    try:
        eco, eco_references = read_eco(args.eco)
        signoff = {}
        for item in args.signoff:
            mode, _, path = item.partition("=")
            if not path:
                raise TableError(f"--signoff {item!r} is not MODE=PATH")
            signoff[mode] = read_signoff(path)
        signoff_references = {}
        for item in args.signoff_paths:
            mode, _, path = item.partition("=")
            if not path:
                raise TableError(f"--signoff-paths {item!r} is not MODE=PATH")
            if mode not in signoff:
                raise TableError(f"--signoff-paths names {mode}, which no --signoff gives")
            signoff_references[mode] = read_reference(path)
            if mode not in eco_references:
                raise TableError(f"{args.eco} has no reference line for {mode} (sign-off's: "
                                 f"{signoff_references[mode][0]} at {signoff_references[mode][1]:.1f} ps)")
    except TableError as error:
        print(f"HOLD CORRELATION FAIL: {error}")
        return 1

    for mode, ends in signoff.items():
        listed = eco.get(mode)
        if listed is None:
            problems.append(f"{mode}: the ECO's table has no line for this mode")
            continue
        worst = sorted(ends, key=lambda end: ends[end][0])[:args.worst]
        compared = [end for end in listed if listed[end][0] == "eco"]
        compared += [end for end in worst if end not in compared]
        for end in compared:
            kind = "eco" if end in listed and listed[end][0] == "eco" else "worst"
            if end not in ends:
                problems.append(f"{mode}: {end} has no hold line in sign-off's table")
                continue
            if end not in listed:
                problems.append(f"{mode}: {end} (sign-off {ends[end][0]:.2f} ps) is not in the ECO's table")
                continue
            difference = listed[end][1] - ends[end][0]
            rows.append((mode, kind, end, ends[end][1], listed[end][1], ends[end][0], difference))
            if difference > args.tolerance_ps:
                problems.append(f"{mode}: {end} read {difference:.2f} ps better by the ECO than by sign-off")

    print(f"{'mode':6} {'kind':5} {'ECO ps':>8} {'sign-off':>8} {'diff':>6}  end (start)")
    for mode, kind, end, start, eco_slack, signoff_slack, difference in rows:
        print(f"{mode:6} {kind:5} {eco_slack:8.2f} {signoff_slack:8.2f} {difference:+6.2f}  {end} ({start})")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# written by scripts/hold_correlation.py\n")
            handle.write("mode\tkind\tend\tstart\teco_ps\tsignoff_ps\tdifference_ps\n")
            for mode, kind, end, start, eco_slack, signoff_slack, difference in rows:
                handle.write(f"{mode}\t{kind}\t{end}\t{start}\t{eco_slack:.3f}\t{signoff_slack:.3f}\t{difference:.3f}\n")
    if not rows:
        problems.append("no end was compared")
    else:
        differences = [row[6] for row in rows]
        worst_signoff = min(row[5] for row in rows)
        print(f"{len(rows)} ends compared: ECO minus sign-off from {min(differences):+.2f} to "
              f"{max(differences):+.2f} ps (tolerance {args.tolerance_ps:+.2f}); margin {args.margin_ps:.2f} ps, "
              f"worst sign-off hold of these ends {worst_signoff:.2f} ps")
    for mode, (signoff_pin, signoff_time) in signoff_references.items():
        eco_pin, eco_time = eco_references[mode]
        offset = eco_time - signoff_time
        same = "the same register" if eco_pin == signoff_pin else "another register"
        print(f"port reference, {mode}: the ECO counts port delays from {eco_pin} at {eco_time:.3f} ps, sign-off "
              f"from {same}, {signoff_pin} at {signoff_time:.1f} ps (early clock arrival at the fast corner): "
              f"port inputs launch {offset:+.2f} ps later in the ECO's timing")
        ported = [row[6] - offset for row in rows if row[0] == mode and "/" not in row[3]]
        others = [row[6] for row in rows if row[0] == mode and "/" in row[3]]
        if ported:
            print(f"  {len(ported)} ends that start at a port: ECO minus sign-off less the reference's {offset:+.2f} ps "
                  f"from {min(ported):+.2f} to {max(ported):+.2f} ps")
        if others:
            print(f"  {len(others)} ends that start at a register: ECO minus sign-off from {min(others):+.2f} "
                  f"to {max(others):+.2f} ps")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("HOLD CORRELATION FAIL")
        return 1
    print("HOLD CORRELATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
