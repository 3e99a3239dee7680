#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

REGISTER_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
DESIGN_SCOPE = "rce_freeze_tb.u_bench.dut"
# file names alone, so that a patched copy of the RTL elsewhere is read the same way
GATE_SOURCE = "rce_clock_gate.sv"
FLAG_SOURCE = "rce_stall_flags.sv"
FLAG_REGISTERS = ("out_held_q", "in_gap_q")
GATE_KINDS = ("clock", "enable", "reset")

# The block counts as idle only after this many rising edges of each clock without port
# activity. The slowest tail of an event is the pclk reset synchronizer, which still opens
# the APB side's gates for two pclk cycles after presetn rises.
SETTLE_CLK_EDGES = 32
SETTLE_PCLK_EDGES = 4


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


def read_exceptions(path, kinds=None):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if kinds is None:
                fields = line.split(None, 1)
                kind = None
            else:
                fields = line.split(None, 2)
                if len(fields) > 1:
                    kind = fields.pop(1)
                    if kind not in kinds:
                        raise CheckError(f"{path} line {number}: {kind} is not one of {', '.join(kinds)}")
            if len(fields) != 2:
                raise CheckError(f"{path} line {number}: a pattern needs a reason")
            rules.append((fields[0], kind, pattern_regex(fields[0]), fields[1]))
    if not rules:
        raise CheckError(f"{path}: no exceptions read")
    return rules


def source_file(cell):
    return os.path.basename(cell.get("attributes", {}).get("src", "").split(":")[0])


def read_netlist(path):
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
    gates = set()
    flag_copies = set()
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]

        # clock gates stay black boxes, named after the wrapper instance around them
        if source_file(cell) == GATE_SOURCE:
            levels = cell.get("attributes", {}).get("hdlname", cell_name.replace(".", " ")).split()
            if len(levels) < 3:
                raise CheckError(f"{path}: clock gate cell {cell_name} sits in no wrapper")
            gates.add(".".join(levels[:-2]))
            continue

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
            if source_file(cell) == FLAG_SOURCE:
                instance, _, register = name.rpartition(".")
                if register not in FLAG_REGISTERS or not instance:
                    raise CheckError(f"{path}: unknown stall flag register {name}")
                flag_copies.add(instance)

    memories = {}
    for name, memory in top.get("memories", {}).items():
        memories[name] = {"width": int(memory["width"]), "size": int(memory["size"]),
                          "offset": int(memory.get("start_offset", 0))}
    return registers, memories, sorted(gates), sorted(flag_copies)


def exception_for(name, rules, kind=None):
    for pattern, rule_kind, regex, reason in rules:
        if rule_kind == kind and regex.match(name):
            return pattern
    return None


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    raise CheckError(f"{path}: unparsed figure line: {line.strip()}")
    return figures


def read_header(handle):
    scope = []
    variables = {}
    unit = None
    for line in handle:
        line = line.strip()
        if line.startswith("$timescale"):
            text = line.split()[1] if len(line.split()) > 2 else next(handle).strip()
            match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise CheckError(f"unparsed time scale {text}")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            unit = int(match.group(1)) * scale
        elif line.startswith("$scope"):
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
            if unit is None:
                raise CheckError("the dump has no time scale")
            return variables, unit
    raise CheckError("the dump ends inside its header")


def check(arguments):
    rules = read_exceptions(arguments.exceptions)
    gate_rules = read_exceptions(arguments.gate_exceptions, GATE_KINDS)
    registers, memories, gates, flag_copies = read_netlist(arguments.netlist)
    figures = read_figures(arguments.log) if arguments.log else {}

    total_bits = sum(len(entry["bits"]) for entry in registers.values())
    total_bits += sum(memory["width"] * memory["size"] for memory in memories.values())
    if total_bits == 0:
        raise CheckError("synthesis lists no register")
    if not gates:
        raise CheckError("synthesis lists no clock gate")
    if len(flag_copies) < 2:
        raise CheckError(f"synthesis lists {len(flag_copies)} stall flag copies, too few to compare")

    idle_window = None
    if arguments.idle_figures:
        if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
            raise CheckError("the bench log has no FIGURE idle_start_ns and idle_end_ns")
        idle_window = (figures["idle_start_ns"], figures["idle_end_ns"])
        if idle_window[1] <= idle_window[0]:
            raise CheckError(f"the bench's idle window {idle_window} is empty")

    errors = []
    with open(arguments.dump) as handle:
        variables, unit_ps = read_header(handle)
        prefix = DESIGN_SCOPE + "."

        def code_of(name, width=1):
            variable = prefix + name
            if variable not in variables:
                raise CheckError(f"{name} is not in the dump")
            code, dump_width = variables[variable]
            if dump_width != width:
                raise CheckError(f"{name} is {dump_width} bits in the dump, {width} expected")
            return code

        # map every register bit to a dump variable and a character position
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
        unused = [pattern for pattern, _, _, _ in rules if pattern not in used_rules]
        if unused:
            raise CheckError(f"exceptions that match no register: {', '.join(unused)}")

        # stall copies and the clocks
        stall_codes = set()
        for variable in variables:
            if variable.startswith(prefix) and variable.endswith("_flags.stall"):
                stall_codes.add(variables[variable][0])
        if not stall_codes:
            raise CheckError("no stall flag copy in the dump")
        clock_code = code_of("clk")
        pclk_code = code_of("pclk")

        # ports that show the block at work
        port_codes = {name: code_of(name) for name in
                      ("rst_n", "presetn", "s_orig_tvalid", "s_orig_tready", "s_recon_tvalid", "s_recon_tready",
                       "m_color_tvalid", "m_color_tready", "m_color_tlast", "apb_psel")}

        # clock gates: each may be allowed to run its clock, to hold its enable high, or to
        # hold it high only from a core reset until the next chunk
        gate_output = {}
        gate_enable = {}
        gate_allowed = {}
        used_gate_rules = set()
        for gate in gates:
            allowed = set()
            for kind in GATE_KINDS:
                pattern = exception_for(gate, gate_rules, kind)
                if pattern is not None:
                    allowed.add(kind)
                    used_gate_rules.add((pattern, kind))
            gate_allowed[gate] = allowed
            if "clock" not in allowed:
                gate_output.setdefault(code_of(gate + ".gated_clk"), []).append(gate)
                if "enable" not in allowed:
                    gate_enable.setdefault(code_of(gate + ".enable"), []).append(gate)
        unused = [f"{pattern} {kind}" for pattern, kind, _, _ in gate_rules if (pattern, kind) not in used_gate_rules]
        if unused:
            raise CheckError(f"clock gate exceptions that match no gate: {', '.join(unused)}")

        # stall flag copies and the reset copy each one takes
        flag_codes = {}
        for register in FLAG_REGISTERS:
            flag_codes[register] = {copy: code_of(f"{copy}.{register}") for copy in flag_copies}
        flag_stall = {copy: code_of(f"{copy}.stall") for copy in flag_copies}
        flag_reset = {copy: code_of(f"{copy}.rst") for copy in flag_copies}
        flag_watch = set()
        for table in list(flag_codes.values()) + [flag_stall, flag_reset]:
            flag_watch.update(table.values())

        # walk the value changes
        values = {}
        stalled_edges = 0
        edges = 0
        violations = {}
        moved_in_stall = 0
        toggled = set()
        pending = {}

        chunk_active = False
        after_reset = True
        quiet_clk = 0
        quiet_pclk = 0
        idle_edges = 0
        idle_stretches = 0
        was_idle = False
        enabled = set()
        gate_faults = {}
        flag_edges = 0
        flag_fault = None
        flags_started = False
        window_fault = None

        def high(code):
            return values.get(code) == "1"

        def low(code):
            return values.get(code) == "0"

        def settle():
            nonlocal stalled_edges, edges, moved_in_stall
            nonlocal chunk_active, after_reset, quiet_clk, quiet_pclk, idle_edges, idle_stretches, was_idle
            nonlocal flag_edges, flag_fault, flags_started, window_fault
            rising = clock_code in pending and pending[clock_code] == "1" and values.get(clock_code) == "0"
            pclk_rising = pclk_code in pending and pending[pclk_code] == "1" and values.get(pclk_code) == "0"
            stalled = any(values.get(code) == "1" for code in stall_codes)

            # chunks as the ports show them, sampled at the edge
            if rising:
                edges += 1
                if stalled:
                    stalled_edges += 1
                accepted = ((high(port_codes["s_orig_tvalid"]) and high(port_codes["s_orig_tready"])) or
                            (high(port_codes["s_recon_tvalid"]) and high(port_codes["s_recon_tready"])))
                last_out = (high(port_codes["m_color_tvalid"]) and high(port_codes["m_color_tready"]) and
                            high(port_codes["m_color_tlast"]))
                if not high(port_codes["rst_n"]) or last_out:
                    chunk_active = False
                elif accepted:
                    chunk_active = True
                    after_reset = False
            if not high(port_codes["rst_n"]):
                after_reset = True

            flags_changed = False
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
                if code in gate_enable:
                    if value == "0":
                        enabled.discard(code)
                    else:
                        enabled.add(code)
                if code in flag_watch:
                    flags_changed = True
                values[code] = value
            gate_changes = [code for code in pending if code in gate_output]
            pending.clear()

            # idle from the ports: no reset, no beat offered, no transfer, no chunk in progress
            active = (chunk_active or not high(port_codes["rst_n"]) or not high(port_codes["presetn"]) or
                      not low(port_codes["s_orig_tvalid"]) or not low(port_codes["s_recon_tvalid"]) or
                      not low(port_codes["m_color_tvalid"]) or not low(port_codes["apb_psel"]))
            if active:
                quiet_clk = 0
                quiet_pclk = 0
            else:
                quiet_clk += rising
                quiet_pclk += pclk_rising
            idle = quiet_clk >= SETTLE_CLK_EDGES and quiet_pclk >= SETTLE_PCLK_EDGES
            if idle_window is not None and idle_window[0] * 1000 <= time * unit_ps <= idle_window[1] * 1000:
                if active and window_fault is None:
                    window_fault = f"the bench's idle window holds port activity at {time * unit_ps / 1000:.3f} ns"
                idle = True
            if idle:
                idle_edges += rising
                idle_stretches += not was_idle
                when = f"{time * unit_ps / 1000:.3f} ns"
                for code in gate_changes:
                    for gate in gate_output[code]:
                        message = f"{gate} passed the clock at {when} with the block idle"
                        gate_faults.setdefault((gate, "clock"), message)
                for code in enabled:
                    for gate in gate_enable[code]:
                        if after_reset and "reset" in gate_allowed[gate]:
                            continue
                        message = f"{gate} has its enable high at {when} with the block idle"
                        gate_faults.setdefault((gate, "enable"), message)
            was_idle = idle

            # every copy registers the same port handshakes, so the flags agree from the first
            # edge on, and the stall outputs agree wherever the reset copies agree
            if rising:
                flags_started = True
                flag_edges += 1
            if flags_started and flags_changed and flag_fault is None:
                for register, codes in flag_codes.items():
                    seen = {copy: values.get(code) for copy, code in codes.items()}
                    if len(set(seen.values())) > 1:
                        listed = ", ".join(f"{copy} {value}" for copy, value in seen.items())
                        flag_fault = (f"{register} differs between the copies at {time * unit_ps / 1000:.3f} ns: "
                                      f"{listed}")
                        break
                if flag_fault is None:
                    groups = {}
                    for copy in flag_copies:
                        groups.setdefault(values.get(flag_reset[copy]), []).append(copy)
                    for reset, copies in groups.items():
                        seen = {copy: values.get(flag_stall[copy]) for copy in copies}
                        if len(set(seen.values())) > 1:
                            listed = ", ".join(f"{copy} {value}" for copy, value in seen.items())
                            flag_fault = (f"stall differs between copies with reset {reset} at "
                                          f"{time * unit_ps / 1000:.3f} ns: {listed}")
                            break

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
    for pattern, _, _, reason in rules:
        print(f"  exempt {pattern}: {reason}")
    print(f"clock gates: {len(gates)}, {sum(1 for gate in gates if not gate_allowed[gate])} without an exception, "
          f"{idle_edges} idle clk edges in {idle_stretches} stretches")
    for pattern, kind, _, reason in gate_rules:
        print(f"  idle {kind} allowed {pattern}: {reason}")
    # the simulator merges copies that it finds identical, which then share a dump variable
    distinct = len({tuple(codes[copy] for codes in flag_codes.values()) for copy in flag_copies})
    print(f"stall flag copies: {', '.join(flag_copies)} ({distinct} distinct in the dump), "
          f"compared over {flag_edges} clk edges")

    if stalled_edges < arguments.min_stalled:
        errors.append(f"only {stalled_edges} stalled cycles, fewer than {arguments.min_stalled}")
    if violations:
        for name, (when, bit) in sorted(violations.items(), key=lambda item: item[1][0]):
            print(f"  {bit} changed at {when * unit_ps / 1000:.3f} ns after a stalled cycle")
        errors.append(f"{len(violations)} registers changed after a stalled cycle")
    if window_fault is not None:
        errors.append(window_fault)
    if idle_edges < arguments.min_idle:
        errors.append(f"only {idle_edges} idle clk edges, fewer than {arguments.min_idle}")
    for _, message in sorted(gate_faults.items()):
        print(f"  {message}")
    if gate_faults:
        errors.append(f"{len({gate for gate, _ in gate_faults})} clock gates not shut with the block idle")
    if flag_fault is not None:
        print(f"  {flag_fault}")
        errors.append("the stall flag copies disagree")
    if errors:
        raise CheckError("; ".join(errors))


def main():
    parser = argparse.ArgumentParser(description="Check that every register holds at the edge after a stalled "
                                     "cycle, that the clock gates are shut with the block idle, and that the "
                                     "stall flag copies agree.")
    parser.add_argument("--netlist", required=True, help="JSON netlist of rce after proc and flatten")
    parser.add_argument("--dump", required=True, help="value change dump of a bench run")
    parser.add_argument("--exceptions", required=True, help="table of the registers that may move")
    parser.add_argument("--gate-exceptions", required=True, help="table of the clock gates that may run when idle")
    parser.add_argument("--log", help="bench log, for its FIGURE lines")
    parser.add_argument("--idle-figures", action="store_true",
                        help="the log must give the bench's idle window, which is then checked as idle")
    parser.add_argument("--min-stalled", type=int, default=0, help="fewest stalled cycles the run must hold")
    parser.add_argument("--min-idle", type=int, default=0, help="fewest idle clk edges the run must hold")
    arguments = parser.parse_args()
    if arguments.idle_figures and not arguments.log:
        parser.error("--idle-figures needs --log")
    try:
        check(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FREEZE FAIL: {error}")
        return 1
    print("FREEZE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
