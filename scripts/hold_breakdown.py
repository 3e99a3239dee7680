#!/usr/bin/env python3
"""Sorts hold endpoints and hold buffers into classes and prints a reStructuredText table.

Usage: hold_breakdown.py ENDPOINTS.tsv BUFFERS.tsv MARGIN_PS

ENDPOINTS.tsv and BUFFERS.tsv are written by scripts/hold_breakdown.tcl: the first from the
database before hold repair, the second from the finished layout. An endpoint needs repair when
its hold slack at the fast corner lies below MARGIN_PS, the repair step's hold margin. For each
class the table gives the endpoints, those that need repair, the worst and the median slack,
the median clock arrival at the launching and at the capturing register of those that need
repair, their median skew (capture minus launch, less the common path's pessimism), and the
hold buffers that serve the class in the finished layout. A buffer whose fan-out reaches
endpoints of several classes is counted once, in a row of its own. The fan-out may also end on
pins that have no check, such as an unused adder output; those are counted and left out, but a
buffer that reaches no hold endpoint at all stops the script.
"""
import csv
import re
import statistics
import sys
from collections import defaultdict

GROUPS = ["address", "data", "write_enable", "chip_enable"]


def endpoint_class(row):
    kind, cls, start = row["kind"], row["class"], row["startpoint"]
    from_port = "/" not in start
    if kind == "sram":
        macro, group = cls.split(" ")
        match = re.match(r"g_bank\[(\d)\]\.u_(\w+)_ram$", macro)
        if not match:
            raise ValueError(f"unknown SRAM instance {macro}")
        return ("sram", match.group(2), group, match.group(1))
    if kind == "flop" and cls in ("scan_in", "data"):
        return ("flop", cls, "input port" if from_port else "register")
    if kind == "flop":
        return ("flop", cls, "")
    if kind == "gate":
        return ("gate", cls)
    if kind == "port":
        return ("port",)
    return ("other", cls)


def label(key):
    if key[0] == "sram":
        _, ram, group, bank = key
        return f"{ram} SRAM, bank {bank}, {group.replace('_', ' ')}"
    if key[0] == "sram-shared":
        _, ram, group = key
        return f"{ram} SRAM, both banks, {group.replace('_', ' ')}"
    if key[0] == "flop":
        name = {"scan_in": "scan input (SI)", "data": "data input (D)", "scan_enable": "scan enable (SE)"}
        text = name.get(key[1], key[1])
        return f"{text}, from {'an' if key[2] == 'input port' else 'a'} {key[2]}" if key[2] else text
    if key[0] == "gate":
        return key[1]
    if key[0] == "port":
        return "output port"
    if key[0] == "several":
        return "several classes"
    return f"other: {key[1]}"


def order(key):
    rank = {"sram": 0, "sram-shared": 1, "flop": 2, "gate": 3, "port": 4, "other": 5, "several": 6}[key[0]]
    if key[0] in ("sram", "sram-shared"):
        return (rank, key[1], GROUPS.index(key[2]), key[3] if len(key) > 3 else "")
    return (rank,) + tuple(str(part) for part in key[1:])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    endpoints_file, buffers_file, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    classes = defaultdict(list)
    class_of = {}
    with open(endpoints_file) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold breakdown: no endpoint in {endpoints_file}")
    for row in rows:
        key = endpoint_class(row)
        classes[key].append(row)
        class_of[row["pin"]] = key

    buffers = defaultdict(int)
    masters = defaultdict(int)
    unknown = []
    with open(buffers_file) as handle:
        buffer_rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in buffer_rows:
        masters[row["master"]] += 1
        served = row["served"].split()
        keys = set()
        for pin in served:
            if pin not in class_of:
                unknown.append((row["buffer"], pin))
                continue
            keys.add(class_of[pin])
        if not keys:
            sys.exit(f"hold breakdown: buffer {row['buffer']} serves no known endpoint ({served})")
        if len(keys) == 1:
            buffers[keys.pop()] += 1
        elif all(key[0] == "sram" for key in keys) and len({key[1:3] for key in keys}) == 1:
            key = next(iter(keys))
            buffers[("sram-shared", key[1], key[2])] += 1
        else:
            buffers[("several",)] += 1

    header = ["Class", "Endpoints", "Below margin", "Worst slack", "Median slack",
              "Launch clock", "Capture clock", "Skew", "Hold buffers"]
    table = []
    totals = [0, 0, 0]
    for key in sorted(set(classes) | set(buffers), key=order):
        members = classes.get(key, [])
        need = [row for row in members if float(row["slack_ps"]) < margin]
        cells = [label(key), str(len(members)) if members else "", str(len(need)) if members else ""]
        if members:
            slacks = [float(row["slack_ps"]) for row in members]
            cells += [f"{min(slacks):.1f}", f"{statistics.median(slacks):.1f}"]
        else:
            cells += ["", ""]
        if need:
            launch = statistics.median(float(row["launch_ps"]) for row in need)
            capture = statistics.median(float(row["capture_ps"]) for row in need)
            skew = statistics.median(float(row["capture_ps"]) + float(row["crpr_ps"]) - float(row["launch_ps"])
                                     for row in need)
            cells += [f"{launch:.1f}", f"{capture:.1f}", f"{skew:.1f}"]
        else:
            cells += ["", "", ""]
        cells.append(str(buffers.get(key, 0)))
        totals[0] += len(members)
        totals[1] += len(need)
        totals[2] += buffers.get(key, 0)
        table.append(cells)
    table.append(["total", str(totals[0]), str(totals[1]), "", "", "", "", "", str(totals[2])])

    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    if unknown:
        print(f"Left out: {len(unknown)} pins without a hold check in the buffers' fan-out, such as "
              f"{unknown[0][1]} behind {unknown[0][0]}.")
    print("Hold buffers by cell: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
