#!/usr/bin/env python3
import argparse
import json
import re
import sys

REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
DESIGN_SCOPE = "rce_freeze_tb.u_bench.dut"
MIN_STALLED_EDGES = 200


class CheckError(Exception):
    pass


def pattern_regex(pattern):
    # a trailing ".*" covers everything below an instance, any other "*" stays within
    # one name level, and brackets are literal
    below = pattern.endswith(".*")
    if below:
        pattern = pattern[:-2]
    parts = [re.escape(piece) for piece in pattern.split("*")]
    text = "[^.]*".join(parts)
    if below:
        text += r"\..+"
    return re.compile(text + "$")


def read_exceptions(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                raise CheckError(f"{path} line {number}: a pattern needs a reason")
            rules.append((fields[0], pattern_regex(fields[0]), fields[1]))
    if not rules:
        raise CheckError(f"{path}: no exceptions read")
    return rules


def read_registers(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if "rce" not in modules:
        raise CheckError(f"{path}: no module rce")
    top = modules["rce"]

    names = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                position = offset + (width - 1 - index if upto else index)
                names[bit] = (name, position, width, offset)

    registers = {}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind.startswith("$mem"):
            continue
        if kind not in REGISTER_CELLS:
            if kind.startswith("$") and ("ff" in kind or "latch" in kind):
                raise CheckError(f"{path}: register cell {cell_name} of unknown type {kind}")
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                raise CheckError(f"{path}: a bit of register cell {cell_name} has no name")
            name, position, width, offset = names[bit]
            registers.setdefault(name, {"width": width, "offset": offset, "bits": set()})
            registers[name]["bits"].add(position)

    memories = {}
    for name, memory in top.get("memories", {}).items():
        memories[name] = {"width": int(memory["width"]), "size": int(memory["size"]),
                          "offset": int(memory.get("start_offset", 0))}
    return registers, memories


def exception_for(name, rules):
    for pattern, regex, reason in rules:
        if regex.match(name):
            return pattern
    return None


def read_header(handle):
    scope = []
    variables = {}
    for line in handle:
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            code = fields[3]
            width = int(fields[2])
            name = ".".join(scope + [fields[4]])
            variables[name] = (code, width)
        elif line.startswith("$enddefinitions"):
            return variables
    raise CheckError("the dump ends inside its header")


def check(arguments):
    rules = read_exceptions(arguments.exceptions)
    registers, memories = read_registers(arguments.netlist)

    total_bits = sum(len(entry["bits"]) for entry in registers.values())
    total_bits += sum(memory["width"] * memory["size"] for memory in memories.values())
    if total_bits == 0:
        raise CheckError("synthesis lists no register")

    with open(arguments.dump) as handle:
        variables = read_header(handle)

        # map every register bit to a dump variable and a character position
        prefix = DESIGN_SCOPE + "."
        watched = {}
        checked_bits = 0
        exempt_bits = 0
        used_rules = set()
        missing = []

        def watch(name, variable, bits, width):
            code, dump_width = variables[variable]
            if dump_width != width:
                raise CheckError(f"{variable} is {dump_width} bits in the dump, {width} in synthesis")
            entry = watched.setdefault(code, {"name": name, "width": dump_width, "bits": set()})
            entry["bits"].update(width - 1 - bit for bit in bits)

        for name, entry in sorted(registers.items()):
            pattern = exception_for(name, rules)
            if pattern is not None:
                exempt_bits += len(entry["bits"])
                used_rules.add(pattern)
                continue
            variable = prefix + name
            if variable in variables:
                watch(name, variable, [bit - entry["offset"] for bit in entry["bits"]], entry["width"])
                checked_bits += len(entry["bits"])
                continue

            # an unpacked array that synthesis joined into one vector keeps its elements
            # apart in the dump, and a whole register needs no bit order between them
            elements = []
            while f"{variable}[{len(elements)}]" in variables:
                elements.append(f"{variable}[{len(elements)}]")
            widths = [variables[element][1] for element in elements]
            if not elements or sum(widths) != entry["width"]:
                missing.append(name)
                continue
            if len(entry["bits"]) != entry["width"]:
                raise CheckError(f"{name} is an array with only some bits in registers")
            for element, width in zip(elements, widths):
                watch(element[len(prefix):], element, range(width), width)
            checked_bits += entry["width"]
        for name, memory in sorted(memories.items()):
            pattern = exception_for(name, rules)
            if pattern is not None:
                exempt_bits += memory["width"] * memory["size"]
                used_rules.add(pattern)
                continue
            for word in range(memory["offset"], memory["offset"] + memory["size"]):
                variable = f"{prefix}{name}[{word}]"
                if variable not in variables:
                    missing.append(f"{name}[{word}]")
                    continue
                watch(f"{name}[{word}]", variable, range(memory["width"]), memory["width"])
                checked_bits += memory["width"]

        if missing:
            raise CheckError(f"{len(missing)} registers are not in the dump: {', '.join(missing[:10])}")
        if checked_bits + exempt_bits != total_bits:
            raise CheckError(f"{checked_bits} checked and {exempt_bits} exempt bits, but synthesis has {total_bits}")
        unused = [pattern for pattern, _, _ in rules if pattern not in used_rules]
        if unused:
            raise CheckError(f"exceptions that match no register: {', '.join(unused)}")

        # stall copies and the clock
        stall_codes = set()
        for variable in variables:
            if variable.startswith(prefix) and variable.endswith("_flags.stall"):
                stall_codes.add(variables[variable][0])
        if not stall_codes:
            raise CheckError("no stall flag copy in the dump")
        clock = prefix + "clk"
        if clock not in variables:
            raise CheckError("no clk in the dump")
        clock_code = variables[clock][0]

        # walk the value changes
        values = {}
        stalled_edges = 0
        edges = 0
        violations = {}
        moved_in_stall = 0
        toggled = set()
        pending = {}

        def settle():
            nonlocal stalled_edges, edges, moved_in_stall
            rising = clock_code in pending and pending[clock_code] == "1" and values.get(clock_code) == "0"
            stalled = any(values.get(code) == "1" for code in stall_codes)
            if rising:
                edges += 1
                if stalled:
                    stalled_edges += 1
            for code, value in pending.items():
                old = values.get(code)
                entry = watched.get(code)
                if entry is not None and old is not None:
                    width = entry["width"]
                    value_bits = value.rjust(width, "x" if value[0] in "xz" else "0")
                    old_bits = old.rjust(width, "x" if old[0] in "xz" else "0")
                    for position in entry["bits"]:
                        if value_bits[position] != old_bits[position]:
                            toggled.add((code, position))
                            if rising and stalled:
                                moved_in_stall += 1
                                name = f"{entry['name']}[{width - 1 - position}]"
                                violations.setdefault(entry["name"], (time, name))
                values[code] = value
            pending.clear()

        time = 0
        for line in handle:
            if not line or line[0] == "$":
                continue
            first = line[0]
            if first == "#":
                settle()
                time = int(line[1:])
            elif first in "01xzXZ":
                pending[line[1:].strip()] = first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                pending[code] = value.lower()
            elif first in "rR" or line.strip() == "":
                continue
            else:
                raise CheckError(f"unparsed dump line: {line.strip()}")
        settle()

    print(f"registers: {total_bits} bits from synthesis, {checked_bits} checked, {exempt_bits} exempt")
    print(f"clk edges: {edges}, {stalled_edges} after a stalled cycle")
    print(f"checked bits that toggled in the run: {len({item for item in toggled})} of {checked_bits}")
    for pattern, _, reason in rules:
        print(f"  exempt {pattern}: {reason}")
    if stalled_edges < MIN_STALLED_EDGES:
        raise CheckError(f"only {stalled_edges} stalled cycles, fewer than {MIN_STALLED_EDGES}")
    if violations:
        for name, (when, bit) in sorted(violations.items(), key=lambda item: item[1][0]):
            print(f"  {bit} changed at {when / 1000:.3f} ns after a stalled cycle")
        raise CheckError(f"{len(violations)} registers changed after a stalled cycle")


def main():
    parser = argparse.ArgumentParser(description="Check that every register holds at the edge after a stalled cycle.")
    parser.add_argument("--netlist", required=True, help="JSON netlist of rce after proc and flatten")
    parser.add_argument("--dump", required=True, help="value change dump of a bench run")
    parser.add_argument("--exceptions", required=True, help="table of the registers that may move")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FREEZE FAIL: {error}")
        return 1
    print("FREEZE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
