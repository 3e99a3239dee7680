#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions."""

import argparse
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def groups(text, start, end):
    """Yield (kind, name, body_start, body_end) for the groups directly inside text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        cursor = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, cursor, end)
            if not brace:
                raise ValueError(f"unbalanced group {match.group(1)} {match.group(2)}")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        yield match.group(1), match.group(2), match.end(), cursor - 1
        position = cursor


def attributes(text, start, end):
    """Simple attributes of one group, nested groups left out."""
    flat = []
    position = start
    for _, _, body_start, body_end in groups(text, start, end):
        head = text.rfind("\n", position, body_start)
        flat.append(text[position:max(head, position)])
        position = body_end + 1
    flat.append(text[position:end])
    found = {}
    for match in re.finditer(r'(\w+)\s*:\s*("([^"]*)"|[^;\n]+)\s*;', "".join(flat)):
        found[match.group(1)] = match.group(3) if match.group(3) is not None else match.group(2).strip()
    return found


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def to_verilog(expression):
    """Liberty boolean expression to Verilog, with adjacent operands taken as AND."""
    out = []
    previous_operand = False
    for name, constant, symbol in TOKEN.findall(expression.strip()):
        if name or constant or symbol in ("(", "!"):
            if previous_operand:
                out.append("&")
            if name or constant:
                out.append(name or "1'b" + constant)
                previous_operand = True
            else:
                out.append("(" if symbol == "(" else "~")
                previous_operand = False
        elif symbol == ")":
            out.append(")")
            previous_operand = True
        elif symbol == "'":
            out.insert(len(out) - 1 if out[-1] != ")" else _open_of(out), "~")
        elif symbol in ("*", "&"):
            out.append("&")
            previous_operand = False
        elif symbol in ("+", "|"):
            out.append("|")
            previous_operand = False
        elif symbol == "^":
            out.append("^")
            previous_operand = False
        elif symbol.strip():
            raise ValueError(f"cannot read '{symbol}' in '{expression}'")
    return " ".join(out)


def _open_of(tokens):
    depth = 0
    for index in range(len(tokens) - 1, -1, -1):
        depth += tokens[index] == ")"
        depth -= tokens[index] == "("
        if depth == 0:
            return index
    raise ValueError("unbalanced parentheses")


def cell_model(name, text, start, end):
    pins = {}
    storage = []
    gate_kind = attributes(text, start, end).get("clock_gating_integrated_cell")
    for kind, group_name, body_start, body_end in groups(text, start, end):
        if kind == "pin":
            pins[group_name] = attributes(text, body_start, body_end)
        elif kind in ("ff", "latch"):
            states = [state.strip() for state in group_name.split(",")]
            storage.append((kind, states, attributes(text, body_start, body_end)))

    ports = [pin for pin, values in pins.items() if values.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")

    if gate_kind:
        if gate_kind != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate kind {gate_kind} has no model")
        role = {}
        for pin, values in pins.items():
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if values.get(attribute) == "true":
                    role[attribute] = pin
        missing = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} - set(role)
        if missing:
            raise ValueError(f"{name}: clock gate without {', '.join(sorted(missing))}")
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable += " | " + role["clock_gate_test_pin"]
        clock = role["clock_gate_clock_pin"]
        lines += [
            "  reg enable_latch;",
            f"  always @* if (!{clock}) enable_latch = {enable};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    for kind, states, values in storage:
        state = states[0]
        lines.append(f"  reg {state};")
        if len(states) > 1 and states[1]:
            lines.append(f"  wire {states[1]} = ~{state};")
        clear = to_verilog(values["clear"]) if "clear" in values else None
        preset = to_verilog(values["preset"]) if "preset" in values else None
        if kind == "ff":
            if "clocked_on" not in values or "next_state" not in values:
                raise ValueError(f"{name}: flop without clocked_on or next_state")
            clock = values["clocked_on"].strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                lines.append(f"  wire {state}_clock = {to_verilog(clock)};")
                clock = f"{state}_clock"
            events = [f"posedge {clock}"]
            if clear:
                lines.append(f"  wire {state}_clear = {clear};")
                events.append(f"posedge {state}_clear")
            if preset:
                lines.append(f"  wire {state}_preset = {preset};")
                events.append(f"posedge {state}_preset")
            body = f"{state} <= {to_verilog(values['next_state'])};"
            if preset:
                body = f"if ({state}_preset) {state} <= 1'b1; else {body}"
            if clear:
                body = f"if ({state}_clear) {state} <= 1'b0; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            if "enable" not in values or "data_in" not in values:
                raise ValueError(f"{name}: latch without enable or data_in")
            body = f"if ({to_verilog(values['enable'])}) {state} = {to_verilog(values['data_in'])};"
            if preset:
                body = f"if ({preset}) {state} = 1'b1; else {body}"
            if clear:
                body = f"if ({clear}) {state} = 1'b0; else {body}"
            lines.append(f"  always @* {body}")

    for pin, values in pins.items():
        if values.get("direction") != "output":
            continue
        function = values.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="only the cells that this netlist uses are written")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere (macros)")
    parser.add_argument("--lef", nargs="*", default=[], help="cells with supply pins only, such as taps, get empty models")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", file.read(), re.MULTILINE))
    used -= {"module", "input", "output", "wire", "inout", "assign"}
    used -= set(arguments.skip)

    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for kind, _, library_start, library_end in groups(text, 0, len(text)):
            if kind != "library":
                continue
            for group_kind, name, start, end in groups(text, library_start, library_end):
                if group_kind == "cell" and name in used and name not in models:
                    models[name] = cell_model(name, text, start, end)

    for path in arguments.lef:
        with open(path) as file:
            lef = file.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef, re.MULTILINE | re.DOTALL):
            if name not in used or name in models:
                continue
            uses = re.findall(r"^\s*PIN \S+\s*$.*?^\s*USE (\w+)", body, re.MULTILINE | re.DOTALL)
            pins = re.findall(r"^\s*PIN \S+", body, re.MULTILINE)
            if len(uses) == len(pins) and set(uses) <= {"POWER", "GROUND"}:
                models[name] = f"module {name} ();\nendmodule"

    missing = sorted(used - set(models))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")
    text = f"// written by scripts/cell_models.py from {len(arguments.liberty)} Liberty files\n`timescale 1ns/1ps\n"
    text += "".join(models[name] + "\n\n" for name in sorted(models))
    # an unchanged file keeps its date, so the simulations built from it stay current
    if os.path.isfile(arguments.output):
        with open(arguments.output) as file:
            if file.read() == text:
                print(f"cell_models: {arguments.output} is current, {len(models)} cells")
                return
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"cell_models: {len(models)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
